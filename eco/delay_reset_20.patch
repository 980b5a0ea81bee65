diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -239,7 +239,7 @@
 0x000           CONTROL        gain ``G``      [3:1]  1        read/write, taken with the enable, 0 steps nothing
 0x000           CONTROL        load request    [4]    0        write 1 to ask for a load at the next UPDATE, reads 1 until ``eq_upd_req`` falls
 0x001           WINDOW         length          [7:0]  1        read/write, pending, in units of 256 frames, 0 acts as 1
-0x002           DELAY          ``D``           [6:0]  16       read/write, pending, 0 acts as 1, above 64 acts as 64
+0x002           DELAY          ``D``           [6:0]  20       read/write, pending, 0 acts as 1, above 64 acts as 64
 0x003           STATUS         windows done    [7:0]  0        read, steps at the end of every DUMP and wraps at 256
 0x003           STATUS         frozen          [8]    0        read, equal to ``eq_frz_ack``
 0x003           STATUS         saturation      [9]    0        read, sticky, write 1 to clear
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -582,7 +582,7 @@
      - A frame with its header at ``N0+1``, in reset, and a write with its header at ``N0+4``, before an idle word, are dropped. The write has no effect, since WINDOW then reads 1.
      - ``reset``
    * - First ring access after reset
-     - A read with its header at ``N0+5`` is taken and answered with the reset value of CONTROL.
+     - A read with its header at ``N0+5`` is taken and answered with the reset value of DELAY, 20, although DELAY held 16 before the reset. The read of CONTROL that follows returns its reset value.
      - ``reset``
    * - Reply in the last two clk_ring cycles before the node's reset
      - A reply whose data word leaves at ``L0`` or ``L0+1`` carries the value read.
@@ -661,7 +661,7 @@
    * - 0x002
      - DELAY
      - [6:0] delay ``D``; 0 acts as 1, above 64 as 64
-     - 16
+     - 20
      - read/write; a write waits in a pending register
    * - 0x003
      - STATUS
diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -55,6 +55,10 @@
 # Latest time from a read's data word to the core's sample of the register
 READ_SAMPLE_PS = 14200
 
+# Reset value of DELAY (Hickory-LCAL specification, section 8.2), typed here and not taken from the
+# model, so that a window run on it checks the model's reset value as well as the design's
+DELAY_RESET = 20
+
 
 def control_word(enable, gain, load_request=0):
     return enable | (gain << 1) | (load_request << 4)
@@ -73,14 +77,22 @@
 
 
 def start_run(name, seed, enable, gain, delay=16, window=1, noise=6, cycles=20000, sync=SYNC_CYCLE):
-    """Reset, configure the registers over the ring and give the first sync pulse (none if sync is None)."""
+    """Reset, configure the registers over the ring and give the first sync pulse (none if sync is None).
+
+    A delay of None leaves DELAY unwritten, at its reset value, and the decoder lags by that value.
+    """
     scenario = Scenario(name, seed, noise, cycles)
     scenario.add(0, "RST", 0)
     scenario.add(RESET_RELEASE, "RST", 1)
-    scenario.add(0, "DEC", delay)
+    scenario.add(0, "DEC", DELAY_RESET if delay is None else delay)
     scenario.ring_write(CONFIGURE_START, ADDRESS_CONTROL, control_word(enable, gain))
     scenario.ring_write(CONFIGURE_START + model.RING_WRITE_SPACING, ADDRESS_WINDOW, window)
-    scenario.ring_write(CONFIGURE_START + 2 * model.RING_WRITE_SPACING, ADDRESS_DELAY, delay)
+
+    # Write DELAY before the first sync pulse. A run that keeps the default writes 16 with the decoder
+    # at 16, so the DELAY reset value reaches none of its windows and its file is release 1.0's
+    # (workload among them: four windows with adaptation and four loads).
+    if delay is not None:
+        scenario.ring_write(CONFIGURE_START + 2 * model.RING_WRITE_SPACING, ADDRESS_DELAY, delay)
     if sync is not None:
         scenario.add(sync, "SYNC")
     return scenario
@@ -119,32 +131,44 @@
 
 
 def build_delay():
