diff --git a/design.json b/design.json
index cb3232f..07a3a82 100644
--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "rxbf_slice",
   "files": [
-    "rtl/clock_gate.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/reset_sync.sv",
-    "rtl/echo_ram.sv",
-    "rtl/hpf_pole_loop.sv",
-    "rtl/hpf_channel.sv",
-    "rtl/record_writer.sv",
-    "rtl/echo_lane.sv",
-    "rtl/delay_select.sv",
-    "rtl/column_sum.sv",
-    "rtl/pass_control.sv",
-    "rtl/config_table.sv",
-    "rtl/config_regs.sv",
-    "rtl/ahb_slave.sv",
-    "rtl/rxbf_slice.sv"
+    "build/sat/src/rtl/clock_gate.sv",
+    "build/sat/src/rtl/sync_2ff.sv",
+    "build/sat/src/rtl/reset_sync.sv",
+    "build/sat/src/rtl/echo_ram.sv",
+    "build/sat/src/rtl/hpf_pole_loop.sv",
+    "build/sat/src/rtl/hpf_channel.sv",
+    "build/sat/src/rtl/record_writer.sv",
+    "build/sat/src/rtl/echo_lane.sv",
+    "build/sat/src/rtl/delay_select.sv",
+    "build/sat/src/rtl/column_sum.sv",
+    "build/sat/src/rtl/pass_control.sv",
+    "build/sat/src/rtl/config_table.sv",
+    "build/sat/src/rtl/config_regs.sv",
+    "build/sat/src/rtl/ahb_slave.sv",
+    "build/sat/src/rtl/rxbf_slice.sv"
   ],
   "inc": [],
   "clocks": [
@@ -45,11 +45,11 @@
   "bench": {
     "top": "rxbf_slice_tb",
     "files": [
-      "tb/rxbf_slice_tb.sv"
+      "build/sat/src/tb/rxbf_slice_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/sat/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -63,19 +63,20 @@
       "+test=reset_fabric",
       "+test=reset_both +seed=1",
       "+test=reset_both +seed=2",
-      "+test=reset_both +seed=3"
+      "+test=reset_both +seed=3",
+      "+test=saturation"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/rxbf_model.py",
+  "model": "build/sat/src/model/rxbf_model.py",
   "macros": [
     "RM_IHPSG13_2P_1024x32_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
   "flow": {
-    "config": "flow/config.mk",
+    "config": "build/sat/src/flow/config.mk",
     "sdc": [
-      "constraints/rxbf_slice_func.sdc"
+      "build/sat/src/constraints/rxbf_slice_func.sdc"
     ]
   },
   "goal": {
diff --git a/model/gen_cases.py b/model/gen_cases.py
index c4246b2..092f1a6 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -428,10 +428,10 @@ def expect_stat(name, condition, description):
 
 
 def final_status(case, value, clear=True):
-    case.read(case.final, model.STATUS, 0x37F, value)
+    case.read(case.final, model.STATUS, 0xF7F, value)
     if clear:
-        case.write(case.final, model.STATUS, model.STATUS_STICKY)
-        case.read(case.final, model.STATUS, 0x37F, value & 0x301)
+        case.write(case.final, model.STATUS, model.STATUS_STICKY | model.STATUS_SAT)
+        case.read(case.final, model.STATUS, 0xF7F, value & 0x301)
 
 
 def flag(*bits):
@@ -499,6 +499,7 @@ def workload():
         expect_stat("taps_window_unweighted", lambda v: v > 0, "apertures leave unweighted taps outside the window"),
         expect_stat("taps_window_weighted", lambda v: v == 0, "no weighted tap outside a 12-sample window"),
         expect_stat("taps_weighted", lambda v: v > 20000, "most pixels are inside the aperture"),
+        expect_stat("samples_clamped", lambda v: v == 0, "no filtered sample clamped"),
     ]
     return case
 
@@ -549,7 +550,7 @@ def filter_case(channel):
     for cycle, increments in enumerate(rows):
         case.row(cycle, increments, psum=[0] * 8)
 
-    final_status(case, flag(model.DONE, model.RECORD0, model.RECORD1))
+    final_status(case, flag(model.DONE, model.RECORD0, model.RECORD1, model.SAT0 + channel))
     case.checks.append(expect_stat("taps_weighted", lambda v: v == 256 * 8, "every tap weighted"))
     return case
 
@@ -592,7 +593,7 @@ def coefswap():
             increments[distance] = 2
         case.row(cycle, increments, psum=[0] * 8)
 
-    final_status(case, flag(model.DONE, model.RECORD0, model.RECORD1))
+    final_status(case, flag(model.DONE, model.RECORD0, model.RECORD1, model.SAT1))
     return case
 
 
@@ -660,7 +661,7 @@ def empty():
     second, _ = bounded_rows(case, 1, 600, choices=(1, 2))
     play_groups(case, [first, second])
 
-    final_status(case, flag(model.DONE, model.EMPTY1, model.RECORD0, model.RECORD1))
+    final_status(case, flag(model.DONE, model.EMPTY1, model.RECORD0, model.RECORD1, model.SAT0))
     return case
 
 
@@ -715,7 +716,7 @@ def window():
     for cycle in range(48):
         case.row(cycle, [rng.randint(0, 3)] * model.DISTANCES)
 
-    final_status(case, flag(model.DONE, model.WINDOW, model.RECORD0, model.RECORD1))
+    final_status(case, flag(model.DONE, model.WINDOW, model.RECORD0, model.RECORD1, model.SAT1))
     case.checks += [
         expect_stat("taps_window_weighted", lambda v: v > 0, "weighted taps outside the window"),
         expect_stat("taps_window_unweighted", lambda v: v > 0, "unweighted taps outside the window"),
@@ -766,7 +767,7 @@ def gap():
     for extra in (12, 13, 40):
         case.psum(cycle + extra)
 
-    final_status(case, flag(model.DONE, model.GAP, model.RECORD0, model.RECORD1))
+    final_status(case, flag(model.DONE, model.GAP, model.RECORD0, model.RECORD1, model.SAT1))
     case.checks += [
         expect_stat("rows_in_gap", lambda v: v == 4, "four rows inside gaps"),
         expect_stat("psum_rows", lambda v: v == 127, "every row's partial sum and three without a row"),
diff --git a/model/rxbf_model.py b/model/rxbf_model.py
index 4f47cd2..65b1c70 100644
--- a/model/rxbf_model.py
+++ b/model/rxbf_model.py
@@ -25,6 +25,7 @@ GROUP0_READY    = 64
 DONE_LATENCY    = 16
 COMPLETE_WINDOW = 8
 COEF_GUARD      = 16
+SAT_GUARD       = 8
 
 # Latest cycle after a pass ends at which the writer may still see a record
 # start as inside the pass (filter and writer pipeline on top of DONE_LATENCY)
@@ -52,8 +53,11 @@ EMPTY0   = 5
 EMPTY1   = 6
 RECORD0  = 8
 RECORD1  = 9
+SAT0     = 10
+SAT1     = 11
 
 STATUS_STICKY = 0x7E
+STATUS_SAT    = 0xC00
 
 
 class Unspecified(Exception):
@@ -83,6 +87,7 @@ class HighPassFilter:
     def __init__(self):
         self.pending = (0, 0)
         self.active  = (0, 0)
+        self.clamped = False
         self.clear()
 
     def clear(self):
@@ -98,7 +103,9 @@ class HighPassFilter:
 
         zeros = sample - 2 * self.x1 + self.x2
         state = saturate(((zeros << 14) - a1 * self.w1 - a2 * self.w2 + (1 << 11)) >> 12, 16)
-        output = saturate((state + 2) >> 2, 12)
+        scaled = (state + 2) >> 2
+        output = saturate(scaled, 12)
+        self.clamped = output != scaled
 
         self.x2 = self.x1
         self.x1 = sample
@@ -189,6 +196,7 @@ class Slice:
 
         self.coef_write_cycle   = [None, None]
         self.record_start_cycle = [None, None]
+        self.clamp_cycle        = [None, None]
         self.clear_cycle        = None
         self.last_sample_cycle  = None
 
@@ -199,7 +207,7 @@ class Slice:
             "rows_accepted", "rows_in_gap", "rows_idle", "taps_weighted",
             "taps_outside_record", "taps_negative", "taps_window_weighted",
             "taps_window_unweighted", "taps_window_sensitive", "records_started",
-            "records_completed", "psum_rows", "psum_rows_with_products"), 0)
+            "records_completed", "psum_rows", "psum_rows_with_products", "samples_clamped"), 0)
 
     def hold_reset(self, asserted):
         # Compute reset held for a stretch of cycles; transfers get ERROR
@@ -220,7 +228,7 @@ class Slice:
         self.status |= 1 << bit
 
     def status_word(self):
-        word = self.status & STATUS_STICKY
+        word = self.status & (STATUS_STICKY | STATUS_SAT)
         if self.pass_active:
             word |= 1 << ACTIVE
         for channel, bit in ((0, RECORD0), (1, RECORD1)):
@@ -248,7 +256,8 @@ class Slice:
         if address == CTRL:
             self._control(data)
         elif address == STATUS:
-            self.status &= ~(data & STATUS_STICKY)
+            self._sat_settled(data)
+            self.status &= ~(data & (STATUS_STICKY | STATUS_SAT))
         elif address in (COEF0, COEF1):
             channel = (address - COEF0) >> 2
             started = self.record_start_cycle[channel]
@@ -279,6 +288,7 @@ class Slice:
         if address == CTRL:
             return True, 0
         if address == STATUS:
+            self._sat_settled(STATUS_SAT)
             return True, self.status_word()
         if address in (COEF0, COEF1):
             a1, a2 = self.filters[(address - COEF0) >> 2].pending
@@ -295,6 +305,14 @@ class Slice:
             return True, self.weight[(address - WEIGHT) >> 2]
         return True, self.start_delay[(address - START) >> 2]
 
+    # A clamped sample sets its flag as it leaves the filter, 4 cycles after
+    # the port, so a STATUS access just behind it may see it either way
+    def _sat_settled(self, bits):
+        for channel in (0, 1):
+            clamped = self.clamp_cycle[channel]
+            if bits >> (SAT0 + channel) & 1 and clamped is not None and self.cycle - clamped <= SAT_GUARD:
+                raise Unspecified("STATUS access within 8 cycles of a clamped sample")
+
     def _control(self, data):
         if data & 4 and self.pass_active:
             self.pass_active = False
@@ -455,7 +473,12 @@ class Slice:
             self.record_start_cycle[channel] = self.cycle
             self.stats["records_started"] += 1
 
-        output = self.filters[channel].take(signed(data, 12), start)
+        channel_filter = self.filters[channel]
+        output = channel_filter.take(signed(data, 12), start)
+        if channel_filter.clamped:
+            self.stats["samples_clamped"] += 1
+            self.clamp_cycle[channel] = self.cycle
+            self._event(SAT0 + channel)
         before = banks.complete[:]
         banks.store(output, self.cycle)
         if banks.complete != before:
diff --git a/model/test_model.py b/model/test_model.py
index e450d1c..b581aaa 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -147,6 +147,81 @@ def test_coefficients_switch_at_record_start():
     assert channel_filter.active == (100, 200)
 
 
+def test_saturation_flags():
+    slice_model = model.Slice()
+    sat0 = 1 << model.SAT0
+    sat1 = 1 << model.SAT1
+
+    # The identity pair reaches both rails without a clamp
+    assert slice_model.write(model.COEF0, (-8192 & 0x3FFF) | 4096 << 16)
+    slice_model.idle(20)
+    feed(slice_model, 0, [2047, -2048, 2047, 0, 0])
+    slice_model.idle(10)
+    assert slice_model.status_word() == 0
+
+    # Zero pair: an impulse clamps once, at the rail opposite its sign
+    channel_filter = model.HighPassFilter()
+    outputs = []
+    flags = []
+    for value in (2047, 0, 0, -2048, 0, 0):
+        outputs.append(channel_filter.take(value, False))
+        flags.append(channel_filter.clamped)
+    assert outputs == [2047, -2048, 2047, -2048, 2047, -2048]
+    assert flags == [False, True, False, False, True, False]
+
+    # a1 = -2 drives w into sat16, which clamps y as well
+    channel_filter = model.HighPassFilter()
+    channel_filter.pending = (-8192, 0)
+    for index in range(8):
+        channel_filter.take(-300, index == 0)
+    assert channel_filter.w1 == -32768 and channel_filter.clamped
+
+    # Channel 1 alone; held, not cleared by CLEAR
+    feed(slice_model, 1, [2047, 0, 0], first_start=False)
+    slice_model.idle(10)
+    assert slice_model.status_word() == sat1
+    assert slice_model.write(model.CTRL, 2)
+    slice_model.idle(10)
+    assert slice_model.status_word() == sat1
+
+    # W1C of each bit alone; other bits and other registers leave them
+    assert slice_model.write(model.COEF0, 0)
+    slice_model.idle(20)
+    feed(slice_model, 0, [-2048, 0, 0])
+    slice_model.idle(10)
+    assert slice_model.status_word() == sat0 | sat1
+    assert slice_model.write(model.STATUS, 0xFFFFF3FF)
+    assert slice_model.write(model.COEF1, 0xC00)
+    assert slice_model.status_word() == sat0 | sat1
+    assert slice_model.write(model.STATUS, sat1)
+    assert slice_model.status_word() == sat0
+    assert slice_model.write(model.STATUS, sat0)
+    assert slice_model.status_word() == 0
+
+    # A clamp right after the W1C sets the flag again
+    feed(slice_model, 0, [2047, 0, 0], first_start=False)
+    slice_model.idle(10)
+    assert slice_model.write(model.STATUS, sat0)
+    feed(slice_model, 0, [2047, 0], first_start=False)
+    slice_model.idle(10)
+    assert slice_model.status_word() == sat0
+
+    # A STATUS access just behind a clamp is unspecified
+    feed(slice_model, 0, [0, 2047, 0], first_start=False)
+    try:
+        slice_model.write(model.STATUS, sat0)
+    except model.Unspecified:
+        pass
+    else:
+        raise AssertionError("W1C 1 cycle after a clamp was accepted")
+
+    # Compute reset clears both
+    slice_model.idle(10)
+    slice_model.hold_reset(True)
+    slice_model.hold_reset(False)
+    assert slice_model.read(model.STATUS) == (True, 0)
+
+
 # --------------------------------------------------------------------------
 # Record banks (ping-pong rules)
 # --------------------------------------------------------------------------
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index c5d1270..615f257 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -33,6 +33,7 @@ module config_regs (
     output logic        ctrl_stop,
     input  logic        pass_active,
     input  logic [6:0]  status_event,
+    input  logic [1:0]  sat_event,
     input  logic [1:0]  record_ready
 );
 
@@ -80,6 +81,8 @@ module config_regs (
     logic        response_clk;
     logic [6:1]  status_flags;
     logic [6:1]  status_clear;
+    logic [1:0]  sat_flags;
+    logic [1:0]  sat_clear;
     logic [7:0]  weight_access;
     logic [9:0]  start_access;
     logic [31:0] register_data;
@@ -152,6 +155,7 @@ module config_regs (
     // ----------------------------------------------------------------------
 
     assign status_clear = write_status ? req_wdata[6:1] : 6'd0;
+    assign sat_clear    = write_status ? req_wdata[11:10] : 2'd0;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -159,11 +163,13 @@ module config_regs (
             ctrl_clear   <= 1'b0;
             ctrl_stop    <= 1'b0;
             status_flags <= '0;
+            sat_flags    <= '0;
         end else begin
             ctrl_start   <= write_ctrl & req_wdata[0];
             ctrl_clear   <= write_ctrl & req_wdata[1];
             ctrl_stop    <= write_ctrl & req_wdata[2];
             status_flags <= (status_flags & ~status_clear) | status_event[6:1];
+            sat_flags    <= (sat_flags & ~sat_clear) | sat_event;
         end
     end
 
@@ -317,7 +323,7 @@ module config_regs (
     always_comb begin
         case (register_index)
             CTRL:    register_data = '0;
-            STATUS:  register_data = {22'd0, record_ready, 1'b0, status_flags, pass_active};
+            STATUS:  register_data = {20'd0, sat_flags, record_ready, 1'b0, status_flags, pass_active};
             COEF0:   register_data = {2'd0, coef0_a2, 2'd0, coef0_a1};
             COEF1:   register_data = {2'd0, coef1_a2, 2'd0, coef1_a1};
             ELEM:    register_data = {9'd0, elem1, 9'd0, elem0};
diff --git a/rtl/hpf_channel.sv b/rtl/hpf_channel.sv
index 39508b0..88d4c60 100644
--- a/rtl/hpf_channel.sv
+++ b/rtl/hpf_channel.sv
@@ -14,7 +14,8 @@ module hpf_channel (
     input  logic [11:0] adc_data,
     output logic        out_valid,
     output logic        out_start,
-    output logic [11:0] out_data
+    output logic [11:0] out_data,
+    output logic        out_clamp
 );
 
     // Port cycle to out_valid
@@ -227,11 +228,13 @@ module hpf_channel (
     // ======================================================================
 
     logic [14:0] scaled;
+    logic        clamped;
     logic [11:0] limited;
 
     // floor((w + 2) / 4) is w / 4 rounded down, plus bit 1 of w
     assign scaled  = {result[15], result[15:2]} + {14'b0, result[1]};
-    assign limited = (scaled[14:11] == {4{scaled[14]}}) ? scaled[11:0] : {scaled[14], {11{~scaled[14]}}};
+    assign clamped = scaled[14:11] != {4{scaled[14]}};
+    assign limited = clamped ? {scaled[14], {11{~scaled[14]}}} : scaled[11:0];
 
     always_ff @(posedge output_clock or negedge rst_n) begin
         if (!rst_n) begin
@@ -244,4 +247,7 @@ module hpf_channel (
     assign out_valid = valid_stage[LATENCY-1];
     assign out_start = start_stage[LATENCY-1];
 
+    // Set in the cycle that loads a clamped sample into the output register
+    assign out_clamp = valid_stage[LATENCY-2] & clamped;
+
 endmodule
diff --git a/rtl/rxbf_slice.sv b/rtl/rxbf_slice.sv
index 8939a15..1c0b8e7 100644
--- a/rtl/rxbf_slice.sv
+++ b/rtl/rxbf_slice.sv
@@ -95,6 +95,7 @@ module rxbf_slice #(
     logic        ctrl_stop;
     logic        pass_active;
     logic [6:0]  status_event;
+    logic [1:0]  filtered_clamp;
     logic [1:0]  newest_bank;
     logic [1:0]  newest_complete;
 
@@ -153,6 +154,7 @@ module rxbf_slice #(
         .ctrl_stop     (ctrl_stop),
         .pass_active   (pass_active),
         .status_event  (status_event),
+        .sat_event     (filtered_clamp),
         .record_ready  (newest_complete)
     );
 
@@ -181,7 +183,8 @@ module rxbf_slice #(
         .adc_data  (adc0_data),
         .out_valid (filtered_valid[0]),
         .out_start (filtered_start[0]),
-        .out_data  (filtered_data[0])
+        .out_data  (filtered_data[0]),
+        .out_clamp (filtered_clamp[0])
     );
 
     hpf_channel u_hpf1 (
@@ -196,7 +199,8 @@ module rxbf_slice #(
         .adc_data  (adc1_data),
         .out_valid (filtered_valid[1]),
         .out_start (filtered_start[1]),
-        .out_data  (filtered_data[1])
+        .out_data  (filtered_data[1]),
+        .out_clamp (filtered_clamp[1])
     );
 
     for (genvar channel = 0; channel < 2; channel++) begin : g_writer
diff --git a/tb/rxbf_slice_tb.sv b/tb/rxbf_slice_tb.sv
index efe329f..1934015 100644
--- a/tb/rxbf_slice_tb.sv
+++ b/tb/rxbf_slice_tb.sv
@@ -32,9 +32,12 @@ module rxbf_slice_tb;
     localparam logic [31:0] STATUS_EMPTY1   = 32'h040;
     localparam logic [31:0] STATUS_RECORD0  = 32'h100;
     localparam logic [31:0] STATUS_RECORD1  = 32'h200;
+    localparam logic [31:0] STATUS_SAT0     = 32'h400;
+    localparam logic [31:0] STATUS_SAT1     = 32'h800;
     localparam logic [31:0] STATUS_FLAGS    = 32'h07E;
     localparam logic [31:0] STATUS_EMPTY    = STATUS_EMPTY0 | STATUS_EMPTY1;
     localparam logic [31:0] STATUS_RECORDS  = STATUS_RECORD0 | STATUS_RECORD1;
+    localparam logic [31:0] STATUS_SAT      = STATUS_SAT0 | STATUS_SAT1;
 
     // ======================================================================
     // Bench constants
@@ -1185,6 +1188,17 @@ module rxbf_slice_tb;
         done_ns = (id > 0) ? op_done_ns[id] : now_ns();
     endtask
 
+    // The cases lie beside the bench's own folder, so that a patched copy
+    // of the sources plays its own cases
+    function automatic string cases_folder();
+        string source;
+        source = `__FILE__;
+        for (int i = source.len() - 3; i >= 0; i--)
+            if (source.substr(i, i + 2) == "tb/")
+                return {source.substr(0, i - 1), "tests/cases/"};
+        return "tests/cases/";
+    endfunction
+
     // plays tests/cases/NAME; returns the image cycle count
     task automatic play_case(string name, output longint image_cycles);
         string   folder;
@@ -1200,7 +1214,7 @@ module rxbf_slice_tb;
         int      expected_rows;
 
         image_cycles = -1;
-        folder = {"tests/cases/", name, "/"};
+        folder = {cases_folder(), name, "/"};
         all_ok = 1'b1;
         read_ops({folder, "setup.txt"}, 1'b1, setup_ops, ok);
         all_ok &= ok;
@@ -1222,7 +1236,7 @@ module rxbf_slice_tb;
             fail($sformatf("case %s: run.txt holds no rows", name));
         expected_rows = expect_queue.size();
         $display("case %s: %0d setup, %0d capture, %0d run cycles, %0d rows expected",
-                 name, setup_ops.size(), capture.size(), run.size(), expected_rows);
+                 folder, setup_ops.size(), capture.size(), run.size(), expected_rows);
 
         psum_mode       = PSUM_FILE;
         psum_rows       = 0;
@@ -1522,27 +1536,28 @@ module rxbf_slice_tb;
         status_check(STATUS_DONE | STATUS_EMPTY, 32'hFFFF_FFFF, "restarted pass complete");
         reg_write(ADDR_STATUS, STATUS_FLAGS);
 
-        // complete records, read-only RECORD bits
+        // complete records, read-only RECORD bits. The samples are random and
+        // may clamp, so SAT is left out of the checks until it is written.
         capture_record(1'b1, 1'b0, 1024);
-        status_check(STATUS_RECORD0, 32'hFFFF_FFFF, "record on channel 0");
+        status_check(STATUS_RECORD0, ~STATUS_SAT, "record on channel 0");
         capture_record(1'b0, 1'b1, 1030);
-        status_check(STATUS_RECORDS, 32'hFFFF_FFFF, "records on both channels");
+        status_check(STATUS_RECORDS, ~STATUS_SAT, "records on both channels");
         reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
         status_check(STATUS_RECORDS, 32'hFFFF_FFFF, "RECORD bits written");
 
         // the newest complete record is kept while the next one is captured
         capture_record(1'b1, 1'b1, 500);
-        status_check(STATUS_RECORDS, 32'hFFFF_FFFF, "records kept during a capture");
+        status_check(STATUS_RECORDS, ~STATUS_SAT, "records kept during a capture");
         capture_record(1'b1, 1'b0, 700);
-        status_check(STATUS_RECORDS, 32'hFFFF_FFFF, "records kept after a cut record");
+        status_check(STATUS_RECORDS, ~STATUS_SAT, "records kept after a cut record");
 
         // complete records: no EMPTY flag; zero weights keep the sums unchanged
         start_pass_and_wait();
-        status_check(STATUS_ACTIVE | STATUS_RECORDS, 32'hFFFF_FFFF, "pass on complete records");
+        status_check(STATUS_ACTIVE | STATUS_RECORDS, ~STATUS_SAT, "pass on complete records");
         stream_rows(32, ones);
         clk_cycles(40);
         pass_active = 1'b0;
-        status_check(STATUS_DONE | STATUS_RECORDS, 32'hFFFF_FFFF, "pass on complete records done");
+        status_check(STATUS_DONE | STATUS_RECORDS, ~STATUS_SAT, "pass on complete records done");
         reg_write(ADDR_STATUS, STATUS_FLAGS);
     endtask
 
@@ -1577,7 +1592,9 @@ module rxbf_slice_tb;
         status_check(32'h0, 32'hFFFF_FFFF, "after a long compute reset");
         check_all_registers();
 
-        // reset during capture: the record is lost and the banks stay empty
+        // reset during capture: the record is lost and the banks stay empty.
+        // The random samples after the release may clamp, so SAT is not
+        // checked from here on.
         randomize_registers();
         @(posedge clk);
         for (int i = 0; i < 1500; i++) begin
@@ -1593,10 +1610,10 @@ module rxbf_slice_tb;
         assert_resets(RESET_COMPUTE);
         stim_drain();
         wait_settled();
-        status_check(32'h0, 32'hFFFF_FFFF, "reset during capture");
+        status_check(32'h0, ~STATUS_SAT, "reset during capture");
         check_all_registers();
         capture_record(1'b1, 1'b0, 1024);
-        status_check(STATUS_RECORD0, 32'hFFFF_FFFF, "record after a reset during capture");
+        status_check(STATUS_RECORD0, ~STATUS_SAT, "record after a reset during capture");
 
         // reset during a pass that adds products: the pass ends and later
         // rows pass through unchanged
@@ -1612,7 +1629,7 @@ module rxbf_slice_tb;
             void'(push_write(ADDR_START + 12'(4 * d), 32'd100));
         end
         ahb_wait_all();
-        status_check(STATUS_RECORDS, 32'hFFFF_FFFF, "records before the pass");
+        status_check(STATUS_RECORDS, ~STATUS_SAT, "records before the pass");
         start_pass_and_wait();
         psum_mode         = PSUM_CHANGED;
         psum_changed_rows = 0;
@@ -1695,7 +1712,7 @@ module rxbf_slice_tb;
         stim_drain();
         clk_cycles(12);
         wait_settled();
-        status_check(swap ? STATUS_RECORD0 : STATUS_RECORD1, 32'hFFFF_FFFF,
+        status_check(swap ? STATUS_RECORD0 : STATUS_RECORD1, ~STATUS_SAT,
                      "record starts in the two cycles after rst_n release");
     endtask
 
@@ -1870,6 +1887,225 @@ module rxbf_slice_tb;
         status_check(32'h0, ~STATUS_RECORDS, "after the reset sweep");
     endtask
 
+    // ======================================================================
+    // Test: saturation flags
+    // ======================================================================
+
+    // a1 = -2 with a2 = 1 passes x through; a1 = -2 alone doubles w until
+    // sat16 holds it
+    localparam logic [31:0] COEF_ZERO     = 32'h0000_0000;
+    localparam logic [31:0] COEF_IDENTITY = 32'h1000_2000;
+    localparam logic [31:0] COEF_DOUBLING = 32'h0000_2000;
+
+    localparam int SWEEP_OFFSETS = 32;
+
+    function automatic logic [31:0] sat_flag(int channel);
+        return (channel == 0) ? STATUS_SAT0 : STATUS_SAT1;
+    endfunction
+
+    function automatic stim_t stim_samples(logic [11:0] sample0, bit valid0, logic [11:0] sample1, bit valid1,
+                                           bit start);
+        stim_t stim;
+        stim = stim_background();
+        stim.adc0_valid = valid0;
+        stim.adc0_start = valid0 && start;
+        stim.adc0_data  = sample0;
+        stim.adc1_valid = valid1;
+        stim.adc1_start = valid1 && start;
+        stim.adc1_data  = sample1;
+        return stim;
+    endfunction
+
+    // consecutive valid samples on the channels in `channels`, the first one
+    // a record start when `start` is set
+    task automatic sample_burst(bit [1:0] channels, logic [11:0] samples [$], bit start);
+        @(posedge clk);
+        foreach (samples[i])
+            stim_queue.push_back(stim_samples(samples[i], channels[0], samples[i], channels[1], start && i == 0));
+        stim_drain();
+        clk_cycles(12);
+    endtask
+
+    // The pair reaches the filter with the next record start, which must
+    // come at least 16 cycles after the write.
+    task automatic load_pair(bit [1:0] channels, logic [31:0] pair);
+        if (channels[0])
+            reg_write(ADDR_COEF0, pair);
+        if (channels[1])
+            reg_write(ADDR_COEF1, pair);
+        clk_cycles(20);
+    endtask
+
+    // CLEAR keeps 8 cycles away from samples on both sides
+    task automatic filter_clear(logic [31:0] extra_bits);
+        clk_cycles(10);
+        reg_write(ADDR_CTRL, CTRL_CLEAR | extra_bits);
+        clk_cycles(10);
+    endtask
+
+    task automatic test_saturation();
+        logic [11:0] samples [$];
+        logic [31:0] both;
+        logic [31:0] value;
+        bit          cleared [2][SWEEP_OFFSETS];
+        int          change [2];
+        int          id;
+        int          count;
+
+        background_psum = 1'b1;
+        psum_mode       = PSUM_THROUGH;
+        both            = STATUS_SAT0 | STATUS_SAT1;
+        status_check(32'h0, 32'hFFFF_FFFF, "reset value");
+
+        // both rails reached without a clamp
+        load_pair(2'b11, COEF_IDENTITY);
+        samples = '{12'h7FF, 12'h800, 12'h7FF, 12'h800, 12'h000, 12'h7FF, 12'h000};
+        sample_burst(2'b11, samples, 1'b1);
+        status_check(32'h0, 32'hFFFF_FFFF, "samples at both rails, none clamped");
+
+        // each channel at each rail, through sat16; held, kept by CLEAR and
+        // by writes that are not a STATUS write of 1 to the flag
+        load_pair(2'b11, COEF_DOUBLING);
+        for (int channel = 0; channel < 2; channel++) begin
+            for (int rail = 0; rail < 2; rail++) begin
+                filter_clear(32'h0);
+                samples.delete();
+                repeat (12)
+                    samples.push_back(rail == 0 ? 12'sd300 : -12'sd300);
+                sample_burst(channel == 0 ? 2'b01 : 2'b10, samples, 1'b1);
+                status_check(sat_flag(channel), 32'hFFFF_FFFF,
+                             $sformatf("channel %0d clamped at the %s rail", channel, rail == 0 ? "positive" : "negative"));
+                clk_cycles(100);
+                status_check(sat_flag(channel), 32'hFFFF_FFFF, "flag held");
+                filter_clear(both);
+                status_check(sat_flag(channel), 32'hFFFF_FFFF, "flag kept by CTRL.CLEAR");
+                reg_write(ADDR_STATUS, ~both);
+                reg_write(ADDR_STATUS, sat_flag(1 - channel));
+                reg_write(ADDR_ELEM, both);
+                status_check(sat_flag(channel), 32'hFFFF_FFFF, "flag kept by other writes");
+                reg_write(ADDR_STATUS, sat_flag(channel));
+                status_check(32'h0, 32'hFFFF_FFFF, "flag cleared by a write of 1");
+            end
+        end
+
+        // both flags at once, cleared one at a time
+        filter_clear(32'h0);
+        samples = '{12'sd700, 12'sd700, 12'sd700, 12'sd700, 12'sd700, 12'sd700};
+        sample_burst(2'b11, samples, 1'b1);
+        status_check(both, 32'hFFFF_FFFF, "both channels clamped");
+        reg_write(ADDR_STATUS, STATUS_SAT1);
+        status_check(STATUS_SAT0, 32'hFFFF_FFFF, "SAT1 cleared alone");
+        reg_write(ADDR_STATUS, STATUS_SAT0 | STATUS_FLAGS);
+        status_check(32'h0, 32'hFFFF_FFFF, "SAT0 cleared with the other flags");
+
+        // The zero pair gives y = sat12(x[n] - 2 x[n-1] + x[n-2]), so a lone
+        // full-scale sample clamps exactly one output sample, the next one.
+        load_pair(2'b11, COEF_ZERO);
+        filter_clear(32'h0);
+        samples = '{12'h7FF, 12'h000, 12'h000};
+        sample_burst(2'b11, samples, 1'b1);
+        status_check(both, 32'hFFFF_FFFF, "lone impulse clamped");
+
+        // A clamp at each offset from a W1C of the set flags. The compute
+        // cycle of the write is not seen at the ports, so the outcome must
+        // change once over the sweep, from cleared to set, and a clamp in
+        // the cycle of the write is one of the offsets.
+        for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+            @(posedge hclk);
+            for (int i = 0; i < offset; i++)
+                stim_queue.push_back(stim_background());
+            stim_queue.push_back(stim_samples(12'h7FF, 1'b1, 12'h7FF, 1'b1, 1'b0));
+            stim_queue.push_back(stim_samples(12'h000, 1'b1, 12'h000, 1'b1, 1'b0));
+            stim_queue.push_back(stim_samples(12'h000, 1'b1, 12'h000, 1'b1, 1'b0));
+            repeat (4)
+                @(posedge hclk);
+            reg_write(ADDR_STATUS, both);
+            stim_drain();
+            clk_cycles(12);
+            reg_read(ADDR_STATUS, value);
+            if ((value & ~both) != 32'h0)
+                fail($sformatf("STATUS %08h during the W1C sweep", value));
+            for (int channel = 0; channel < 2; channel++)
+                cleared[channel][offset] = (value & sat_flag(channel)) == 32'h0;
+            if ((value & both) != both) begin
+                sample_burst(2'b11, samples, 1'b0);
+                status_check(both, 32'hFFFF_FFFF, "flags set again for the next offset");
+            end
+        end
+        for (int channel = 0; channel < 2; channel++) begin
+            change[channel] = -1;
+            for (int offset = 1; offset < SWEEP_OFFSETS; offset++)
+                if (cleared[channel][offset - 1] && !cleared[channel][offset]) begin
+                    if (change[channel] >= 0)
+                        fail($sformatf("SAT%0d: W1C outcome changes twice over the sweep", channel));
+                    change[channel] = offset;
+                end
+            if (!cleared[channel][0] || cleared[channel][SWEEP_OFFSETS - 1] || change[channel] < 0)
+                fail($sformatf("SAT%0d: the clamp did not move from before to after the W1C over the sweep", channel));
+            else
+                $display("SAT%0d: a clamp at offset %0d or later survives the W1C", channel, change[channel]);
+        end
+
+        // clamps in every cycle around the write
+        reg_write(ADDR_STATUS, both);
+        status_check(32'h0, 32'hFFFF_FFFF, "flags cleared before the clamp train");
+        @(posedge clk);
+        for (int i = 0; i < 60; i++)
+            stim_queue.push_back(stim_samples(i % 2 ? 12'h800 : 12'h7FF, 1'b1, i % 2 ? 12'h7FF : 12'h800, 1'b1, 1'b0));
+        clk_cycles(20);
+        reg_write(ADDR_STATUS, both);
+        stim_drain();
+        clk_cycles(12);
+        status_check(both, 32'hFFFF_FFFF, "clamps in every cycle of a W1C");
+
+        // fabric reset alone leaves the flags; read in its first cycle after
+        count = hreset_count;
+        assert_resets(RESET_FABRIC);
+        while (hreset_count == count || hresetn)
+            @(negedge hclk);
+        id = push_read(ADDR_STATUS, both, 32'hFFFF_FFFF);
+        ahb_wait(id);
+        if (op_accept_ns[id] != hreset_release_ns + HCLK_PERIOD_NS / 2.0)
+            fail($sformatf("STATUS read after hresetn release taken at %0.1f ns, released at %0.1f ns",
+                           op_accept_ns[id], hreset_release_ns));
+
+        // compute reset clears both; STATUS read back to back from the
+        // reset on, the first OKAY in the first cycle the slave takes
+        auto_mode = 1'b1;
+        assert_resets(RESET_COMPUTE);
+        count = 0;
+        while (count < 4) begin
+            id = push_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
+            ahb_wait(id);
+            if (!op_error[id])
+                count++;
+        end
+        auto_mode = 1'b0;
+        wait_settled();
+        status_check(32'h0, 32'hFFFF_FFFF, "flags after the compute reset");
+
+        // samples in the cycles after rst_n release: one channel from t + 1
+        // (first sample ignored), the other from t + 2
+        for (int swap = 0; swap < 2; swap++) begin
+            assert_resets(RESET_COMPUTE);
+            rst_release_pending = 1'b0;
+            clk_cycles(9);
+            for (int i = 0; i < 4; i++) begin
+                stim_t stim;
+                stim = stim_samples(i == 1 ? 12'h7FF : 12'h800, i == 1 || i == 2,
+                                    i == 2 ? 12'h7FF : 12'h800, i == 2 || i == 3, 1'b0);
+                if (swap == 1)
+                    stim = stim_samples(stim.adc1_data, stim.adc1_valid, stim.adc0_data, stim.adc0_valid, 1'b0);
+                stim.release_reset = (i == 0);
+                stim_queue.push_back(stim);
+            end
+            stim_drain();
+            wait_settled();
+            status_check(swap == 0 ? STATUS_SAT1 : STATUS_SAT0, 32'hFFFF_FFFF,
+                         "clamp from samples in the cycles after rst_n release");
+        end
+    endtask
+
     // ======================================================================
     // Clocks, watchdog and test selection
     // ======================================================================
@@ -1935,6 +2171,7 @@ module rxbf_slice_tb;
             "reset_compute": test_reset_compute();
             "reset_fabric":  test_reset_fabric();
             "reset_both":    test_reset_both();
+            "saturation":    test_saturation();
             default:         fail($sformatf("unknown test '%s'", test_name));
         endcase
 
diff --git a/tests/cases/coefswap/final.txt b/tests/cases/coefswap/final.txt
index d5653df..faac3c5 100644
--- a/tests/cases/coefswap/final.txt
+++ b/tests/cases/coefswap/final.txt
@@ -1,3 +1,3 @@
-R 004 00000302 0000037f
-W 004 0000007e
-R 004 00000300 0000037f
+R 004 00000b02 00000f7f
+W 004 00000c7e
+R 004 00000300 00000f7f
diff --git a/tests/cases/empty/final.txt b/tests/cases/empty/final.txt
index 0788834..c0f29e9 100644
--- a/tests/cases/empty/final.txt
+++ b/tests/cases/empty/final.txt
@@ -1,3 +1,3 @@
-R 004 00000342 0000037f
-W 004 0000007e
-R 004 00000300 0000037f
+R 004 00000742 00000f7f
+W 004 00000c7e
+R 004 00000300 00000f7f
diff --git a/tests/cases/filter0/final.txt b/tests/cases/filter0/final.txt
index d5653df..551ed54 100644
--- a/tests/cases/filter0/final.txt
+++ b/tests/cases/filter0/final.txt
@@ -1,3 +1,3 @@
-R 004 00000302 0000037f
-W 004 0000007e
-R 004 00000300 0000037f
+R 004 00000702 00000f7f
+W 004 00000c7e
+R 004 00000300 00000f7f
diff --git a/tests/cases/filter1/final.txt b/tests/cases/filter1/final.txt
index d5653df..faac3c5 100644
--- a/tests/cases/filter1/final.txt
+++ b/tests/cases/filter1/final.txt
@@ -1,3 +1,3 @@
-R 004 00000302 0000037f
-W 004 0000007e
-R 004 00000300 0000037f
+R 004 00000b02 00000f7f
+W 004 00000c7e
+R 004 00000300 00000f7f
diff --git a/tests/cases/gap/final.txt b/tests/cases/gap/final.txt
index 566c637..a5825c9 100644
--- a/tests/cases/gap/final.txt
+++ b/tests/cases/gap/final.txt
@@ -1,3 +1,3 @@
-R 004 00000312 0000037f
-W 004 0000007e
-R 004 00000300 0000037f
+R 004 00000b12 00000f7f
+W 004 00000c7e
+R 004 00000300 00000f7f
diff --git a/tests/cases/negsteer/final.txt b/tests/cases/negsteer/final.txt
index d5653df..d4df1a1 100644
--- a/tests/cases/negsteer/final.txt
+++ b/tests/cases/negsteer/final.txt
@@ -1,3 +1,3 @@
-R 004 00000302 0000037f
-W 004 0000007e
-R 004 00000300 0000037f
+R 004 00000302 00000f7f
+W 004 00000c7e
+R 004 00000300 00000f7f
diff --git a/tests/cases/passwrite/final.txt b/tests/cases/passwrite/final.txt
index 6b93d65..06cdbf4 100644
--- a/tests/cases/passwrite/final.txt
+++ b/tests/cases/passwrite/final.txt
@@ -5,6 +5,6 @@ R 01c 00010ffb ffffffff
 R 114 000000d7 ffffffff
 R 214 0000005d ffffffff
 R 008 0cd0238b ffffffff
-R 004 00000102 0000037f
-W 004 0000007e
-R 004 00000100 0000037f
+R 004 00000102 00000f7f
+W 004 00000c7e
+R 004 00000100 00000f7f
diff --git a/tests/cases/rate3/final.txt b/tests/cases/rate3/final.txt
index d5653df..d4df1a1 100644
--- a/tests/cases/rate3/final.txt
+++ b/tests/cases/rate3/final.txt
@@ -1,3 +1,3 @@
-R 004 00000302 0000037f
-W 004 0000007e
-R 004 00000300 0000037f
+R 004 00000302 00000f7f
+W 004 00000c7e
+R 004 00000300 00000f7f
diff --git a/tests/cases/readahead/final.txt b/tests/cases/readahead/final.txt
index d5653df..d4df1a1 100644
--- a/tests/cases/readahead/final.txt
+++ b/tests/cases/readahead/final.txt
@@ -1,3 +1,3 @@
-R 004 00000302 0000037f
-W 004 0000007e
-R 004 00000300 0000037f
+R 004 00000302 00000f7f
+W 004 00000c7e
+R 004 00000300 00000f7f
diff --git a/tests/cases/straddle/final.txt b/tests/cases/straddle/final.txt
index d5653df..d4df1a1 100644
--- a/tests/cases/straddle/final.txt
+++ b/tests/cases/straddle/final.txt
@@ -1,3 +1,3 @@
-R 004 00000302 0000037f
-W 004 0000007e
-R 004 00000300 0000037f
+R 004 00000302 00000f7f
+W 004 00000c7e
+R 004 00000300 00000f7f
diff --git a/tests/cases/window/final.txt b/tests/cases/window/final.txt
index 61e7ecf..f142455 100644
--- a/tests/cases/window/final.txt
+++ b/tests/cases/window/final.txt
@@ -1,3 +1,3 @@
-R 004 00000306 0000037f
-W 004 0000007e
-R 004 00000300 0000037f
+R 004 00000b06 00000f7f
+W 004 00000c7e
+R 004 00000300 00000f7f
diff --git a/tests/cases/workload/final.txt b/tests/cases/workload/final.txt
index d5653df..d4df1a1 100644
--- a/tests/cases/workload/final.txt
+++ b/tests/cases/workload/final.txt
@@ -1,3 +1,3 @@
-R 004 00000302 0000037f
-W 004 0000007e
-R 004 00000300 0000037f
+R 004 00000302 00000f7f
+W 004 00000c7e
+R 004 00000300 00000f7f
