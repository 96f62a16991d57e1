`timescale 1ns/10ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 32;
  localparam int BURST = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  yaqui_dds dut (
    .clk(clk),
    .rst_n(1'b1),
    .cmd_data(64'd0),
    .cmd_valid(1'b0),
    .cmd_ready(),
    .gate_sample(96'd0),
    .gate_valid(1'b0),
    .gate_active(),
    .gate_frame(),
    .dac_data(),
    .dac_valid(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  logic [MAX_CYCLES-1:0] fed [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  logic [MAX_CYCLES-1:0] unknown [CHAINS];
  logic [30:0] prbs [CHAINS];
  int cycles;

  // an unknown output bit counts as a mismatch
  function automatic int mismatches(int chain, int delay, bit invert);
    logic [MAX_CYCLES-1:0] expected;
    logic [MAX_CYCLES-1:0] window;
    expected = (fed[chain] << delay) ^ {MAX_CYCLES{invert}};
    window = ~({MAX_CYCLES{1'b1}} << cycles) & ({MAX_CYCLES{1'b1}} << delay);
    return $countones(((seen[chain] ^ expected) | unknown[chain]) & window);
  endfunction

  function automatic string polarity(bit invert);
    return invert ? "inverting" : "non-inverting";
  endfunction

  initial begin
    int chains;
    int longest;
    int flush;
    int failed;
    string failures;
    bit value;

    // expected chains
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("SCAN FAIL: the bench needs +chains=%0d", CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      int number;
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, number))
        number = -1;
      length[chain] = number;
      key = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(key, number))
        number = 0;
      inverted[chain] = number[0];
      if (length[chain] > longest)
        longest = length[chain];
      prbs[chain] = 31'h1234567 + 31'(chain) * 31'h0abcdef;
      fed[chain] = '0;
      seen[chain] = '0;
      unknown[chain] = '0;
    end
    if (longest == 0) begin
      $display("SCAN FAIL: no chain length given");
      $finish;
    end

    // Every chain is filled with ones, then carries a burst of prbs31 bits out on zeros.
    // The run time goes mostly into clocking the flops, so the cycles are kept few. A chain
    // full of random bits would also toggle the functional logic on every cycle.
    flush = longest + MARGIN;
    cycles = 2 * flush + BURST;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain] === 1'b1;
        unknown[chain][cycle] = $isunknown(scan_out[chain]);
        if (cycle < flush) begin
          value = 1'b1;
        end
        else if (cycle < flush + BURST) begin
          value = prbs[chain][30];
          prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
        end
        else begin
          value = 1'b0;
        end
        fed[chain][cycle] = value;
        scan_in[chain] <= value;
      end
    end

    // compare each chain
    failed = 0;
    failures = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      int count;
      int best;
      int best_delay;
      bit best_invert;
      if (length[chain] >= 0) begin
        count = mismatches(chain, length[chain], inverted[chain]);
        $display("chain %0d: length %0d, %0s, %0d mismatches in %0d cycles", chain, length[chain],
                 polarity(inverted[chain]), count, cycles - length[chain]);
      end
      else begin
        count = -1;
        $display("chain %0d: no expected length", chain);
      end
      if (count != 0) begin
        best = MAX_CYCLES;
        best_delay = 0;
        best_invert = 0;
        // the burst leaves the window for any longer delay
        for (int delay = 0; delay < flush; delay++) begin
          for (int invert = 0; invert < 2; invert++) begin
            int trial;
            trial = mismatches(chain, delay, invert[0]);
            if (trial < best) begin
              best = trial;
              best_delay = delay;
              best_invert = invert[0];
            end
          end
        end
        $display("  closest fit to its own scan_in: length %0d, %0s, %0d mismatches", best_delay,
                 polarity(best_invert), best);
        failed++;
        failures = {failures, $sformatf(" %0d", chain)};
      end
    end

    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: chains%s", failures);
    $finish;
  end

endmodule
