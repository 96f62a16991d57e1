module yd_lane
  import yd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  context_t    ctx,
  output logic [27:0] wb_phase,
  output logic [8:0]  wb_pos,
  output logic        wb_active,
  input  logic [95:0] bcast,
  input  logic        env_read,
  input  logic        env_write,
  input  logic [8:0]  env_point,
  input  logic [31:0] env_value,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_active
);

  // Negative values add one less before the shift, which rounds their ties away from zero.
  function automatic logic signed [11:0] round20(input logic signed [31:0] value);
    return 12'((value + 32'h7ffff + 32'(!value[31])) >> 20);
  endfunction

  // L0 context read
  context_t l0;

  always_ff @(posedge clk) begin
    if (rst)
      l0 <= '0;
    else
      l0 <= ctx;
  end

  // L1 envelope address
  assign ram_ce = l0.active | env_read | env_write;
  assign ram_we = env_write;
  assign ram_addr = l0.active ? l0.env_pos[8:1] : env_point[8:1];

  // The read data on ram_rdata during env_write belongs to the env_read of the cycle before.
  assign ram_wdata = env_point[0] ? {env_value, ram_rdata[31:0]} : {ram_rdata[63:32], env_value};

  // L1 gate sample and square
  logic signed [11:0] sample;
  logic signed [23:0] square;

  assign sample = bcast[12 * l0.gate_chan +: 12];
  assign square = sample * sample;

  logic [27:0] l1_base;
  logic [8:0] l1_pos;
  logic [8:0] l1_end;
  logic l1_active;
  logic [11:0] l1_amp;
  logic signed [10:0] l1_c1;
  logic signed [10:0] l1_c2;
  logic signed [11:0] l1_v;
  logic [11:0] l1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_base <= '0;
      l1_pos <= '0;
      l1_end <= '0;
      l1_active <= 1'b0;
      l1_amp <= '0;
      l1_c1 <= '0;
      l1_c2 <= '0;
      l1_v <= '0;
      l1_q <= '0;
    end else begin
      l1_base <= l0.phase + l0.freq;
      l1_pos <= l0.env_pos;
      l1_end <= l0.env_end;
      l1_active <= l0.active;
      l1_amp <= l0.amp;
      l1_c1 <= l0.stark_c1;
      l1_c2 <= l0.stark_c2;
      l1_v <= sample;
      l1_q <= 12'((square + 24'd1024) >> 11);
    end
  end

  // L2 envelope point
  // The macro drives unknown data after a cycle without chip enable, and an idle tone
  // must not add it to its phase, so the point of an idle tone is replaced by zero.
  logic [31:0] point;

  assign point = !l1_active ? '0 : l1_pos[0] ? ram_rdata[63:32] : ram_rdata[31:0];

  // L2 stark products
  logic signed [22:0] lin;
  logic signed [22:0] quad;

  assign lin = l1_c1 * l1_v;
  assign quad = l1_c2 * signed'({1'b0, l1_q});

  logic [27:0] l2_base;
  logic [15:0] l2_env;
  logic [15:0] l2_offset;
  logic [22:0] l2_lin;
  logic [22:0] l2_quad;
  logic [8:0] l2_pos;
  logic [8:0] l2_end;
  logic l2_active;
  logic [11:0] l2_amp;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_base <= '0;
      l2_env <= '0;
      l2_offset <= '0;
      l2_lin <= '0;
      l2_quad <= '0;
      l2_pos <= '0;
      l2_end <= '0;
      l2_active <= 1'b0;
      l2_amp <= '0;
    end else begin
      l2_base <= l1_base;
      l2_env <= point[31:16];
      l2_offset <= point[15:0];
      l2_lin <= lin;
      l2_quad <= quad;
      l2_pos <= l1_pos;
      l2_end <= l1_end;
      l2_active <= l1_active;
      l2_amp <= l1_amp;
    end
  end

  // L3 phase update
  assign wb_phase = l2_base
                  + {{4{l2_offset[15]}}, l2_offset, 8'd0}
                  + {{5{l2_lin[22]}}, l2_lin}
                  + {{5{l2_quad[22]}}, l2_quad};

  // L3 position advance and end test
  assign wb_active = l2_active && l2_pos != l2_end;
  assign wb_pos = l2_pos + 9'(wb_active);

  logic [13:0] l3_theta;
  logic [27:0] l3_product;
  logic l3_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      l3_theta <= '0;
      l3_product <= '0;
      l3_active <= 1'b0;
    end else begin
      l3_theta <= wb_phase[27:14];
      l3_product <= l2_amp * l2_env;
      l3_active <= l2_active;
    end
  end

  // L4 octant fold and table lookup
  logic [10:0] folded;
  logic [14:0] sin_base;
  logic [14:0] cos_base;
  logic signed [5:0] distance;
  logic signed [13:0] step;

  assign folded = l3_theta[10:0] ^ {11{l3_theta[11]}};

  yd_sincos_rom u_rom (
    .index    (folded[10:5]),
    .sin_base (sin_base),
    .cos_base (cos_base)
  );

  assign distance = {folded[4:0], 1'b0} - 6'd31;
  assign step = distance * 14'sd201;

  logic [14:0] l4_sin_base;
  logic [14:0] l4_cos_base;
  logic signed [13:0] l4_step;
  logic [2:0] l4_octant;
  logic [15:0] l4_amp_env;
  logic l4_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      l4_sin_base <= '0;
      l4_cos_base <= '0;
      l4_step <= '0;
      l4_octant <= '0;
      l4_amp_env <= '0;
      l4_active <= 1'b0;
    end else begin
      l4_sin_base <= sin_base;
      l4_cos_base <= cos_base;
      l4_step <= step;
      l4_octant <= l3_theta[13:11];
      l4_amp_env <= 16'((l3_product + 28'd2048) >> 12);
      l4_active <= l3_active;
    end
  end

  // L5 slope products
  logic signed [28:0] l5_sin_slope;
  logic signed [28:0] l5_cos_slope;
  logic [14:0] l5_sin_base;
  logic [14:0] l5_cos_base;
  logic [2:0] l5_octant;
  logic [15:0] l5_amp_env;
  logic l5_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      l5_sin_slope <= '0;
      l5_cos_slope <= '0;
      l5_sin_base <= '0;
      l5_cos_base <= '0;
      l5_octant <= '0;
      l5_amp_env <= '0;
      l5_active <= 1'b0;
    end else begin
      l5_sin_slope <= signed'({1'b0, l4_sin_base}) * l4_step;
      l5_cos_slope <= signed'({1'b0, l4_cos_base}) * l4_step;
      l5_sin_base <= l4_sin_base;
      l5_cos_base <= l4_cos_base;
      l5_octant <= l4_octant;
      l5_amp_env <= l4_amp_env;
      l5_active <= l4_active;
    end
  end

  // L6 first-order correction
  logic signed [15:0] fine_sin;
  logic signed [15:0] fine_cos;

  assign fine_sin = signed'({1'b0, l5_sin_base}) + 16'(round20(32'(l5_cos_slope)));
  assign fine_cos = signed'({1'b0, l5_cos_base}) - 16'(round20(32'(l5_sin_slope)));

  // L6 octant unfold
  logic swap;
  logic signed [15:0] swapped_sin;
  logic signed [15:0] swapped_cos;
  logic signed [15:0] sin;
  logic signed [15:0] cos;

  assign swap = l5_octant[0] ^ l5_octant[1];
  assign swapped_sin = swap ? fine_cos : fine_sin;
  assign swapped_cos = swap ? fine_sin : fine_cos;
  assign sin = l5_octant[2] ? -swapped_sin : swapped_sin;
  assign cos = (l5_octant[1] ^ l5_octant[2]) ? -swapped_cos : swapped_cos;

  logic signed [15:0] l6_sin;
  logic signed [15:0] l6_cos;
  logic [15:0] l6_amp_env;
  logic l6_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      l6_sin <= '0;
      l6_cos <= '0;
      l6_amp_env <= '0;
      l6_active <= 1'b0;
    end else begin
      l6_sin <= sin;
      l6_cos <= cos;
      l6_amp_env <= l5_amp_env;
      l6_active <= l5_active;
    end
  end

  // L7 partial products
  // The products are split at bit 8 of the sine and cosine, and L8 adds the halves.
  logic signed [16:0] amp_env;
  logic signed [7:0] sin_high;
  logic signed [7:0] cos_high;

  assign amp_env = signed'({1'b0, l6_amp_env});
  assign sin_high = l6_sin[15:8];
  assign cos_high = l6_cos[15:8];

  logic signed [23:0] l7_i_high;
  logic signed [23:0] l7_q_high;
  logic [23:0] l7_i_low;
  logic [23:0] l7_q_low;
  logic l7_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      l7_i_high <= '0;
      l7_q_high <= '0;
      l7_i_low <= '0;
      l7_q_low <= '0;
      l7_active <= 1'b0;
    end else begin
      l7_i_high <= amp_env * cos_high;
      l7_q_high <= amp_env * sin_high;
      l7_i_low <= l6_amp_env * l6_cos[7:0];
      l7_q_low <= l6_amp_env * l6_sin[7:0];
      l7_active <= l6_active;
    end
  end

  // L8 sum and rounding to q1.11
  // An idle tone has a zero envelope point from L2 on, so its sample is already zero here.
  logic [31:0] i_product;
  logic [31:0] q_product;

  assign i_product = {l7_i_high, 8'd0} + {8'd0, l7_i_low};
  assign q_product = {l7_q_high, 8'd0} + {8'd0, l7_q_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_i <= '0;
      out_q <= '0;
      out_active <= 1'b0;
    end else begin
      out_i <= round20(i_product);
      out_q <= round20(q_product);
      out_active <= l7_active;
    end
  end

endmodule
