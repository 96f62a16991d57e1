`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime PERIOD = 0.941;
  localparam int RESET_EDGES = 8;
  localparam int RELEASE_EDGES = 5;
  localparam int IDLE_CYCLES = 200;
  localparam int MAX_REPORTED = 10;

  // cycle 0 follows edge RESET_EDGES + RELEASE_EDGES
  localparam int FIRST_CYCLE = -(RESET_EDGES + RELEASE_EDGES);

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] cmd_data = '0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [95:0] gate_sample = '0;
  logic        gate_valid = 1'b0;
  logic [15:0] gate_active;
  logic        gate_frame;
  logic [31:0] dac_data;
  logic        dac_valid;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  yaqui_dds dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .gate_sample (gate_sample),
    .gate_valid  (gate_valid),
    .gate_active (gate_active),
    .gate_frame  (gate_frame),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int    faults = 0;
  string first_fault = "";
  int    ready_cycle = 1 << 30;
  int    frame_cycle = 1 << 30;
  int    valid_cycle = 1 << 30;

  task automatic fault(input string message);
    if (faults == 0)
      first_fault = message;
    if (faults < MAX_REPORTED)
      $display("xcheck: %s", message);
    faults++;
  endtask

  task automatic expect_known(input string name, input logic [31:0] value, input int cycle);
    if ($isunknown(value))
      fault($sformatf("%s = %0h is unknown in cycle %0d", name, value, cycle));
  endtask

  task automatic expect_zero(input string name, input logic [31:0] value, input int cycle);
    if (value !== '0)
      fault($sformatf("%s = %0h with rst_n low in cycle %0d, expected 0", name, value, cycle));
  endtask

  // The outputs of a cycle are taken a quarter period after its rising
  // edge, and the inputs change at the falling edge.
  task automatic sample(input int cycle);
    if (rst_n === 1'b0) begin
      expect_zero("cmd_ready", 32'(cmd_ready), cycle);
      expect_zero("dac_valid", 32'(dac_valid), cycle);
      expect_zero("gate_active", 32'(gate_active), cycle);
      expect_zero("gate_frame", 32'(gate_frame), cycle);
    end
    else begin
      expect_known("cmd_ready", 32'(cmd_ready), cycle);
      expect_known("dac_valid", 32'(dac_valid), cycle);
      expect_known("gate_active", 32'(gate_active), cycle);
      expect_known("gate_frame", 32'(gate_frame), cycle);
    end

    if (cycle >= 0)
      expect_known("dac_data", dac_data, cycle);

    if (cycle >= 0 && cmd_ready === 1'b1 && ready_cycle > cycle)
      ready_cycle = cycle;
    if (cycle >= 0 && gate_frame === 1'b1 && frame_cycle > cycle)
      frame_cycle = cycle;
    if (cycle >= 0 && dac_valid === 1'b1 && valid_cycle > cycle)
      valid_cycle = cycle;
  endtask

  task automatic clock_cycle(input int cycle, input logic next_rst_n);
    clk = 1'b1;
    #(PERIOD / 4);
    sample(cycle);
    #(PERIOD / 4);
    clk = 1'b0;
    rst_n = next_rst_n;
    #(PERIOD / 2);
  endtask

  initial begin
    // rst_n falls with the clock low, ahead of the first edge
    #(PERIOD / 4);
    rst_n = 1'b0;
    #(PERIOD / 4);
    sample(FIRST_CYCLE);
    #(PERIOD / 2);

    for (int edge_index = 1; edge_index <= RESET_EDGES; edge_index++)
      clock_cycle(FIRST_CYCLE + edge_index, edge_index < RESET_EDGES ? 1'b0 : 1'b1);

    for (int cycle = FIRST_CYCLE + RESET_EDGES + 1; cycle < IDLE_CYCLES; cycle++)
      clock_cycle(cycle, 1'b1);

    // a block that never leaves reset would pass the checks above
    if (ready_cycle > IDLE_CYCLES)
      fault("cmd_ready never rose after reset");
    if (frame_cycle > IDLE_CYCLES)
      fault("gate_frame never rose after reset");
    if (valid_cycle > IDLE_CYCLES)
      fault("dac_valid never rose after reset");

    $display("xcheck: rst_n low for %0d edges, cycles %0d to %0d checked, cycle 0 follows edge %0d",
             RESET_EDGES, FIRST_CYCLE, IDLE_CYCLES - 1, -FIRST_CYCLE);
    $display("xcheck: first high in cycle %0d (cmd_ready), %0d (gate_frame), %0d (dac_valid)",
             ready_cycle, frame_cycle, valid_cycle);

    if (faults == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %s (%0d faults)", first_fault, faults);
    $finish;
  end

endmodule