-    scenario = start_run("delay", 0x00DE1A70, enable=1, gain=1, delay=1)
+    # Run the first window on the DELAY reset value, never written, with the decoder 20 clk_half
+    # cycles late. This run steps DELAY and the decoder lag together, so the reset value is its first
+    # step; the window's histograms reach llr_out through the tables of the first load.
+    scenario = start_run("delay", 0x00DE1A70, enable=1, gain=1, delay=None)
+    result = probe(scenario)
+    samples = result.entries(SAMPLE)
+
+    # Go to DELAY 1 mid-window; the decoder follows during the dump
+    scenario.ring_write(samples[0] + 20, ADDRESS_DELAY, 1)
+    result = probe(scenario)
+    dumps = result.entries(DUMP)
+    scenario.add(dumps[0] + 200, "DEC", 1)
     result = probe(scenario)
     samples = result.entries(SAMPLE)
 
     # Change DELAY mid-window; the decoder follows during the dump
-    scenario.ring_write(samples[0] + 20, ADDRESS_DELAY, 2)
-    scenario.ring_read(samples[0] + 20 + model.RING_WRITE_SPACING, ADDRESS_DELAY)
+    scenario.ring_write(samples[1] + 20, ADDRESS_DELAY, 2)
+    scenario.ring_read(samples[1] + 20 + model.RING_WRITE_SPACING, ADDRESS_DELAY)
     result = probe(scenario)
     dumps = result.entries(DUMP)
-    scenario.add(dumps[0] + 200, "DEC", 2)
+    scenario.add(dumps[1] + 200, "DEC", 2)
     result = probe(scenario)
     samples = result.entries(SAMPLE)
 
     # Write DELAY values above 64, which act as 64; reads return the value written
-    scenario.ring_write(samples[1] + 20, ADDRESS_DELAY, 70)
+    scenario.ring_write(samples[2] + 20, ADDRESS_DELAY, 70)
     result = probe(scenario)
     dumps = result.entries(DUMP)
-    scenario.add(dumps[1] + 200, "DEC", 64)
+    scenario.add(dumps[2] + 200, "DEC", 64)
     samples = result.entries(SAMPLE)
-    scenario.ring_write(samples[2] + 20, ADDRESS_DELAY, 65)
-    scenario.ring_read(samples[2] + 20 + model.RING_WRITE_SPACING, ADDRESS_DELAY)
+    scenario.ring_write(samples[3] + 20, ADDRESS_DELAY, 65)
+    scenario.ring_read(samples[3] + 20 + model.RING_WRITE_SPACING, ADDRESS_DELAY)
     result = probe(scenario)
     updates = result.entries(UPDATE)
-    finish(scenario, updates[3] + WINDOW_END_MARGIN)
-    scenario.notes.append("windows at DELAY 1, 2, 64 and 64 (written as 70 and 65); DELAY written "
-                          "mid-window; the two DELAY 64 windows each follow a table load")
+    finish(scenario, updates[4] + WINDOW_END_MARGIN)
+    scenario.notes.append("windows at DELAY 20 (reset value, never written), 1, 2, 64 and 64 (written as "
+                          "70 and 65); DELAY written mid-window; the two DELAY 64 windows each follow a "
+                          "table load")
     return scenario
 
 
@@ -293,16 +317,19 @@
     # A sync pulse captured at R+17, the last edge that ignores it, so WAIT_SYNC holds
     scenario.add(lone_end + SYNC_AFTER_RELEASE - 1, "SYNC")
 
-    # The first header that the node takes after its reset, at N0+5
+    # The first header that the node takes after its reset, at N0+5, reads DELAY. DELAY was written
+    # 16 before the reset, so a reply of 20 shows the reset value. CONTROL follows with its own.
     first = model.cycle_for_header(model.pin_ring_edge(lone_end) + 5)
-    scenario.ring_read(first, ADDRESS_CONTROL)
-    ready = first + model.RING_READ_SPACING
+    scenario.ring_read(first, ADDRESS_DELAY)
+    scenario.ring_read(first + model.RING_READ_SPACING, ADDRESS_CONTROL)
+    ready = first + 2 * model.RING_READ_SPACING
     scenario.ring_write(ready, ADDRESS_CONTROL, control_word(1, 1))
     scenario.ring_read(ready + model.RING_WRITE_SPACING, ADDRESS_STATUS)
