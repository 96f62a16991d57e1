module yaqui_dds
  import yd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [95:0] gate_sample,
  input  logic        gate_valid,
  output logic [15:0] gate_active,
  output logic        gate_frame,
  output logic [31:0] dac_data,
  output logic        dac_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // one region register per unit
  localparam int REGIONS = LANES + 6;

  logic                        rst_sync_n;
  logic [1:0]                  reset_pipe;
  logic [REGIONS-1:0]          region_q;
  logic [REGIONS-1:0]          region_rst;
  logic                        rst_gate;
  logic                        rst_cmd;
  logic                        rst_context;
  logic                        rst_sum;
  logic                        rst_hb1;
  logic                        rst_hb2;
  logic [LANES-1:0]            rst_lane;
  logic [1:0]                  slot_gate;
  logic [1:0]                  slot_cmd;
  logic [1:0]                  slot_context;
  logic [1:0]                  slot_sum;
  logic [1:0]                  slot_hb1;
  logic [1:0]                  slot_hb2;
  logic [LANES-1:0][1:0]       slot_lane;

  logic [LANES-1:0][95:0]      bcast;
  logic [LANES-1:0]            lane_active;
  logic [LANES-1:0][11:0]      lane_i;
  logic [LANES-1:0][11:0]      lane_q;

  context_t [LANES-1:0]        rd_data;
  logic [LANES-1:0][27:0]      wb_phase;
  logic [LANES-1:0][8:0]       wb_pos;
  logic [LANES-1:0]            wb_active;
  logic [TONES-1:0]            tone_active;

  logic                        ctx_we;
  logic [3:0]                  ctx_tone;
  context_mask_t               ctx_mask;
  context_t                    ctx_value;
  logic                        env_read;
  logic                        env_write;
  logic [8:0]                  env_point;
  logic [31:0]                 env_value;
  logic [15:0]                 gain_i;
  logic [15:0]                 gain_q;
  logic [LANES-1:0]            step_enable;
  logic [27:0]                 step_value;

  logic [LANES-1:0]            ram_ce;
  logic [LANES-1:0]            ram_we;
  logic [LANES-1:0][7:0]       ram_addr;
  logic [LANES-1:0][63:0]      ram_wdata;
  logic [LANES-1:0][63:0]      ram_rdata;

  logic [17:0]                 x_i;
  logic [17:0]                 x_q;
  logic [17:0]                 y_i;
  logic [17:0]                 y_q;

  // reset synchronizer and pipeline
  yd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // These flops carry the reset itself and have none of their own. The
  // region registers are identical copies, so the flow must keep them apart.
  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], rst_sync_n};
    region_q   <= {REGIONS{~reset_pipe[1]}};
  end

  // in test_mode the tester drives every region reset from rst_n
  assign region_rst = test_mode ? {REGIONS{~rst_n}} : region_q;

  assign rst_gate    = region_rst[0];
  assign rst_cmd     = region_rst[1];
  assign rst_context = region_rst[2];
  assign rst_sum     = region_rst[3];
  assign rst_hb1     = region_rst[4];
  assign rst_hb2     = region_rst[5];
  assign rst_lane    = region_rst[REGIONS-1:6];

  // slot counters
  // Every unit has a copy of its own, placed among its loads. A single counter for the whole
  // block reached the lanes and the accumulator through 330 ps of buffers at 888 ps. The
  // copies leave reset on the same edge, because the region registers do.
  logic [REGIONS-1:0][1:0] slot_q;

  for (genvar region = 0; region < REGIONS; region++) begin : g_slot
    always_ff @(posedge clk) begin
      if (region_rst[region])
        slot_q[region] <= '0;
      else
        slot_q[region] <= slot_q[region] + 2'd1;
    end
  end

  assign slot_gate    = slot_q[0];
  assign slot_cmd     = slot_q[1];
  assign slot_context = slot_q[2];
  assign slot_sum     = slot_q[3];
  assign slot_hb1     = slot_q[4];
  assign slot_hb2     = slot_q[5];
  assign slot_lane    = slot_q[REGIONS-1:6];

  yd_gate_io u_gate_io (
    .clk         (clk),
    .rst         (rst_gate),
    .port_enable (rst_sync_n),
    .slot        (slot_gate),
    .gate_sample (gate_sample),
    .gate_valid  (gate_valid),
    .scan_en     (scan_en),
    .bcast       (bcast),
    .lane_active (lane_active),
    .gate_active (gate_active),
    .gate_frame  (gate_frame)
  );

  yd_cmd u_cmd (
    .clk         (clk),
    .rst         (rst_cmd),
    .port_enable (rst_sync_n),
    .env_enable  (reset_pipe[1]),
    .slot        (slot_cmd),
    .tone_active (tone_active),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .ctx_we      (ctx_we),
    .ctx_tone    (ctx_tone),
    .ctx_mask    (ctx_mask),
    .ctx_value   (ctx_value),
    .env_read    (env_read),
    .env_write   (env_write),
    .env_point   (env_point),
    .env_value   (env_value),
    .gain_i      (gain_i),
    .gain_q      (gain_q),
    .step_enable (step_enable),
    .step_value  (step_value)
  );

  yd_context_rf u_context_rf (
    .clk         (clk),
    .rst         (rst_context),
    .slot        (slot_context),
    .rd_data     (rd_data),
    .wb_phase    (wb_phase),
    .wb_pos      (wb_pos),
    .wb_active   (wb_active),
    .cmd_we      (ctx_we),
    .cmd_tone    (ctx_tone),
    .cmd_mask    (ctx_mask),
    .cmd_value   (ctx_value),
    .tone_active (tone_active),
    .scan_en     (scan_en)
  );

  // lanes and their envelope memories
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    yd_lane u_lane (
      .clk        (clk),
      .rst        (rst_lane[lane]),
      .slot       (slot_lane[lane]),
      .scan_en    (scan_en),
      .ctx        (rd_data[lane]),
      .step_enable(step_enable[lane]),
      .step_value (step_value),
      .wb_phase   (wb_phase[lane]),
      .wb_pos     (wb_pos[lane]),
      .wb_active  (wb_active[lane]),
      .bcast      (bcast[lane]),
      .env_read   (env_read),
      .env_write  (env_write),
      .env_point  (env_point),
      .env_value  (env_value),
      .ram_ce     (ram_ce[lane]),
      .ram_we     (ram_we[lane]),
      .ram_addr   (ram_addr[lane]),
      .ram_wdata  (ram_wdata[lane]),
      .ram_rdata  (ram_rdata[lane]),
      .out_i      (lane_i[lane]),
      .out_q      (lane_q[lane]),
      .out_active (lane_active[lane])
    );

    yd_env_ram u_env_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ram_ce[lane]),
      .we      (ram_we[lane]),
      .addr    (ram_addr[lane]),
      .wdata   (ram_wdata[lane]),
      .rdata   (ram_rdata[lane])
    );
  end

  yd_sum u_sum (
    .clk     (clk),
    .rst     (rst_sum),
    .slot    (slot_sum),
    .lane_i  (lane_i),
    .lane_q  (lane_q),
    .gain_i  (gain_i),
    .gain_q  (gain_q),
    .scan_en (scan_en),
    .x_i     (x_i),
    .x_q     (x_q)
  );

  yd_hb1 u_hb1 (
    .clk     (clk),
    .rst     (rst_hb1),
    .slot    (slot_hb1),
    .x_i     (x_i),
    .x_q     (x_q),
    .scan_en (scan_en),
    .y_i     (y_i),
    .y_q     (y_q)
  );

  yd_hb2 u_hb2 (
    .clk         (clk),
    .rst         (rst_hb2),
    .port_enable (rst_sync_n),
    .slot        (slot_hb2),
    .y_i         (y_i),
    .y_q         (y_q),
    .scan_en     (scan_en),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
