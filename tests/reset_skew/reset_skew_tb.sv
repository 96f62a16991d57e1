`timescale 1ns/1ps

// Two copies of the block get the same stimulus. In early, rst_n falls 20 ps before an edge;
// in skewed, 20 ps after it. Just after that edge, or the next one where a late resolution is
// modelled, the registers named by the case take early's values in skewed, as if the fall had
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
  localparam logic [31:0] OTHER_VALUE = 32'h2222000a;
  localparam logic [31:0] HIGH_VALUE = 32'heeee0005;
  localparam logic [8:0] POINT = 9'd4;
  localparam logic [8:0] HIGH_POINT = 9'd5;
  localparam logic [8:0] OTHER_POINT = 9'd20;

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
  // scenario offer: a word is offered in the cycle of the fall.
  // scenario write: a point write to point 5 is under way, and the fall comes before the edge
  // that moves it to the issue register (edge 1), starts its read (2) or its write (3).
  string       scenario;
  string       offered;
  string       registers;
  logic        pipe_early;
  int          fall_edge;
  int          split_delay;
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

  task automatic copy_memory(input int lane);
    case (lane)
      0: begin
        for (int word = 0; word < WORDS; word++)
          skewed.g_lane[0].u_env_ram.u_ram.memory[word] = early.g_lane[0].u_env_ram.u_ram.memory[word];
        skewed.g_lane[0].u_env_ram.u_ram.rd_out = early.g_lane[0].u_env_ram.u_ram.rd_out;
      end
      1: begin
        for (int word = 0; word < WORDS; word++)
          skewed.g_lane[1].u_env_ram.u_ram.memory[word] = early.g_lane[1].u_env_ram.u_ram.memory[word];
        skewed.g_lane[1].u_env_ram.u_ram.rd_out = early.g_lane[1].u_env_ram.u_ram.rd_out;
      end
      2: begin
        for (int word = 0; word < WORDS; word++)
          skewed.g_lane[2].u_env_ram.u_ram.memory[word] = early.g_lane[2].u_env_ram.u_ram.memory[word];
        skewed.g_lane[2].u_env_ram.u_ram.rd_out = early.g_lane[2].u_env_ram.u_ram.rd_out;
      end
      default: begin
        for (int word = 0; word < WORDS; word++)
          skewed.g_lane[3].u_env_ram.u_ram.memory[word] = early.g_lane[3].u_env_ram.u_ram.memory[word];
        skewed.g_lane[3].u_env_ram.u_ram.rd_out = early.g_lane[3].u_env_ram.u_ram.rd_out;
      end
    endcase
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
  logic         read_mask;
  logic [3:0]   memory_mask;

  task automatic choose_masks();
    entry_mask = '0;
    count_mask = '0;
    write_sel_mask = 1'b0;
    ready_mask = 1'b0;
    read_mask = 1'b0;
    memory_mask = '0;
    if (registers == "all") begin
      entry_mask = '1;
      count_mask = '1;
      write_sel_mask = 1'b1;
      ready_mask = 1'b1;
      read_mask = 1'b1;
      memory_mask = '1;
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
    else if (registers == "read") begin
      read_mask = 1'b1;
    end
    else if (registers == "memories") begin
      memory_mask = '1;
    end
    else if (registers == "west_memories") begin
      memory_mask = 4'b0011;
    end
    else if (registers == "random") begin
      entry_mask = 120'({next_random(), next_random(), next_random(), next_random()});
      count_mask = 2'(next_random());
      write_sel_mask = 1'(next_random());
      ready_mask = 1'(next_random());
      read_mask = 1'(next_random());
      memory_mask = 4'(next_random());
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
  logic         read_value;
  logic [1:0]   pipe_value;

  // the reset pipeline's first flop, at the first edge after the fall
  task automatic split_pipe();
    pipe_value = {skewed.reset_pipe[1], pipe_early ? early.reset_pipe[0] : skewed.reset_pipe[0]};
    force skewed.reset_pipe = pipe_value;
    #0.001;
    release skewed.reset_pipe;
  endtask

  task automatic split_registers();
    entry_value = (early.u_cmd.entry & entry_mask) | (skewed.u_cmd.entry & ~entry_mask);
    count_value = (early.u_cmd.count & count_mask) | (skewed.u_cmd.count & ~count_mask);
    write_sel_value = write_sel_mask ? early.u_cmd.write_sel : skewed.u_cmd.write_sel;
    ready_value = ready_mask ? early.u_cmd.ready_q : skewed.u_cmd.ready_q;
    read_value = read_mask ? early.u_cmd.env_read_q : skewed.u_cmd.env_read_q;
    for (int lane = 0; lane < 4; lane++)
      if (memory_mask[lane])
        copy_memory(lane);
    force skewed.u_cmd.entry = entry_value;
    force skewed.u_cmd.count = count_value;
    force skewed.u_cmd.write_sel = write_sel_value;
    force skewed.u_cmd.ready_q = ready_value;
    force skewed.u_cmd.env_read_q = read_value;
    #0.001;
    release skewed.u_cmd.entry;
    release skewed.u_cmd.count;
    release skewed.u_cmd.write_sel;
    release skewed.u_cmd.ready_q;
    release skewed.u_cmd.env_read_q;
  endtask

  // checks after reset
  // Every word must hold its preload but for the points written. Point 4 holds the second
  // write, or the racing word where the reset pipeline saw the fall after the edge and the
  // word was taken before the fall. Point 5 holds its preload or, where a point write was
  // under way at the fall, its new value. The four SRAMs must agree.
  task automatic check_memories(input bit use_skewed, input string name, input bit racing_allowed);
    logic [63:0] expected [0:WORDS-1];
    logic [63:0] actual;
    logic [63:0] first_lane;
    logic        point_ok;
    for (int word = 0; word < WORDS; word++)
      expected[word] = preload[word];
    expected[POINT[8:1]][31:0] = SECOND_VALUE;
    expected[OTHER_POINT[8:1]][31:0] = OTHER_VALUE;
    for (int lane = 0; lane < 4; lane++)
      for (int word = 0; word < WORDS; word++) begin
        actual = memory_word(use_skewed, lane, word);
        if (lane == 0 && word == POINT[8:1])
          first_lane = actual;
        if (lane > 0 && word == POINT[8:1] && actual !== first_lane)
          fault($sformatf("%s lane %0d word %0d is %h, lane 0 has %h", name, lane, word, actual, first_lane));
        if (word != POINT[8:1]) begin
          if (actual !== expected[word])
            fault($sformatf("%s lane %0d word %0d is %h, expected %h", name, lane, word, actual, expected[word]));
        end
        else begin
          point_ok = actual[31:0] === SECOND_VALUE || (racing_allowed && actual[31:0] === RACING_VALUE);
          if (!point_ok)
            fault($sformatf("%s lane %0d point %0d is %h, expected %h%s", name, lane, POINT, actual[31:0],
                            SECOND_VALUE, racing_allowed ? $sformatf(" or %h", RACING_VALUE) : ""));
          point_ok = actual[63:32] === preload[POINT[8:1]][63:32] || (scenario == "write" && actual[63:32] === HIGH_VALUE);
          if (!point_ok)
            fault($sformatf("%s lane %0d point %0d is %h, expected %h%s", name, lane, HIGH_POINT, actual[63:32],
                            preload[POINT[8:1]][63:32], scenario == "write" ? $sformatf(" or %h", HIGH_VALUE) : ""));
        end
      end
  endtask

  // rst_n falls 20 ps before the next rising edge in early and 20 ps after it in skewed
  task automatic fall_across_edge();
    #(PERIOD / 2 - SKEW);
    early_rst_n = 1'b0;
    @(posedge clk);
    #0.001;
    split_pipe();
    if (split_delay == 0)
      split_registers();
    #(SKEW - 0.001 - (split_delay == 0 ? 0.002 : 0.001));
    skewed_rst_n = 1'b0;
    if (split_delay == 1) begin
      @(posedge clk);
      #0.001;
      split_registers();
    end
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "offer";
    if (!$value$plusargs("offered=%s", offered))
      offered = "gain";
    if (!$value$plusargs("registers=%s", registers))
      registers = "entry";
    if (!$value$plusargs("pipe=%b", pipe_early))
      pipe_early = 1'b1;
    if (!$value$plusargs("fall=%d", fall_edge))
      fall_edge = 2;
    if (!$value$plusargs("delay=%d", split_delay))
      split_delay = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (scenario != "offer" && scenario != "write") begin
      fault($sformatf("unknown scenario %s", scenario));
      $finish;
    end
    if (offered != "gain" && offered != "env_point") begin
      fault($sformatf("unknown offered word %s", offered));
      $finish;
    end
    if (fall_edge < 1 || fall_edge > 3 || split_delay < 0 || split_delay > 1) begin
      fault($sformatf("fall edge %0d or split delay %0d out of range", fall_edge, split_delay));
      $finish;
    end
    random_state = 32'h9e3779b9 ^ seed;
    choose_masks();

    for (int word = 0; word < WORDS; word++)
      preload[word] = {next_random(), next_random()};
    load_memories();
    reset_both();

    if (scenario == "offer") begin
      // The buffer's entry that the racing word would fill holds the first write of point 4,
      // so a count without its entry replays that word.
      send(env_point_word(OTHER_POINT, OTHER_VALUE));
      send(env_point_word(POINT, FIRST_VALUE));
      send(env_point_word(POINT, SECOND_VALUE));
      idle(12);
      if (early.u_cmd.count !== 2'd0 || skewed.u_cmd.count !== 2'd0)
        fault("the command buffer is not empty before the racing word");
      cmd_data = offered == "gain" ? gain_word() : env_point_word(POINT, RACING_VALUE);
      cmd_valid = 1'b1;
      if (early_ready !== 1'b1)
        fault("cmd_ready is low in the cycle of the racing word");
      fall_across_edge();
      @(negedge clk);
      cmd_valid = 1'b0;
      cmd_data = '0;
    end
    else begin
      // The last word read before the write of point 5 is word 10, not word 2, so a write
      // without its read shows.
      send(env_point_word(POINT, FIRST_VALUE));
      send(env_point_word(POINT, SECOND_VALUE));
      send(env_point_word(OTHER_POINT, OTHER_VALUE));
      idle(12);
      send(env_point_word(HIGH_POINT, HIGH_VALUE));
      idle(fall_edge - 1);
      fall_across_edge();
      @(negedge clk);
    end

    if (early_ready !== 1'b0 || skewed_ready !== 1'b0)
      fault("cmd_ready is high after rst_n fell");

    idle(RESET_EDGES);
    early_rst_n = 1'b1;
    skewed_rst_n = 1'b1;
    idle(RELEASE_EDGES + 4);

    check_memories(1'b0, "early", 1'b0);
    check_memories(1'b1, "skewed", scenario == "offer" && offered == "env_point" && !pipe_early);

    if (scenario == "offer")
      $display("skew: offer, %s offered, registers %s from early, reset pipeline %s, seed %0d",
               offered, registers, pipe_early ? "early" : "skewed", seed);
    else
      $display("skew: write, fall before edge %0d of point 5's write, registers %s from early %0d edges later, reset pipeline %s",
               fall_edge, registers, split_delay, pipe_early ? "early" : "skewed");
    if (faults == 0)
      $display("SKEW PASS");
    else
      $display("SKEW FAIL: %s (%0d faults)", first_fault, faults);
    $finish;
  end

endmodule
