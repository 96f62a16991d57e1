--- a/model/yd_model.py
+++ b/model/yd_model.py
@@ -21,6 +21,7 @@
 PULSE_STOP = 0x5
 ENV_POINT = 0x6
 GAIN = 0x7
+PHASE_STEP = 0x8
 TONE_COMMANDS = (TONE_FREQ, TONE_AMP, TONE_STARK, PULSE_START, PULSE_STOP)
 
 Context = namedtuple(
@@ -277,6 +278,7 @@
         command_tone = None
         gains = None
         env_start = False
+        stepped_lane = None
         if word is not None:
             opcode = word >> 60
             if opcode in TONE_COMMANDS:
@@ -287,6 +289,12 @@
             elif opcode == GAIN:
                 gains = (signed(word, 16), signed(word >> 16, 16))
                 retire = True
+            elif opcode == PHASE_STEP and not word >> 28 & 0xFFFFFF:
+                # the step joins the pre-add of the sample at L1, so it waits for the slot after the tone's own
+                tone = word >> 56 & 0xF
+                if (slot - 1) % SLOTS == tone // 4:
+                    stepped_lane = tone % 4
+                    retire = True
             elif opcode == ENV_POINT:
                 if self.env_pending:
                     retire = True
@@ -298,6 +306,11 @@
             else:
                 retire = True
 
+        # phase step
+        if stepped_lane is not None:
+            ctx, v, q, point = stage2[stepped_lane]
+            stage2[stepped_lane] = (ctx._replace(phase=(ctx.phase + (word & PHASE_MASK)) & PHASE_MASK), v, q, point)
+
         # context write-back, merged with a tone command
         for lane in range(LANES):
             tone = lane + 4 * back_slot
