diff -ru a/rtl/yaqui_dds.sv b/rtl/yaqui_dds.sv
--- a/rtl/yaqui_dds.sv
+++ b/rtl/yaqui_dds.sv
@@ -58,6 +58,8 @@
   logic [31:0]                 env_value;
   logic [15:0]                 gain_i;
   logic [15:0]                 gain_q;
+  logic [LANES-1:0]            step_enable;
+  logic [27:0]                 step_value;
 
   logic [LANES-1:0]            ram_ce;
   logic [LANES-1:0]            ram_we;
@@ -136,7 +138,9 @@
     .env_point   (env_point),
     .env_value   (env_value),
     .gain_i      (gain_i),
-    .gain_q      (gain_q)
+    .gain_q      (gain_q),
+    .step_enable (step_enable),
+    .step_value  (step_value)
   );
 
   yd_context_rf u_context_rf (
@@ -163,6 +167,8 @@
       .slot       (slot),
       .scan_en    (scan_en),
       .ctx        (rd_data[lane]),
+      .step_enable(step_enable[lane]),
+      .step_value (step_value),
       .wb_phase   (wb_phase[lane]),
       .wb_pos     (wb_pos[lane]),
       .wb_active  (wb_active[lane]),
diff -ru a/rtl/yd_cmd.sv b/rtl/yd_cmd.sv
--- a/rtl/yd_cmd.sv
+++ b/rtl/yd_cmd.sv
@@ -20,7 +20,9 @@
   output logic [8:0]       env_point,
   output logic [31:0]      env_value,
   output logic [15:0]      gain_i,
-  output logic [15:0]      gain_q
+  output logic [15:0]      gain_q,
+  output logic [LANES-1:0] step_enable,
+  output logic [27:0]      step_value
 );
 
   localparam logic [3:0] OP_NONE        = 4'h0;
@@ -31,6 +33,7 @@
   localparam logic [3:0] OP_PULSE_STOP  = 4'h5;
   localparam logic [3:0] OP_ENV_POINT   = 4'h6;
   localparam logic [3:0] OP_GAIN        = 4'h7;
+  localparam logic [3:0] OP_PHASE_STEP  = 4'h8;
 
   localparam logic [15:0] GAIN_ONE = 16'h4000;
 
@@ -53,12 +56,15 @@
   logic        buffered;
 
   word_t       issue;
+  logic [3:0]  next_opcode;
   logic [3:0]  opcode;
   logic        phase_load;
   logic        tone_command;
   logic        env_command;
   logic        gain_command;
+  logic        step_command;
   logic        write_slot;
+  logic        step_slot;
   logic        retire;
   logic        env_read_q;
 
@@ -94,6 +100,10 @@
     end
   end
 
+  // A 0x8 word with a nonzero reserved field is unknown, and enters the issue register as
+  // opcode 0, so that the step decode reads the opcode alone.
+  assign next_opcode = entry[read_sel].opcode == OP_PHASE_STEP && entry[read_sel].fields[51:28] != '0 ? OP_NONE : entry[read_sel].opcode;
+
   // An empty issue register holds opcode 0. Like any unknown opcode it
   // retires in its first cycle, so the oldest buffered word moves up at once.
   always_ff @(posedge clk) begin
@@ -102,7 +112,7 @@
       env_read_q <= 1'b0;
     end else begin
       if (retire) begin
-        issue.opcode <= buffered ? entry[read_sel].opcode : OP_NONE;
+        issue.opcode <= buffered ? next_opcode : OP_NONE;
         issue.tone   <= entry[read_sel].tone;
         issue.fields <= entry[read_sel].fields;
       end
@@ -119,6 +129,7 @@
     tone_command = 1'b0;
     env_command  = 1'b0;
     gain_command = 1'b0;
+    step_command = 1'b0;
     case (opcode)
       OP_TONE_FREQ: begin
         tone_command  = 1'b1;
@@ -149,6 +160,8 @@
         env_command = 1'b1;
       OP_GAIN:
         gain_command = 1'b1;
+      OP_PHASE_STEP:
+        step_command = 1'b1;
       default: ;
     endcase
   end
@@ -156,11 +169,14 @@
   // Tone t sits at L3 of its lane in the cycle before its slot t/4 comes round.
   assign write_slot = slot + 2'd1 == issue.tone[3:2];
 
+  // Tone t sits at L1 of its lane in the cycle after its slot.
+  assign step_slot = slot == issue.tone[3:2] + 2'd1;
+
   // The second cycle of a point write is the registered read request.
   assign env_read  = env_command & ~env_read_q & ~|tone_active;
   assign env_write = env_read_q;
 
-  assign retire = tone_command ? write_slot : env_command ? env_read_q : 1'b1;
+  assign retire = tone_command ? write_slot : env_command ? env_read_q : step_command ? step_slot : 1'b1;
 
   // context write
   assign ctx_we   = tone_command & write_slot;
@@ -176,6 +192,13 @@
   assign ctx_value.stark_c2  = issue.fields[26:16];
   assign ctx_value.gate_chan = issue.fields[34:32];
 
+  // phase step
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_step
+    assign step_enable[lane] = step_command && step_slot && issue.tone[1:0] == 2'(lane);
+  end
+
+  assign step_value = issue.fields[27:0];
+
   // envelope point
   assign env_point = issue.fields[40:32];
   assign env_value = issue.fields[31:0];
diff -ru a/rtl/yd_lane.sv b/rtl/yd_lane.sv
--- a/rtl/yd_lane.sv
+++ b/rtl/yd_lane.sv
@@ -6,6 +6,8 @@
   input  logic [1:0]  slot,
   input  logic        scan_en,
   input  context_t    ctx,
+  input  logic        step_enable,
+  input  logic [27:0] step_value,
   output logic [27:0] wb_phase,
   output logic [8:0]  wb_pos,
   output logic        wb_active,
@@ -97,7 +99,7 @@
       l1_q <= '0;
       l1_read <= 1'b0;
     end else begin
-      l1_base <= l0.phase + l0.freq;
+      l1_base <= l0.phase + l0.freq + (step_enable ? step_value : 28'd0);
       l1_pos <= l0.env_pos;
       l1_end <= l0.env_end;
       l1_active <= l0.active;
