module yd_gate_io
  import yd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_enable,
  input  logic [1:0]             slot,
  input  logic [95:0]            gate_sample,
  input  logic                   gate_valid,
  input  logic                   scan_en,
  output logic [LANES-1:0][95:0] bcast,
  input  logic [LANES-1:0]       lane_active,
  output logic [TONES-1:0]       gate_active,
  output logic                   gate_frame
);

  logic [95:0]      sample_q;
  logic             valid_q;
  logic [TONES-1:0] busy;
  logic [TONES-1:0] active_q;
  logic             frame_q;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_q <= '0;
      valid_q  <= 1'b0;
    end else begin
      sample_q <= gate_sample;
      valid_q  <= gate_valid;
    end
  end

  // Every lane gets its own copy of the sample. The flow must keep the
  // copies apart, because a merged register would drive all four lanes.
  // Each copy is clocked only when a new sample comes.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
    logic copy_clk;
    logic [95:0] copy;

    yd_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (valid_q || rst),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (rst)
        copy <= '0;
      else
        copy <= sample_q;
    end

    assign bcast[lane] = copy;
  end

  // The lane output of tone k+4s for frame m comes in cycle 4m+s+9. The
  // history delays it so that the counter has taken frame n-6 when the flag
  // register loads in cycle 4n-1, and the counter then spans the 12 frames
  // of the filter tails.
  for (genvar tone = 0; tone < TONES; tone++) begin : g_tone
    localparam int SLOT = tone / LANES;
    localparam int LANE = tone % LANES;
    localparam int DEPTH = (SLOT < 2) ? 3 : 2;
    localparam logic [1:0] SEEN_SLOT = 2'((SLOT + 1) % SLOTS);

    logic [DEPTH-1:0] history;
    logic [3:0]       remaining;

    always_ff @(posedge clk) begin
      if (rst) begin
        history   <= '0;
        remaining <= '0;
      end else if (slot == SEEN_SLOT) begin
        history <= {history[DEPTH-2:0], lane_active[LANE]};
        if (history[DEPTH-1])
          remaining <= 4'd12;
        else if (remaining != 4'd0)
          remaining <= remaining - 4'd1;
      end
    end

    assign busy[tone] = remaining != 4'd0;
  end

  // flag and frame registers
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= '0;
      frame_q  <= 1'b0;
    end else begin
      frame_q <= slot == 2'd2;
      if (slot == 2'd3)
        active_q <= busy;
    end
  end

  assign gate_active = active_q & {TONES{port_enable}};
  assign gate_frame  = frame_q & port_enable;

endmodule
