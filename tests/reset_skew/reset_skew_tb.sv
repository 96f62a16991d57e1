`timescale 1ns/1ps

// Two copies of the block get the same stimulus. In early, rst_n falls 20 ps before the edge
// that ends the cycle in which a word is offered; in skewed, 20 ps after it. Just after that
// edge the registers named by the case take early's values in skewed, as if the fall had
// reached them before the edge and the others after it.
module reset_skew_tb;

  localparam realtime PERIOD = 0.941;
  localparam realtime SKEW = 0.020;
  localparam int RESET_EDGES = 8;
  localparam int RELEASE_EDGES = 5;
  localparam int WORDS = 256;
  localparam logic [31:0] FIRST_VALUE = 32'haaaa0001;
  localparam logic [31:0] SECOND_VALUE = 32'hbbbb0002;
  localparam logic [31:0] RACING_VALUE = 32'hcccc0003;
  localparam logic [8:0] POINT = 9'd4;

  logic        clk = 1'b0;
  logic        early_rst_n = 1'b1;
  logic        skewed_rst_n = 1'b1;
  logic [63:0] cmd_data = '0;
  logic        cmd_valid = 1'b0;
  logic        early_ready;
  logic        skewed_ready;

  // outputs other than cmd_ready are not checked here
  logic [15:0] early_active;
  logic [15:0] skewed_active;
  logic        early_frame;
  logic        skewed_frame;
  logic [31:0] early_dac;
  logic [31:0] skewed_dac;
  logic        early_valid;
  logic        skewed_valid;
  logic [7:0]  early_scan;
  logic [7:0]  skewed_scan;

  yaqui_dds early (
    .clk         (clk),
    .rst_n       (early_rst_n),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (early_ready),
    .gate_sample (96'd0),
    .gate_valid  (1'b0),
    .gate_active (early_active),
    .gate_frame  (early_frame),
    .dac_data    (early_dac),
    .dac_valid   (early_valid),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (early_scan)
  );

  yaqui_dds skewed (
    .clk         (clk),
    .rst_n       (skewed_rst_n),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (skewed_ready),
    .gate_sample (96'd0),
    .gate_valid  (1'b0),
    .gate_active (skewed_active),
    .gate_frame  (skewed_frame),
    .dac_data    (skewed_dac),
    .dac_valid   (skewed_valid),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (skewed_scan)
  );

  always #(PERIOD / 2) clk = ~clk;

  int    faults = 0;
  string first_fault = "";

  task automatic fault(input string message);
    if (faults == 0)
      first_fault = message;
    if (faults < 10)
      $display("skew: %s", message);
    faults++;
  endtask

  // case selection
  string       offered;
  string       registers;
  logic        pipe_early;
  int unsigned seed;

  // xorshift, so that a seed gives the same values in any simulator
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // SRAM contents
  logic [63:0] preload [0:WORDS-1];

  task automatic load_memories();
    for (int word = 0; word < WORDS; word++) begin
      early.g_lane[0].u_env_ram.u_ram.memory[word] = preload[word];
      early.g_lane[1].u_env_ram.u_ram.memory[word] = preload[word];
      early.g_lane[2].u_env_ram.u_ram.memory[word] = preload[word];
      early.g_lane[3].u_env_ram.u_ram.memory[word] = preload[word];
      skewed.g_lane[0].u_env_ram.u_ram.memory[word] = preload[word];
      skewed.g_lane[1].u_env_ram.u_ram.memory[word] = preload[word];
      skewed.g_lane[2].u_env_ram.u_ram.memory[word] = preload[word];
      skewed.g_lane[3].u_env_ram.u_ram.memory[word] = preload[word];
    end
  endtask

  function automatic logic [63:0] memory_word(input bit use_skewed, input int lane, input int word);
    if (use_skewed)
      case (lane)
        0: return skewed.g_lane[0].u_env_ram.u_ram.memory[word];
        1: return skewed.g_lane[1].u_env_ram.u_ram.memory[word];
        2: return skewed.g_lane[2].u_env_ram.u_ram.memory[word];
        default: return skewed.g_lane[3].u_env_ram.u_ram.memory[word];
      endcase
    case (lane)
      0: return early.g_lane[0].u_env_ram.u_ram.memory[word];
      1: return early.g_lane[1].u_env_ram.u_ram.memory[word];
      2: return early.g_lane[2].u_env_ram.u_ram.memory[word];
      default: return early.g_lane[3].u_env_ram.u_ram.memory[word];
    endcase
  endfunction

  // command words
  function automatic logic [63:0] env_point_word(input logic [8:0] point, input logic [31:0] value);
    return {4'h6, 4'h0, 4'h0, 11'd0, point, value};
  endfunction

  function automatic logic [63:0] gain_word();
    return {4'h7, 4'h0, 4'h0, 20'd0, 16'h2000, 16'h2000};
  endfunction

  // Inputs change at the falling edge. A word transfers at a rising edge with both
  // instances ready, which they are until the fall of rst_n.
  task automatic send(input logic [63:0] word);
    cmd_data = word;
    cmd_valid = 1'b1;
    do begin
      @(posedge clk);
      if (early_ready !== skewed_ready)
        fault("cmd_ready differs between the copies before reset");
    end while (early_ready !== 1'b1);
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data = '0;
  endtask

  task automatic idle(input int edges);
    repeat (edges) @(negedge clk);
  endtask

  task automatic reset_both();
    @(negedge clk);
    early_rst_n = 1'b0;
    skewed_rst_n = 1'b0;
    idle(RESET_EDGES);
    early_rst_n = 1'b1;
    skewed_rst_n = 1'b1;
    idle(RELEASE_EDGES + 2);
  endtask

  // the split at the edge
  // Each named register takes early's value in every bit that its mask selects.
  logic [119:0] entry_mask;
  logic [1:0]   count_mask;
  logic         write_sel_mask;
  logic         ready_mask;

  task automatic choose_masks();
    entry_mask = '0;
    count_mask = '0;
    write_sel_mask = 1'b0;
    ready_mask = 1'b0;
    if (registers == "all") begin
      entry_mask = '1;
      count_mask = '1;
      write_sel_mask = 1'b1;
      ready_mask = 1'b1;
    end
    else if (registers == "entry") begin
      entry_mask = '1;
    end
    else if (registers == "control") begin
      count_mask = '1;
      write_sel_mask = 1'b1;
      ready_mask = 1'b1;
    end
    else if (registers == "entry_even") begin
      for (int bit_index = 0; bit_index < 120; bit_index += 2)
        entry_mask[bit_index] = 1'b1;
    end
    else if (registers == "random") begin
      entry_mask = 120'({next_random(), next_random(), next_random(), next_random()});
      count_mask = 2'(next_random());
      write_sel_mask = 1'(next_random());
      ready_mask = 1'(next_random());
    end
    else if (registers != "none") begin
      fault($sformatf("unknown register group %s", registers));
      $finish;
    end
  endtask

  logic [119:0] entry_value;
  logic [1:0]   count_value;
  logic         write_sel_value;
  logic         ready_value;
  logic [1:0]   pipe_value;

  task automatic split();
    entry_value = (early.u_cmd.entry & entry_mask) | (skewed.u_cmd.entry & ~entry_mask);
    count_value = (early.u_cmd.count & count_mask) | (skewed.u_cmd.count & ~count_mask);
    write_sel_value = write_sel_mask ? early.u_cmd.write_sel : skewed.u_cmd.write_sel;
    ready_value = ready_mask ? early.u_cmd.ready_q : skewed.u_cmd.ready_q;
    pipe_value = {skewed.reset_pipe[1], pipe_early ? early.reset_pipe[0] : skewed.reset_pipe[0]};
    force skewed.u_cmd.entry = entry_value;
    force skewed.u_cmd.count = count_value;
    force skewed.u_cmd.write_sel = write_sel_value;
    force skewed.u_cmd.ready_q = ready_value;
    force skewed.reset_pipe = pipe_value;
    #0.001;
    release skewed.u_cmd.entry;
    release skewed.u_cmd.count;
    release skewed.u_cmd.write_sel;
    release skewed.u_cmd.ready_q;
    release skewed.reset_pipe;
  endtask

  // checks after reset
  // Every word must hold its preload, but for point 4, which holds the second write. Where
  // the reset pipeline saw the fall after the edge, the racing word was taken before the
  // fall, and a point write may complete with it.
  task automatic check_memories(input bit use_skewed, input string name, input bit racing_allowed);
    logic [63:0] expected;
    logic [63:0] racing;
    logic [63:0] actual;
    expected = preload[POINT[8:1]];
    expected[31:0] = SECOND_VALUE;
    racing = preload[POINT[8:1]];
    racing[31:0] = RACING_VALUE;
    for (int lane = 0; lane < 4; lane++)
      for (int word = 0; word < WORDS; word++) begin
        actual = memory_word(use_skewed, lane, word);
        if (word != POINT[8:1] && actual !== preload[word])
          fault($sformatf("%s lane %0d word %0d is %h, expected %h", name, lane, word, actual, preload[word]));
        if (word == POINT[8:1] && actual !== expected && !(racing_allowed && actual === racing))
          fault($sformatf("%s lane %0d point %0d is %h, expected %h%s", name, lane, POINT, actual[31:0],
                          SECOND_VALUE, racing_allowed ? $sformatf(" or %h", RACING_VALUE) : ""));
      end
  endtask

  initial begin
    if (!$value$plusargs("offered=%s", offered))
      offered = "gain";
    if (!$value$plusargs("registers=%s", registers))
      registers = "entry";
    if (!$value$plusargs("pipe=%b", pipe_early))
      pipe_early = 1'b1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (offered != "gain" && offered != "env_point") begin
      fault($sformatf("unknown offered word %s", offered));
      $finish;
    end
    random_state = 32'h9e3779b9 ^ seed;
    choose_masks();

    for (int word = 0; word < WORDS; word++)
      preload[word] = {next_random(), next_random()};
    load_memories();

    // power-up reset, then two writes of point 4 that retire
    reset_both();
    send(env_point_word(POINT, FIRST_VALUE));
    send(env_point_word(POINT, SECOND_VALUE));
    idle(12);
    if (early.u_cmd.count !== 2'd0 || skewed.u_cmd.count !== 2'd0)
      fault("the command buffer is not empty before the racing word");

    // the racing word, with rst_n falling on either side of the edge that ends its cycle
    cmd_data = offered == "gain" ? gain_word() : env_point_word(POINT, RACING_VALUE);
    cmd_valid = 1'b1;
    #(PERIOD / 2 - SKEW);
    if (early_ready !== 1'b1)
      fault("cmd_ready is low in the cycle of the racing word");
    early_rst_n = 1'b0;
    @(posedge clk);
    #0.001;
    split();
    #(SKEW - 0.002);
    skewed_rst_n = 1'b0;
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data = '0;
    if (early_ready !== 1'b0 || skewed_ready !== 1'b0)
      fault("cmd_ready is high after rst_n fell");

    idle(RESET_EDGES);
    early_rst_n = 1'b1;
    skewed_rst_n = 1'b1;
    idle(RELEASE_EDGES + 4);

    check_memories(1'b0, "early", 1'b0);
    check_memories(1'b1, "skewed", !pipe_early);

    $display("skew: offered %s, registers %s from early, reset pipeline %s, seed %0d",
             offered, registers, pipe_early ? "early" : "skewed", seed);
    if (faults == 0)
      $display("SKEW PASS");
    else
      $display("SKEW FAIL: %s (%0d faults)", first_fault, faults);
    $finish;
  end

endmodule