-    finish(scenario, lone_end + 2000)
+    finish(scenario, lone_end + 2000 + model.RING_READ_SPACING)
     scenario.notes.append("reset while eq_upd_req is high, with acknowledge and freeze in reset; ring frames "
                           "across the node's reset entry and release; first sync taken at R+18 under a freeze; "
-                          "reset alone mid-window with a sync at R+17 (ignored) and the first ring header at N0+5")
+                          "reset alone mid-window with a sync at R+17 (ignored) and the first ring header at N0+5, "
+                          "a read of DELAY that returns its reset value")
     return scenario
 
 
diff -ruN a/model/lcal_model.py b/model/lcal_model.py
--- a/model/lcal_model.py
+++ b/model/lcal_model.py
@@ -440,12 +440,12 @@
         self.sync_latched = False
         self.frz_latched = False
         self.window_active = 1
-        self.delay_active = 16
+        self.delay_active = 20
         self.enable = 0
         self.gain = 1
         self.load_request = 0
         self.window_written = 1
-        self.delay_written = 16
+        self.delay_written = 20
         self.window_pending = False
         self.delay_pending = False
         self.windows_done = 0
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -216,6 +216,19 @@
         self.assertEqual(block.result.update_counts[0], 256 * 2 * model.LANES)
 
 
+class RegisterTest(unittest.TestCase):
+
+    def test_delay_reset(self):
+        print("registers: DELAY reads 20 out of reset, and a window with DELAY unwritten pairs frames after 20 clk_half cycles")
+        scenario = scenario_with_sync(300, 300 + 4 * 400)
+        block = run_with_registers(scenario, enable=0, gain=1)
+        self.assertEqual(block.read_register(model.ADDRESS_DELAY), 20)
+        self.assertEqual(block.result.windows[0]["delay"], 20)
+        self.assertGreater(len(block.result.valid_frames), 0)
+        for write_edge, pair_edge, delay in block.result.valid_frames:
+            self.assertEqual((delay, pair_edge - write_edge), (20, 2 * 20))
+
+
 class StepTest(unittest.TestCase):
 
     def test_sign_below_code_64(self):
diff -ruN a/rtl/lcal_ctrl.v b/rtl/lcal_ctrl.v
--- a/rtl/lcal_ctrl.v
+++ b/rtl/lcal_ctrl.v
@@ -378,10 +378,10 @@
     always @(posedge clk_qtr) begin
         if (rst_qtr) begin
             window_pending <= 8'd1;
-            delay_pending <= 7'd16;
+            delay_pending <= 7'd20;
             write_pending <= 1'b0;
             window_last <= 8'd0;
-            delay_value <= 7'd16;
+            delay_value <= 7'd20;
         end else begin
             if (write_now && to_window) begin
                 window_pending <= command_data[7:0];
diff -ruN a/tests/cases/delay.txt b/tests/cases/delay.txt
--- a/tests/cases/delay.txt
+++ b/tests/cases/delay.txt
@@ -1,11 +1,11 @@
 # Generated by model/gen_vectors.py from the reference model; do not edit.
-# Run delay: windows at DELAY 1, 2, 64 and 64 (written as 70 and 65); DELAY written mid-window; the two DELAY 64 windows each follow a table load
+# Run delay: windows at DELAY 20 (reset value, never written), 1, 2, 64 and 64 (written as 70 and 65); DELAY written mid-window; the two DELAY 64 windows each follow a table load
 SEED 14555760
 NOISE 6
-CYCLES 6121
+CYCLES 7325
 CHECK_FROM 56
 0 RST 0
-0 DEC 1
+0 DEC 20
 0 TABLE 0 f8e0f800f820f8400820080008e008c0086008400820080008e008c008a00880
 0 TABLE 1 f8e0f800f820f8400820080008e008c0086008400820080008e008c008a00880
 0 TABLE 2 f8e0f800f820f8400820080008e008c0086008400820080008e008c008a00880
@@ -23,11 +23,9 @@
 56 OUT LLR 1
 140 RW 0 000 0003
 290 RW 0 001 0001
-440 RW 0 002 0001
 760 SYNC
