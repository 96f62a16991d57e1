module yd_hb1 (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  slot,
  input  logic [17:0] x_i,
  input  logic [17:0] x_q,
  input  logic        scan_en,
  output logic [17:0] y_i,
  output logic [17:0] y_q
);

  import yd_hb_csd_pkg::*;

  logic [1:0][17:0] x;
  logic [1:0][17:0] y;
  logic             delay_clock;
  logic             y_clock;

  assign x = {x_q, x_i};

  // the delay line shifts together with the x1 register, so every tap is
  // stable from 4m+16 to 4m+19
  yd_clock_gate delay_gate (
    .clk        (clk),
    .enable     (slot == 2'd3 || rst),
    .test_enable(scan_en),
    .gated_clk  (delay_clock)
  );

  // y1[n] is held in cycles 2n+20 and 2n+21
  yd_clock_gate y_gate (
    .clk        (clk),
    .enable     (slot[0] || rst),
    .test_enable(scan_en),
    .gated_clk  (y_clock)
  );

  // The taps change once a frame, so each stage of the even branch loads only in its own
  // cycle of the frame.
  logic pair_clock;
  logic partial_clock;
  logic total_clock;

  yd_clock_gate pair_gate (
    .clk        (clk),
    .enable     (slot == 2'd0 || rst),
    .test_enable(scan_en),
    .gated_clk  (pair_clock)
  );

  yd_clock_gate partial_gate (
    .clk        (clk),
    .enable     (slot == 2'd1 || rst),
    .test_enable(scan_en),
    .gated_clk  (partial_clock)
  );

  yd_clock_gate total_gate (
    .clk        (clk),
    .enable     (slot == 2'd2 || rst),
    .test_enable(scan_en),
    .gated_clk  (total_clock)
  );

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic [9:1][17:0]   delay;
    logic [9:0][17:0]   tap;
    logic signed [18:0] pair [5];
    logic signed [28:0] partial [3];
    logic signed [28:0] total;
    logic [17:0]        total_high;
    logic               round_up;

    // x1[m] .. x1[m-9]
    assign tap = {delay, x[rail]};

    always_ff @(posedge delay_clock) begin
      if (rst) begin
        delay <= '0;
      end else begin
        delay <= tap[8:0];
      end
    end

    // pre-adds in 4m+16, products in 4m+17, sum in 4m+18, rounding in
    // 4m+19. The 1023 in partial[2] rounds negative ties away from zero,
    // and a non-negative total whose low 11 bits are all ones gets one more
    always_ff @(posedge pair_clock) begin
      if (rst) begin
        for (int i = 0; i < 5; i++) begin
          pair[i] <= '0;
        end
      end else begin
        for (int i = 0; i < 5; i++) begin
          pair[i] <= $signed(tap[i]) + $signed(tap[9 - i]);
        end
      end
    end

    always_ff @(posedge partial_clock) begin
      if (rst) begin
        for (int i = 0; i < 3; i++) begin
          partial[i] <= '0;
        end
      end else begin
        partial[0] <= 29'(hb1_b0(pair[4]));
        partial[1] <= 29'(hb1_b1(pair[3]));
        partial[2] <= 29'(hb1_b2(pair[2])) + 29'(hb1_b3(pair[1])) + 29'(hb1_b4(pair[0])) + 29'sd1023;
      end
    end

    always_ff @(posedge total_clock) begin
      if (rst) begin
        total_high <= '0;
        round_up <= 1'b0;
      end else begin
        total_high <= total[28:11];
        round_up <= !total[28] && total[10:0] == 11'h7ff;
      end
    end

    assign total = partial[0] + partial[1] + partial[2];

    // even phase at the end of slot 3, odd phase x1[m-4] at the end of slot 1
    always_ff @(posedge y_clock) begin
      if (rst) begin
        y[rail] <= '0;
      end else begin
        y[rail] <= slot[1] ? total_high + 18'(round_up) : tap[5];
      end
    end
  end

  assign y_i = y[0];
  assign y_q = y[1];

endmodule
