module yd_context_rf
  import yd_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [1:0]        slot,
  output context_t [3:0]    rd_data,
  input  logic [3:0][27:0]  wb_phase,
  input  logic [3:0][8:0]   wb_pos,
  input  logic [3:0]        wb_active,
  input  logic              cmd_we,
  input  logic [3:0]        cmd_tone,
  input  context_mask_t     cmd_mask,
  input  context_t          cmd_value,
  output logic [15:0]       tone_active,
  input  logic              scan_en
);

  // write-back row
  // The entry of row slot + 1 is at L3 in every lane in this cycle.
  logic [1:0] writeback_row;

  assign writeback_row = slot + 2'd1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // command merge
    // cmd_we is only raised in the write-back cycle of its entry, so the lane
    // bits of cmd_tone are enough to find the lane that holds it at L3.
    logic command_here;
    logic [27:0] merged_phase;
    logic [8:0] merged_pos;
    logic merged_active;
    context_t column [SLOTS];

    assign command_here = cmd_we && cmd_tone[1:0] == 2'(lane);
    assign merged_phase = command_here && cmd_mask.phase ? cmd_value.phase : wb_phase[lane];
    assign merged_pos = command_here && cmd_mask.env_pos ? cmd_value.env_pos : wb_pos[lane];
    assign merged_active = command_here && cmd_mask.active ? cmd_value.active : wb_active[lane];

    for (genvar row = 0; row < SLOTS; row++) begin : g_row
      localparam logic [3:0] Tone = 4'(lane + LANES * row);

      logic dynamic_clk;
      logic static_clk;
      context_t stored;
      logic [27:0] phase;
      logic [8:0] env_pos;
      logic active;
      logic [27:0] freq;
      logic [8:0] env_end;
      logic [11:0] amp;
      logic [10:0] stark_c1;
      logic [10:0] stark_c2;
      logic [2:0] gate_chan;

      // clock gates
      yd_clock_gate u_dynamic_gate (
        .clk         (clk),
        .enable      (writeback_row == 2'(row) || rst),
        .test_enable (scan_en),
        .gated_clk   (dynamic_clk)
      );

      yd_clock_gate u_static_gate (
        .clk         (clk),
        .enable      ((cmd_we && cmd_tone == Tone) || rst),
        .test_enable (scan_en),
        .gated_clk   (static_clk)
      );

      // dynamic fields
      always_ff @(posedge dynamic_clk) begin
        if (rst) begin
          phase <= '0;
          env_pos <= '0;
          active <= 1'b0;
        end else begin
          phase <= merged_phase;
          env_pos <= merged_pos;
          active <= merged_active;
        end
      end

      // static fields
      always_ff @(posedge static_clk) begin
        if (rst) begin
          freq <= '0;
          env_end <= '0;
          amp <= '0;
          stark_c1 <= '0;
          stark_c2 <= '0;
          gate_chan <= '0;
        end else begin
          if (cmd_mask.freq)
            freq <= cmd_value.freq;
          if (cmd_mask.env_end)
            env_end <= cmd_value.env_end;
          if (cmd_mask.amp)
            amp <= cmd_value.amp;
          if (cmd_mask.stark_c1)
            stark_c1 <= cmd_value.stark_c1;
          if (cmd_mask.stark_c2)
            stark_c2 <= cmd_value.stark_c2;
          if (cmd_mask.gate_chan)
            gate_chan <= cmd_value.gate_chan;
        end
      end

      assign stored.phase = phase;
      assign stored.env_pos = env_pos;
      assign stored.active = active;
      assign stored.freq = freq;
      assign stored.env_end = env_end;
      assign stored.amp = amp;
      assign stored.stark_c1 = stark_c1;
      assign stored.stark_c2 = stark_c2;
      assign stored.gate_chan = gate_chan;
      assign column[row] = stored;
      assign tone_active[Tone] = active;
    end

    // lane read port
    assign rd_data[lane] = column[slot];
  end

endmodule
