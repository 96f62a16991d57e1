module yd_sum (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       slot,
  input  logic [3:0][11:0] lane_i,
  input  logic [3:0][11:0] lane_q,
  input  logic [15:0]      gain_i,
  input  logic [15:0]      gain_q,
  input  logic             scan_en,
  output logic [17:0]      x_i,
  output logic [17:0]      x_q
);

  logic [1:0][3:0][11:0] lane;
  logic [1:0][15:0]      gain;
  logic [1:0][17:0]      x;
  logic                  x_clock;

  assign lane = {lane_q, lane_i};
  assign gain = {gain_q, gain_i};

  // x1[m] is loaded at the end of cycle 4m+15 and must hold until 4m+19,
  // because yd_hb1 shifts it into its delay line at the end of 4m+19
  yd_clock_gate x_gate (
    .clk        (clk),
    .enable     (slot == 2'd3 || rst),
    .test_enable(scan_en),
    .gated_clk  (x_clock)
  );

  // The complete frame sum is held for the gain products, which then switch once a frame
  // and not with every partial sum of the accumulator.
  logic total_clock;
  logic product_clock;

  yd_clock_gate total_gate (
    .clk        (clk),
    .enable     (slot == 2'd1 || rst),
    .test_enable(scan_en),
    .gated_clk  (total_clock)
  );

  yd_clock_gate product_gate (
    .clk        (clk),
    .enable     (slot == 2'd2 || rst),
    .test_enable(scan_en),
    .gated_clk  (product_clock)
  );

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic signed [13:0] tree;
    logic signed [15:0] frame_sum;
    logic signed [15:0] frame_next;
    logic signed [15:0] frame_total;
    logic               negative;
    logic signed [20:0] half;
    logic signed [21:0] product_high;
    logic signed [20:0] product_middle;
    logic signed [20:0] product_low;

    // the product sign follows from the operands, which allows the rounding
    // offset to be added with the low partial product instead of after the sum
    assign negative = frame_total[15] ^ gain[rail][15];
    assign half = negative ? 21'sd8191 : 21'sd8192;

    // adder tree and slot accumulator
    assign frame_next = (slot == 2'd2 ? 16'sd0 : frame_sum) + 16'(tree);

    always_ff @(posedge clk) begin
      if (rst) begin
        tree <= '0;
        frame_sum <= '0;
      end else begin
        tree <= 14'($signed(lane[rail][0])) + 14'($signed(lane[rail][1]))
              + 14'($signed(lane[rail][2])) + 14'($signed(lane[rail][3]));
        frame_sum <= frame_next;
      end
    end

    // the last slot completes the sum at the end of 4m+13
    always_ff @(posedge total_clock) begin
      if (rst)
        frame_total <= '0;
      else
        frame_total <= frame_next;
    end

    // the gain is split into a signed top slice and two unsigned 5-bit
    // slices to keep the first gain cycle short, since it also carries the
    // wires from the sum and the gain registers
    always_ff @(posedge product_clock) begin
      if (rst) begin
        product_high <= '0;
        product_middle <= '0;
        product_low <= '0;
      end else begin
        product_high <= frame_total * $signed(gain[rail][15:10]);
        product_middle <= frame_total * $signed({1'b0, gain[rail][9:5]});
        product_low <= frame_total * $signed({1'b0, gain[rail][4:0]}) + half;
      end
    end

    always_ff @(posedge x_clock) begin
      if (rst) begin
        x[rail] <= '0;
      end else begin
        x[rail] <= 18'(((27'(product_high) <<< 5) + 27'(product_middle)
                        + 27'(product_low >>> 5)) >>> 9);
      end
    end
  end

  assign x_i = x[0];
  assign x_q = x[1];

endmodule
