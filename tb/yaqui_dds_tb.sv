`timescale 1ns/1ps

module yaqui_dds_tb;

  localparam int FIELDS = 6;
  localparam int MAX_CYCLES = 32768;
  localparam int MAX_REPORTED = 10;

  // control word of a vector record
  localparam int RST_N = 0;
  localparam int CMD_VALID = 1;
  localparam int GATE_VALID = 2;
  localparam int GATE_STEP = 3;
  localparam int WINDOW = 4;
  localparam int TEST_MODE = 5;
  localparam int CMD_READY_KNOWN = 8;
  localparam int CMD_READY = 9;
  localparam int DAC_VALID_KNOWN = 10;
  localparam int DAC_VALID = 11;
  localparam int GATE_FRAME_KNOWN = 12;
  localparam int GATE_FRAME = 13;
  localparam int GATE_ACTIVE_KNOWN = 14;
  localparam int DAC_DATA_KNOWN = 15;
  localparam int REFERENCE_KNOWN = 16;

  // rst_n starts high so that a run which begins in reset gives the synchronizer a falling edge at time zero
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

  logic [95:0] vectors [0:FIELDS*MAX_CYCLES];

  string test_name = "";
  string path = "";
  real period_ns = 0.941;
  real high_ns = 0.0;
  real low_ns = 0.0;
  int cycles = 0;
  int comparisons = 0;
  int mismatches = 0;
  int period_ps = 0;

  // throughput window
  int window_cycles = 0;
  int window_samples = 0;
  int window_faults = 0;
  logic [15:0] frame_flags = '1;

  // gate-step latency
  bit step_pending = 1'b0;
  int step_cycle = 0;
  int steps = 0;
  int latency = 0;
  int worst_latency = 0;
  int silent_steps = 0;

  function automatic logic [95:0] field(int cycle, int index);
    return vectors[1 + FIELDS * cycle + index];
  endfunction

  // $finish takes effect at the end of the time step, so the caller is held here until then
  task automatic fail_now(string message);
    $display("BENCH FAIL %s", message);
    $finish;
    wait (1'b0);
  endtask

  task automatic mismatch(int cycle, string signal, logic [63:0] expected, logic [63:0] actual);
    mismatches++;
    if (mismatches <= MAX_REPORTED)
      $display("mismatch in cycle %0d: %s is %0h, expected %0h", cycle, signal, actual, expected);
    if (mismatches == MAX_REPORTED)
      fail_now($sformatf("test %s stopped after %0d mismatches", test_name, mismatches));
  endtask

  task automatic drive(int cycle);
    logic [95:0] control;
    logic [95:0] command;
    control = field(cycle, 0);
    command = field(cycle, 1);
    rst_n = control[RST_N];
    cmd_valid = control[CMD_VALID];
    gate_valid = control[GATE_VALID];
    test_mode = control[TEST_MODE];
    cmd_data = command[63:0];
    gate_sample = field(cycle, 2);
  endtask

  task automatic check(int cycle);
    logic [95:0] control;
    logic [95:0] expected_active;
    logic [95:0] expected_data;
    logic [95:0] reference;
    control = field(cycle, 0);
    expected_active = field(cycle, 3);
    expected_data = field(cycle, 4);
    reference = field(cycle, 5);

    if (control[CMD_READY_KNOWN]) begin
      comparisons++;
      if (cmd_ready !== control[CMD_READY])
        mismatch(cycle, "cmd_ready", 64'(control[CMD_READY]), 64'(cmd_ready));
    end
    if (control[DAC_VALID_KNOWN]) begin
      comparisons++;
      if (dac_valid !== control[DAC_VALID])
        mismatch(cycle, "dac_valid", 64'(control[DAC_VALID]), 64'(dac_valid));
    end
    if (control[GATE_FRAME_KNOWN]) begin
      comparisons++;
      if (gate_frame !== control[GATE_FRAME])
        mismatch(cycle, "gate_frame", 64'(control[GATE_FRAME]), 64'(gate_frame));
    end
    if (control[GATE_ACTIVE_KNOWN]) begin
      comparisons++;
      if (gate_active !== expected_active[15:0])
        mismatch(cycle, "gate_active", 64'(expected_active[15:0]), 64'(gate_active));
    end
    if (control[DAC_DATA_KNOWN]) begin
      comparisons++;
      if (dac_data !== expected_data[31:0])
        mismatch(cycle, "dac_data", 64'(expected_data[31:0]), 64'(dac_data));
    end

    // throughput, counted per frame as gate_frame marks it
    if (control[WINDOW]) begin
      window_cycles++;
      if (dac_valid !== 1'b1)
        window_faults++;
      frame_flags &= gate_active;
      if (gate_frame === 1'b1) begin
        window_samples += $countones(frame_flags);
        frame_flags = '1;
      end
    end

    // latency to the first sample that the step changes
    if (control[GATE_STEP]) begin
      if (step_pending)
        silent_steps++;
      step_pending = 1'b1;
      step_cycle = cycle;
      steps++;
    end
    else if (step_pending && control[REFERENCE_KNOWN] && dac_data !== reference[31:0]) begin
      latency = cycle - step_cycle;
      if (latency > worst_latency)
        worst_latency = latency;
      step_pending = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test given");
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      fail_now("bad +period_ns");
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;

    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, vectors);
    cycles = int'(vectors[0]);
    if (cycles <= 0 || cycles > MAX_CYCLES)
      fail_now($sformatf("no vectors read from %s", path));

    fork
      begin
        #((cycles + 16) * period_ns);
        fail_now("watchdog expired");
      end
    join_none

    // Inputs change at the falling edge, and outputs are checked just before the rising edge.
    drive(0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(low_ns);
      check(cycle);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      if (cycle + 1 < cycles)
        drive(cycle + 1);
    end

    // figures
    if (window_cycles > 0) begin
      if (window_faults > 0)
        fail_now($sformatf("dac_valid low in %0d cycles of the throughput window", window_faults));
      $display("FIGURE tone_samples_per_cycle %0.3f", real'(window_samples) / real'(window_cycles));
    end
    if (steps > 0) begin
      if (step_pending || silent_steps > 0)
        fail_now($sformatf("%0d gate steps changed no dac_data sample", silent_steps + int'(step_pending)));
      $display("FIGURE gate_latency_cycles %0d", worst_latency);
    end

    $display("test %s: %0d cycles, %0d comparisons, %0d mismatches", test_name, cycles, comparisons, mismatches);
    if (mismatches > 0)
      fail_now($sformatf("test %s", test_name));
    $display("BENCH PASS");
    $finish;
  end

endmodule