-1041 RW 0 002 0002
-1191 RR 0 002 2 0002
-1865 DEC 2
+1041 RW 0 002 0001
+1865 DEC 1
 2209 EXPECT REQ 1
 2215 ACK 1
 2222 TABLE 0 f8dff8fff821f8410821080108df08bf086108410821080108df08bf089f0880
@@ -41,8 +39,9 @@
 2223 LOAD
 2225 EXPECT REQ 0
 2231 ACK 0
-2245 RW 0 002 0046
-3069 DEC 64
+2245 RW 0 002 0002
+2395 RR 0 002 2 0002
+3069 DEC 2
 3413 EXPECT REQ 1
 3419 ACK 1
 3426 TABLE 0 f8def8fef822f8420822080208de08be086208420822080208de08be089e0880
@@ -56,8 +55,8 @@
 3427 LOAD
 3429 EXPECT REQ 0
 3435 ACK 0
-3449 RW 0 002 0041
-3599 RR 0 002 2 0041
+3449 RW 0 002 0046
+4273 DEC 64
 4617 EXPECT REQ 1
 4623 ACK 1
 4630 TABLE 0 f8ddf8fdf723f8430823080308dd08bd086308430823080308dd08bd089d0880
@@ -71,6 +70,8 @@
 4631 LOAD
 4633 EXPECT REQ 0
 4639 ACK 0
+4653 RW 0 002 0041
+4803 RR 0 002 2 0041
 5821 EXPECT REQ 1
 5827 ACK 1
 5834 TABLE 0 f8dcf7fef724f8440824080408dc08bc086408440824080409dc08bc089c0880
@@ -84,4 +85,17 @@
 5835 LOAD
 5837 EXPECT REQ 0
 5843 ACK 0
-6121 END
+7025 EXPECT REQ 1
+7031 ACK 1
+7038 TABLE 0 f8dbf7fdf725f8450825090308db08bb086508450825080509db08bb089b0880
+7038 TABLE 1 f8dbf8fbf725f8450825090308db08bb086508450825080508db08bb089b0880
+7038 TABLE 2 f8dbf8fbf825f8450825080508db08bb086508450825080508db08bb089b0880
+7038 TABLE 3 f8dbf8fbf825f8450825080508db08bb086508450825080508db08bb089b0880
+7038 TABLE 4 f8dbf8fbf825f8450825080508db08bb086508450825080508db08bb089b0880
+7038 TABLE 5 f8dbf8fbf825f8450825080508db08bb086508450825090308db08bb089b0880
+7038 TABLE 6 f8dbf8fbf825f8450825080508db08bb086508450825080509db08bb089b0880
+7038 TABLE 7 f8dbf8fbf825f8450825090308db08bb086508450825080509db08bb089b0880
+7039 LOAD
+7041 EXPECT REQ 0
+7047 ACK 0
+7325 END
diff -ruN a/tests/cases/reset.txt b/tests/cases/reset.txt
--- a/tests/cases/reset.txt
+++ b/tests/cases/reset.txt
@@ -1,8 +1,8 @@
 # Generated by model/gen_vectors.py from the reference model; do not edit.
-# Run reset: reset while eq_upd_req is high, with acknowledge and freeze in reset; ring frames across the node's reset entry and release; first sync taken at R+18 under a freeze; reset alone mid-window with a sync at R+17 (ignored) and the first ring header at N0+5
+# Run reset: reset while eq_upd_req is high, with acknowledge and freeze in reset; ring frames across the node's reset entry and release; first sync taken at R+18 under a freeze; reset alone mid-window with a sync at R+17 (ignored) and the first ring header at N0+5, a read of DELAY that returns its reset value
 SEED 777940992
 NOISE 6
-CYCLES 7765
+CYCLES 8377
 CHECK_FROM 56
 IDLE_FLIPS 1
 0 RST 0
@@ -101,7 +101,8 @@
 5769 OUT LLR F
 5773 OUT LLR 1
 5782 SYNC
-5820 RR 0 000 2 0002
-6432 RW 0 000 0003
-6582 RR 0 003 2 0000
-7765 END
+5820 RR 0 002 2 0014
+6432 RR 0 000 2 0002
+7044 RW 0 000 0003
+7194 RR 0 003 2 0000
+8377 END
