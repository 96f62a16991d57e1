module yd_cmd
  import yd_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             port_enable,
  input  logic             env_enable,
  input  logic [1:0]       slot,
  input  logic [TONES-1:0] tone_active,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             cmd_valid,
  output logic             cmd_ready,
  output logic             ctx_we,
  output logic [3:0]       ctx_tone,
  output context_mask_t    ctx_mask,
  output context_t         ctx_value,
  output logic             env_read,
  output logic             env_write,
  output logic [8:0]       env_point,
  output logic [31:0]      env_value,
  output logic [15:0]      gain_i,
  output logic [15:0]      gain_q,
  output logic [LANES-1:0] step_enable,
  output logic [27:0]      step_value
);

  localparam logic [3:0] OP_NONE        = 4'h0;
  localparam logic [3:0] OP_TONE_FREQ   = 4'h1;
  localparam logic [3:0] OP_TONE_AMP    = 4'h2;
  localparam logic [3:0] OP_TONE_STARK  = 4'h3;
  localparam logic [3:0] OP_PULSE_START = 4'h4;
  localparam logic [3:0] OP_PULSE_STOP  = 4'h5;
  localparam logic [3:0] OP_ENV_POINT   = 4'h6;
  localparam logic [3:0] OP_GAIN        = 4'h7;
  localparam logic [3:0] OP_PHASE_STEP  = 4'h8;

  localparam logic [15:0] GAIN_ONE = 16'h4000;

  // bits 55 to 52 are never used
  typedef struct packed {
    logic [3:0]  opcode;
    logic [3:0]  tone;
    logic [51:0] fields;
  } word_t;

  word_t       word_in;
  word_t [1:0] entry;
  logic  [1:0] count;
  logic  [1:0] count_next;
  logic        write_sel;
  logic        read_sel;
  logic        ready_q;
  logic        push;
  logic        pop;
  logic        buffered;

  word_t       issue;
  logic [3:0]  next_opcode;
  logic [3:0]  opcode;
  logic        phase_load;
  logic        tone_command;
  logic        env_command;
  logic        gain_command;
  logic        step_command;
  logic        write_slot;
  logic        step_slot;
  logic        retire;
  logic        env_read_q;

  // command link
  // The port gate falls with rst_n at any time against the clock, so it gates the port
  // alone. A load enable taken through it could reach some buffer flops before an edge
  // and others after it.
  assign cmd_ready = ready_q & port_enable;
  assign push      = cmd_valid & ready_q;
  assign buffered  = count != 2'd0;
  assign pop       = retire & buffered;

  assign word_in.opcode = cmd_data[63:60];
  assign word_in.tone   = cmd_data[59:56];
  assign word_in.fields = cmd_data[51:0];

  assign count_next = count + 2'(push) - 2'(pop);

  // two-entry buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      entry     <= '0;
      count     <= '0;
      write_sel <= 1'b0;
      read_sel  <= 1'b0;
      ready_q   <= 1'b0;
    end else begin
      if (push) begin
        entry[write_sel] <= word_in;
        write_sel        <= ~write_sel;
      end
      if (pop)
        read_sel <= ~read_sel;
      count   <= count_next;
      ready_q <= ~count_next[1];
    end
  end

  // A 0x8 word with a nonzero reserved field is unknown, and enters the issue register as
  // opcode 0, so that the step decode reads the opcode alone.
  assign next_opcode = entry[read_sel].opcode == OP_PHASE_STEP && entry[read_sel].fields[51:28] != '0 ? OP_NONE : entry[read_sel].opcode;

  // An empty issue register holds opcode 0. Like any unknown opcode it
  // retires in its first cycle, so the oldest buffered word moves up at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue      <= '0;
      env_read_q <= 1'b0;
    end else begin
      if (retire) begin
        issue.opcode <= buffered ? next_opcode : OP_NONE;
        issue.tone   <= entry[read_sel].tone;
        issue.fields <= entry[read_sel].fields;
      end
      env_read_q <= env_read;
    end
  end

  // decode
  assign opcode     = issue.opcode;
  assign phase_load = issue.fields[23];

  always_comb begin
    ctx_mask     = '0;
    tone_command = 1'b0;
    env_command  = 1'b0;
    gain_command = 1'b0;
    step_command = 1'b0;
    case (opcode)
      OP_TONE_FREQ: begin
        tone_command  = 1'b1;
        ctx_mask.freq = 1'b1;
      end
      OP_TONE_AMP: begin
        tone_command = 1'b1;
        ctx_mask.amp = 1'b1;
      end
      OP_TONE_STARK: begin
        tone_command       = 1'b1;
        ctx_mask.stark_c1  = 1'b1;
        ctx_mask.stark_c2  = 1'b1;
        ctx_mask.gate_chan = 1'b1;
      end
      OP_PULSE_START: begin
        tone_command     = 1'b1;
        ctx_mask.env_pos = 1'b1;
        ctx_mask.env_end = 1'b1;
        ctx_mask.active  = 1'b1;
        ctx_mask.phase   = phase_load;
      end
      OP_PULSE_STOP: begin
        tone_command    = 1'b1;
        ctx_mask.active = 1'b1;
      end
      OP_ENV_POINT:
        env_command = 1'b1;
      OP_GAIN:
        gain_command = 1'b1;
      OP_PHASE_STEP:
        step_command = 1'b1;
      default: ;
    endcase
  end

  // Tone t sits at L3 of its lane in the cycle before its slot t/4 comes round.
  assign write_slot = slot + 2'd1 == issue.tone[3:2];

  // Tone t sits at L1 of its lane in the cycle after its slot.
  assign step_slot = slot == issue.tone[3:2] + 2'd1;

  // The second cycle of a point write is the registered read request. env_enable is low
  // from the second edge after rst_n falls, so a word taken once cmd_ready is low at the
  // port never reaches the SRAMs, which keep their contents through reset. Only a word
  // taken at the first edge can still write whole, if that edge is lost to metastability.
  assign env_read  = env_command & ~env_read_q & ~|tone_active & env_enable;
  assign env_write = env_read_q;

  assign retire = tone_command ? write_slot : env_command ? env_read_q : step_command ? step_slot : 1'b1;

  // context write
  assign ctx_we   = tone_command & write_slot;
  assign ctx_tone = issue.tone;

  assign ctx_value.phase     = issue.fields[51:24];
  assign ctx_value.env_pos   = issue.fields[8:0];
  assign ctx_value.active    = opcode == OP_PULSE_START;
  assign ctx_value.freq      = issue.fields[27:0];
  assign ctx_value.env_end   = issue.fields[20:12];
  assign ctx_value.amp       = issue.fields[11:0];
  assign ctx_value.stark_c1  = issue.fields[10:0];
  assign ctx_value.stark_c2  = issue.fields[26:16];
  assign ctx_value.gate_chan = issue.fields[34:32];

  // phase step
  for (genvar lane = 0; lane < LANES; lane++) begin : g_step
    assign step_enable[lane] = step_command && step_slot && issue.tone[1:0] == 2'(lane);
  end

  assign step_value = issue.fields[27:0];

  // envelope point
  assign env_point = issue.fields[40:32];
  assign env_value = issue.fields[31:0];

  // gain registers
  always_ff @(posedge clk) begin
    if (rst) begin
      gain_i <= GAIN_ONE;
      gain_q <= GAIN_ONE;
    end else if (gain_command) begin
      gain_i <= issue.fields[15:0];
      gain_q <= issue.fields[31:16];
    end
  end

endmodule
