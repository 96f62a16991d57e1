module yd_lane
  import yd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  slot,
  input  logic        scan_en,
  input  context_t    ctx,
  input  logic        step_enable,
  input  logic [27:0] step_value,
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

  // L0 context read
  // Phase and frequency are added here, where the context file's 4:1 read mux leaves most of
  // the cycle, so that L1 adds only the phase step, which arrives late from the command unit.
  // The gate channel is decoded here for the same reason.
  logic [27:0] l0_advance;
  logic [7:0] l0_channel;
  logic [10:0] l0_c2;
  logic [10:0] l0_c1;
  logic [11:0] l0_amp;
  logic [8:0] l0_end;
  logic l0_active;
  logic [8:0] l0_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      l0_advance <= '0;
      l0_channel <= '0;
      l0_c2 <= '0;
      l0_c1 <= '0;
      l0_amp <= '0;
      l0_end <= '0;
      l0_active <= 1'b0;
      l0_pos <= '0;
    end else begin
      l0_advance <= ctx.phase + ctx.freq;
      l0_channel <= 8'd1 << ctx.gate_chan;
      l0_c2 <= ctx.stark_c2;
      l0_c1 <= ctx.stark_c1;
      l0_amp <= ctx.amp;
      l0_end <= ctx.env_end;
      l0_active <= ctx.active;
      l0_pos <= ctx.env_pos;
    end
  end

  // L1 held point
  // A word holds two points and a tone plays them in consecutive frames, so each slot keeps
  // the odd point of the word it read last, and the next sample of the tone takes it from
  // there instead of clocking the SRAM again. The tone at L1 is in slot slot - 1.
  logic [1:0] l1_slot;
  logic [SLOTS-1:0] held_valid;
  logic [SLOTS-1:0][7:0] held_word;
  logic [SLOTS-1:0][31:0] held_point;
  logic held_hit;
  logic tone_read;

  assign l1_slot = slot - 2'd1;
  assign held_hit = l0_pos[0] && held_valid[l1_slot] && held_word[l1_slot] == l0_pos[8:1];
  assign tone_read = l0_active && !held_hit;

  // L1 envelope address
  assign ram_ce = tone_read | env_read | env_write;
  assign ram_we = env_write;
  assign ram_addr = l0_active ? l0_pos[8:1] : env_point[8:1];

  // The read data on ram_rdata during env_write belongs to the env_read of the cycle before.
  assign ram_wdata = env_point[0] ? {env_value, ram_rdata[31:0]} : {ram_rdata[63:32], env_value};

  // L1 gate sample and square
  // v * v + 1024 is summed from folded partial products. With v = u - 2048 * sign, every
  // cross product u[i] * u[j] appears once and doubled, and the sign adds 2**22 - 4096 * u,
  // which halves the adder tree of a plain product.
  logic signed [11:0] sample;
  logic [23:0] square;

  always_comb begin
    sample = '0;
    for (int channel = 0; channel < 8; channel++)
      sample = sample | (bcast[12 * channel +: 12] & {12{l0_channel[channel]}});
  end

  always_comb begin
    square = sample[11] ? 24'h400400 : 24'h000400;
    for (int i = 0; i < 11; i++)
      square = square + (sample[i] ? (24'd1 << (2 * i)) + (24'(sample[10:0] >> (i + 1)) << (2 * i + 2)) : 24'd0);
    square = square - (sample[11] ? {1'b0, sample[10:0], 12'd0} : 24'd0);
  end

  logic [27:0] l1_base;
  logic [8:0] l1_pos;
  logic [8:0] l1_end;
  logic l1_active;
  logic [11:0] l1_amp;
  logic signed [10:0] l1_c1;
  logic signed [10:0] l1_c2;
  logic signed [11:0] l1_v;
  logic [11:0] l1_q;
  logic l1_read;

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
      l1_read <= 1'b0;
    end else begin
      l1_base <= l0_advance + (step_enable ? step_value : 28'd0);
      l1_pos <= l0_pos;
      l1_end <= l0_end;
      l1_active <= l0_active;
      l1_amp <= l0_amp;
      l1_c1 <= l0_c1;
      l1_c2 <= l0_c2;
      l1_v <= sample;
      l1_q <= square[22:11];
      l1_read <= tone_read;
    end
  end

  // L2 envelope point
  // An idle tone reads nothing, and the read data then belongs to another access (unknown in
  // the macro's model after an edge without chip enable), so its point is replaced by zero.
  // A tone that did not read has its point held in its slot.
  // l2_row is the one-hot slot of the tone at L2, slot - 2, decoded a cycle ahead so that the
  // held point mux does not wait for the slot counter. It leaves reset at slot 2.
  logic [SLOTS-1:0] l2_row;
  logic [31:0] l2_held;
  logic [31:0] point;

  always_ff @(posedge clk) begin
    if (rst)
      l2_row <= 4'b0100;
    else
      l2_row <= 4'b0001 << (slot - 2'd1);
  end

  always_comb begin
    l2_held = '0;
    for (int row = 0; row < SLOTS; row++)
      l2_held = l2_held | (held_point[row] & {32{l2_row[row]}});
  end

  assign point = !l1_active ? '0 : !l1_read ? l2_held : l1_pos[0] ? ram_rdata[63:32] : ram_rdata[31:0];

  // L2 held point update
  // A slot loads after every SRAM read of its tone. An idle tone clears the slot, so that a
  // point write, which waits for every tone to be idle, never leaves a stale point behind.
  for (genvar row = 0; row < SLOTS; row++) begin : g_held
    logic held_clk;
    logic valid;
    logic [7:0] word;
    logic [31:0] odd_point;

    yd_clock_gate u_held_gate (
      .clk         (clk),
      .enable      ((l2_row[row] && (l1_read || (!l1_active && valid))) || rst),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      if (rst) begin
        valid <= 1'b0;
        word <= '0;
        odd_point <= '0;
      end else begin
        valid <= l1_read;
        word <= l1_pos[8:1];
        odd_point <= ram_rdata[63:32];
      end
    end

    assign held_valid[row] = valid;
    assign held_word[row] = word;
    assign held_point[row] = odd_point;
  end

  // L2 envelope offset
  logic [27:0] offset_base;

  assign offset_base = l1_base + {{4{point[15]}}, point[15:0], 8'd0};

  // L2 stark products
  logic signed [22:0] lin;
  logic signed [22:0] quad;

  assign lin = l1_c1 * l1_v;
  assign quad = l1_c2 * signed'({1'b0, l1_q});

  logic [27:0] l2_base;
  logic [15:0] l2_env;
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
      l2_lin <= '0;
      l2_quad <= '0;
      l2_pos <= '0;
      l2_end <= '0;
      l2_active <= 1'b0;
      l2_amp <= '0;
    end else begin
      l2_base <= offset_base;
      l2_env <= point[31:16];
      l2_lin <= lin;
      l2_quad <= quad;
      l2_pos <= l1_pos;
      l2_end <= l1_end;
      l2_active <= l1_active;
      l2_amp <= l1_amp;
    end
  end

  // L3 phase update
  logic [27:0] lin_wide;
  logic [27:0] quad_wide;
  logic [27:0] phase_sum;
  logic [27:0] phase_carry;

  assign lin_wide = {{5{l2_lin[22]}}, l2_lin};
  assign quad_wide = {{5{l2_quad[22]}}, l2_quad};
  assign phase_sum = l2_base ^ lin_wide ^ quad_wide;
  assign phase_carry = {(l2_base[26:0] & lin_wide[26:0]) | (l2_base[26:0] & quad_wide[26:0]) | (lin_wide[26:0] & quad_wide[26:0]), 1'b0};
  assign wb_phase = phase_sum + phase_carry;

  // L3 position advance and end test
  assign wb_active = l2_active && l2_pos != l2_end;
  assign wb_pos = l2_pos + 9'(wb_active);

  logic [13:0] l3_theta;
  logic [19:0] l3_env_high;
  logic [19:0] l3_env_low;
  logic l3_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      l3_theta <= '0;
      l3_env_high <= '0;
      l3_env_low <= '0;
      l3_active <= 1'b0;
    end else begin
      l3_theta <= wb_phase[27:14];
      l3_env_high <= l2_amp * l2_env[15:8];
      l3_env_low <= l2_amp * l2_env[7:0];
      l3_active <= l2_active;
    end
  end

  // L4 octant fold and table lookup
  // The step of the cosine is the negated step, and the distance 31 - 2f is that of the
  // inverted offset bits.
  logic [10:0] folded;
  logic [14:0] sin_base;
  logic [14:0] cos_base;
  logic signed [5:0] distance;
  logic signed [5:0] distance_negated;
  logic signed [13:0] step;
  logic signed [13:0] step_negated;
  logic [27:0] amp_env_sum;

  assign folded = l3_theta[10:0] ^ {11{l3_theta[11]}};

  yd_sincos_rom u_rom (
    .index    (folded[10:5]),
    .sin_base (sin_base),
    .cos_base (cos_base)
  );

  assign distance = {folded[4:0], 1'b0} - 6'd31;
  assign distance_negated = {~folded[4:0], 1'b0} - 6'd31;
  assign step = distance * 14'sd201;
  assign step_negated = distance_negated * 14'sd201;
  assign amp_env_sum = {l3_env_high, 8'd0} + {8'd0, l3_env_low} + 28'd2048;

  logic [14:0] l4_sin_base;
  logic [14:0] l4_cos_base;
  logic [13:0] l4_step;
  logic [13:0] l4_step_negated;
  logic [2:0] l4_octant;
  logic [15:0] l4_amp_env;
  logic l4_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      l4_sin_base <= '0;
      l4_cos_base <= '0;
      l4_step <= '0;
      l4_step_negated <= '0;
      l4_octant <= '0;
      l4_amp_env <= '0;
      l4_active <= 1'b0;
    end else begin
      l4_sin_base <= sin_base;
      l4_cos_base <= cos_base;
      l4_step <= step;
      l4_step_negated <= step_negated;
      l4_octant <= l3_theta[13:11];
      l4_amp_env <= amp_env_sum[27:12];
      l4_active <= l3_active;
    end
  end

  // L5 slope products in carry-save form
  // Each sum of base * 2**20 + 2**19 + slope * step is reduced to a sum and a carry word,
  // and L6 adds the two. The step is odd and the table values are below 2**15, so a product
  // is never an odd multiple of 2**19. No tie can occur, and adding 2**19 rounds as the
  // model does.
  function automatic logic [1:0][35:0] slope_terms(input logic [14:0] base, input logic [14:0] slope, input logic [13:0] factor);
    logic [15:0][35:0] rows;
    logic [35:0] sum;
    logic [35:0] carry;

    // the sign row is -slope * 2**13, written as ~slope * 2**13 + 2**13
    rows[0] = {1'b0, base, 20'd0} | 36'h80000 | (36'(factor[13]) << 13);
    for (int i = 0; i < 13; i++)
      rows[i + 1] = factor[i] ? 36'(slope) << i : '0;
    rows[14] = factor[13] ? {~23'(slope), 13'd0} : '0;
    rows[15] = '0;

    // 4:2 compressor tree
    for (int count = 16; count > 2; count /= 2) begin
      for (int i = 0; i < count / 4; i++) begin
        sum = rows[4 * i] ^ rows[4 * i + 1] ^ rows[4 * i + 2];
        carry = ((rows[4 * i] & rows[4 * i + 1]) | (rows[4 * i] & rows[4 * i + 2]) | (rows[4 * i + 1] & rows[4 * i + 2])) << 1;
        rows[2 * i] = sum ^ carry ^ rows[4 * i + 3];
        rows[2 * i + 1] = ((sum & carry) | (sum & rows[4 * i + 3]) | (carry & rows[4 * i + 3])) << 1;
      end
    end

    return rows[1:0];
  endfunction

  logic [1:0][35:0] sin_terms;
  logic [1:0][35:0] cos_terms;

  assign sin_terms = slope_terms(l4_sin_base, l4_cos_base, l4_step);
  assign cos_terms = slope_terms(l4_cos_base, l4_sin_base, l4_step_negated);

  logic [35:0] l5_sin_sum;
  logic [35:0] l5_sin_carry;
  logic [35:0] l5_cos_sum;
  logic [35:0] l5_cos_carry;
  logic [2:0] l5_octant;
  logic [15:0] l5_amp_env;
  logic l5_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      l5_sin_sum <= '0;
      l5_sin_carry <= '0;
      l5_cos_sum <= '0;
      l5_cos_carry <= '0;
      l5_octant <= '0;
      l5_amp_env <= '0;
      l5_active <= 1'b0;
    end else begin
      l5_sin_sum <= sin_terms[0];
      l5_sin_carry <= sin_terms[1];
      l5_cos_sum <= cos_terms[0];
      l5_cos_carry <= cos_terms[1];
      l5_octant <= l4_octant;
      l5_amp_env <= l4_amp_env;
      l5_active <= l4_active;
    end
  end

  // L6 first-order correction
  logic [35:0] sin_sum;
  logic [35:0] cos_sum;
  logic signed [15:0] fine_sin;
  logic signed [15:0] fine_cos;

  assign sin_sum = l5_sin_sum + l5_sin_carry;
  assign cos_sum = l5_cos_sum + l5_cos_carry;
  assign fine_sin = sin_sum[35:20];
  assign fine_cos = cos_sum[35:20];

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
  logic signed [16:0] amp_env_signed;
  logic signed [7:0] sin_high;
  logic signed [7:0] cos_high;

  assign amp_env_signed = signed'({1'b0, l6_amp_env});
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
      l7_i_high <= amp_env_signed * cos_high;
      l7_q_high <= amp_env_signed * sin_high;
      l7_i_low <= l6_amp_env * l6_cos[7:0];
      l7_q_low <= l6_amp_env * l6_sin[7:0];
      l7_active <= l6_active;
    end
  end

  // L8 sum and rounding to q1.11
  // An idle tone has a zero envelope point from L2 on, so its sample is already zero here.
  // The high partial product carries the sign of the whole product, or is zero with it.
  logic [31:0] i_sum;
  logic [31:0] q_sum;

  assign i_sum = {l7_i_high, 8'd0} + {8'd0, l7_i_low} + (l7_i_high[23] ? 32'h7ffff : 32'h80000);
  assign q_sum = {l7_q_high, 8'd0} + {8'd0, l7_q_low} + (l7_q_high[23] ? 32'h7ffff : 32'h80000);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_i <= '0;
      out_q <= '0;
      out_active <= 1'b0;
    end else begin
      out_i <= i_sum[31:20];
      out_q <= q_sum[31:20];
      out_active <= l7_active;
    end
  end

endmodule
