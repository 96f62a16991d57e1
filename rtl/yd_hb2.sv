module yd_hb2 (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_enable,
  input  logic [1:0]  slot,
  input  logic [17:0] y_i,
  input  logic [17:0] y_q,
  input  logic        scan_en,
  output logic [31:0] dac_data,
  output logic        dac_valid
);

  import yd_hb_csd_pkg::*;

  logic [1:0][17:0] y;
  logic [1:0][15:0] dac;
  logic             delay_clock;
  logic [2:0]       frame;
  logic             valid;

  assign y = {y_q, y_i};

  yd_clock_gate delay_gate (
    .clk        (clk),
    .enable     (slot[0] || rst),
    .test_enable(scan_en),
    .gated_clk  (delay_clock)
  );

  // The taps change every other cycle, so the pre-adds and the rounding load in even
  // cycles, and the products with the delay line in odd ones.
  logic even_clock;

  yd_clock_gate even_gate (
    .clk        (clk),
    .enable     (!slot[0] || rst),
    .test_enable(scan_en),
    .gated_clk  (even_clock)
  );

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic [5:1][17:0]   delay;
    logic [5:0][17:0]   tap;
    logic signed [18:0] pair [3];
    logic signed [29:0] partial [2];
    logic signed [29:0] total;
    logic signed [18:0] even;
    logic signed [18:0] sample;

    // y1[n] .. y1[n-5] in cycles 2n+20 and 2n+21
    assign tap = {delay, y[rail]};

    always_ff @(posedge delay_clock) begin
      if (rst) begin
        delay <= '0;
      end else begin
        delay <= tap[4:0];
      end
    end

    // pre-adds in 2n+20, products in 2n+21, sum and rounding (as in
    // yd_hb1) in 2n+22, saturation in 2n+23
    always_ff @(posedge even_clock) begin
      if (rst) begin
        for (int i = 0; i < 3; i++) begin
          pair[i] <= '0;
        end
        even <= '0;
      end else begin
        for (int i = 0; i < 3; i++) begin
          pair[i] <= $signed(tap[i]) + $signed(tap[5 - i]);
        end
        even <= total[29:11] + 19'(!total[29] && total[10:0] == 11'h7ff);
      end
    end

    always_ff @(posedge delay_clock) begin
      if (rst) begin
        for (int i = 0; i < 2; i++) begin
          partial[i] <= '0;
        end
      end else begin
        partial[0] <= 30'(hb2_b0(pair[2]));
        partial[1] <= 30'(hb2_b1(pair[1])) + 30'(hb2_b2(pair[0])) + 30'sd1023;
      end
    end

    assign total = partial[0] + partial[1];

    // odd phase y2[2n+1] = y1[n-2], which is tap 4 in cycle 2n+24
    assign sample = slot[0] ? even : 19'($signed(tap[4]));

    // saturation and output register
    always_ff @(posedge clk) begin
      if (rst) begin
        dac[rail] <= '0;
      end else if (sample[18:15] != {4{sample[18]}}) begin
        dac[rail] <= {sample[18], {15{!sample[18]}}};
      end else begin
        dac[rail] <= sample[15:0];
      end
    end
  end

  // out[0] reaches dac_data in cycle 24, after six frames
  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= '0;
      valid <= 1'b0;
    end else if (slot == 2'd3) begin
      frame <= frame + 3'd1;
      valid <= valid || frame == 3'd5;
    end
  end

  assign dac_data = dac;
  assign dac_valid = valid && port_enable;

endmodule
