diff --git a/model/jet_nwl/control.py b/model/jet_nwl/control.py
index 71c6cd0..766e0e0 100644
--- a/model/jet_nwl/control.py
+++ b/model/jet_nwl/control.py
@@ -4,6 +4,7 @@ from jet_nwl.fixedpoint import saturate_unsigned
 
 
 ID_VALUE = 0x4E574C31
+REVISION = 1
 CONTROL_RESET = 0x7
 PEAK_THRESHOLD_RESET = 0x001000
 LOOP_GAINS_RESET = 0x00010C06
@@ -47,9 +48,10 @@ class RegisterFile:
         """Address, writable mask and a reader for every register."""
         regs = [
             (0x000, 0, lambda: ID_VALUE),
-            (0x004, 0, lambda: (self.carriers << 4) | self.num_lanes),
+            (0x004, 0, lambda: (REVISION << 8) | (self.carriers << 4) | self.num_lanes),
             (0x008, 0x7, lambda: self.control),
-            (0x00C, 0, lambda: (self._status("bist_active") << 1)
+            (0x00C, 0, lambda: (self._status("report_waiting") << 2)
+             | (self._status("bist_active") << 1)
              | self._status("core_in_reset")),
             (0x010, 0xFFFFFF, lambda: self.peak_threshold),
             (0x014, 0x000F0F0F, lambda: self.loop_gains),
diff --git a/model/jet_nwl/engine.py b/model/jet_nwl/engine.py
index 5f5a43c..3adaa6b 100644
--- a/model/jet_nwl/engine.py
+++ b/model/jet_nwl/engine.py
@@ -1,3 +1,5 @@
+from collections import deque
+
 from .control import RegisterFile
 from .correlator import Correlator
 from .filter_bank import FilterBank
@@ -70,6 +72,8 @@ class Engine:
         self.sss.reset()
         self.hops = 0
         self.visits = []
+        # report words written and not yet taken; a modem model pops them
+        self.waiting = deque()
 
     def reset_registers(self):
         self.registers.reset()
@@ -86,6 +90,7 @@ class Engine:
         words = []
         for out in self.mixer.hop(bins, self.view, self.loop):
             words += self.mixed(out)
+        self.waiting.extend(words)
         return bins, words
 
     def mixed(self, out):
@@ -118,6 +123,7 @@ class Engine:
             "carrier_cell": list(self.sss.cell),
             "carrier_timing": list(self.loop.timing),
             "peak_drops": self.sss.peak_drops,
+            "report_waiting": int(bool(self.waiting)),
         }
 
     def read(self, address):
diff --git a/rtl/jet_nwl.sv b/rtl/jet_nwl.sv
index 34b0b04..bf41ac7 100644
--- a/rtl/jet_nwl.sv
+++ b/rtl/jet_nwl.sv
@@ -502,6 +502,7 @@ module jet_nwl #(
     .peak_drops        (peak_drops),
     .core_in_reset     (~core_rst_n_sync),
     .bist_active       (bist_active),
+    .report_waiting    (rpt_valid),
     .carrier_locked    (carrier_locked),
     .carrier_epoch     (carrier_epoch),
     .carrier_freq      (carrier_freq),
diff --git a/rtl/nwl_axi_regs.sv b/rtl/nwl_axi_regs.sv
index 3bd01d0..47e7578 100644
--- a/rtl/nwl_axi_regs.sv
+++ b/rtl/nwl_axi_regs.sv
@@ -41,6 +41,7 @@ module nwl_axi_regs #(
   input  logic [15:0]      peak_drops,
   input  logic             core_in_reset,
   input  logic             bist_active,
+  input  logic             report_waiting,
   input  logic [7:0]       carrier_locked,
   input  logic [7:0][3:0]  carrier_epoch,
   input  logic [7:0][15:0] carrier_freq,
@@ -51,6 +52,7 @@ module nwl_axi_regs #(
   localparam int NUM_CARRIERS = (NUM_LANES == 3) ? 6 : 8;
 
   localparam logic [31:0] ID_VALUE             = 32'h4E57_4C31;
+  localparam logic [3:0]  REVISION             = 4'd1;
   localparam logic [2:0]  CONTROL_RESET        = 3'h7;
   localparam logic [23:0] PEAK_THRESHOLD_RESET = 24'h00_1000;
   localparam logic [11:0] LOOP_GAINS_RESET     = 12'h1_C6;
@@ -319,9 +321,9 @@ module nwl_axi_regs #(
     if (read_word[9:6] == 4'h0) begin
       case (read_word[5:0])
         6'h00: read_value = ID_VALUE;
-        6'h01: read_value = {24'd0, 4'(NUM_CARRIERS), 4'(NUM_LANES)};
+        6'h01: read_value = {20'd0, REVISION, 4'(NUM_CARRIERS), 4'(NUM_LANES)};
         6'h02: read_value = {29'd0, control};
-        6'h03: read_value = {30'd0, bist_active, core_in_reset};
+        6'h03: read_value = {29'd0, report_waiting, bist_active, core_in_reset};
         6'h04: read_value = {8'd0, peak_threshold};
         6'h05: read_value = {12'd0, loop_gains};
         6'h06: read_value = {8'd0, dsn};
diff --git a/tb/jet_nwl_harness.sv b/tb/jet_nwl_harness.sv
index 819184e..0a01703 100644
--- a/tb/jet_nwl_harness.sv
+++ b/tb/jet_nwl_harness.sv
@@ -79,6 +79,43 @@ module jet_nwl_harness (
   localparam int SAMPLES_NOMINAL = 1;
   localparam int SAMPLES_CLOSEST = 2;
 
+  localparam int READY_HELD = 2;
+
+  localparam logic [11:0] PARAMS = 12'h004;
+  localparam logic [11:0] STATUS = 12'h00C;
+  localparam logic [11:0] PEAK_THRESHOLD = 12'h010;
+  localparam logic [11:0] REPORT_DROPS = 12'h020;
+  localparam logic [23:0] PEAK_THRESHOLD_RESET = 24'h001000;
+
+  // the bench checks revision 1, whichever revision of the model wrote the case
+  localparam logic [3:0] REVISION = 4'd1;
+
+  // STATUS [2] episodes: the modem is held off before a reset, an aresetn or
+  // a long capture-enable drop so that a word waits, and STATUS is read while
+  // it waits and again once the port has drained
+  localparam int STEP_HOLD = 0;
+  localparam int STEP_RELEASE = 1;
+  localparam int STEP_READ = 2;
+  localparam int STEP_WATCH_WORD = 3;
+
+  // status reads share the register queue with the case's accesses
+  localparam int READ_WAITING = -1;
+  localparam int READ_WAITING_RELEASE = -2;
+  localparam int READ_EMPTY = -3;
+  localparam int READ_DRAINED = -4;
+
+  // with a threshold this low every visit reports, so a word comes within a
+  // slot; the hold starts late enough that the words it keeps from the modem
+  // are never ones required before a reset (2,000 cycles)
+  localparam logic [23:0] LOW_THRESHOLD = 24'h000010;
+  localparam int HOLD_AHEAD = 1900;
+  localparam int HOLD_LEAST = 1200;
+  localparam int LONG_DROP = 2000;
+  localparam int WORD_LIMIT = 20000;
+  localparam int DRAIN_LIMIT = 5000;
+  localparam int DRAIN_TRIES = 8;
+  localparam int POLL_STATUS_EVERY = 16;
+
   string test_name;
   real period_ns = 7.142;
   int errors = 0;
@@ -118,6 +155,28 @@ module jet_nwl_harness (
   int axi_queue [$];
   event axi_kick;
 
+  longint plan_tick [$];
+  int plan_step [$];
+  int plan_arg [$];
+  longint plan_limit [$];
+  int next_step = 0;
+  int episodes_planned = 0;
+  int episodes_done = 0;
+  bit episode_open = 1'b0;
+  bit watch_word = 1'b0;
+  bit watch_drain = 1'b0;
+  longint word_limit;
+  longint drain_limit;
+  longint release_limit;
+  int drain_tries;
+  bit poll_held = 1'b0;
+  int status_reads = 0;
+  int status_waiting = 0;
+
+  // rpt_valid at the clk edge before the aclk edge that loads s_axi_rdata
+  bit read_address_taken = 1'b0;
+  logic waiting_at_load = 1'bx;
+
   jet_nwl_axi_master axi (.*);
   jet_nwl_bin_check bin_check (.*);
   jet_nwl_report_check report_check (.*);
@@ -136,6 +195,146 @@ module jet_nwl_harness (
     return int'(events[4 + 4 * index + 1][23:0]);
   endfunction
 
+  function automatic longint tick_of(input int index);
+    return longint'(events[4 + 4 * index]);
+  endfunction
+
+  function automatic void plan(input longint tick, input int step, input int arg = 0, input longint limit = 0);
+    plan_tick.push_back(tick);
+    plan_step.push_back(step);
+    plan_arg.push_back(arg);
+    plan_limit.push_back(limit);
+  endfunction
+
+  // first event from start with this code and argument bit 0, or -1
+  function automatic int find_event(input int start, input int op, input bit value);
+    int arg;
+
+    for (int n = start; n < event_count; n++) begin
+      arg = arg_of(n);
+      if (op_of(n) == op && arg[0] == value)
+        return n;
+    end
+    return -1;
+  endfunction
+
+  function automatic bit resets_between(input int first, input int last);
+    int arg;
+
+    for (int n = first + 1; n < last; n++) begin
+      arg = arg_of(n);
+      if ((op_of(n) == OP_RST_N && !arg[0]) || (op_of(n) == OP_BIST && arg[0]))
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // status episodes from the case's events, one at a time
+  function automatic void plan_status();
+    logic [23:0] threshold;
+    logic [31:0] data;
+    logic [3:0] strobe;
+    longint free_from;
+    longint tick;
+    longint start;
+    longint last_tick;
+    int op;
+    int arg;
+    int last;
+
+    threshold = PEAK_THRESHOLD_RESET;
+    free_from = 0;
+    for (int n = 0; n < event_count; n++) begin
+      op = op_of(n);
+      arg = arg_of(n);
+      tick = tick_of(n);
+
+      if (op == OP_WRITE && arg[11:2] == PEAK_THRESHOLD[11:2]) begin
+        data = events[4 + 4 * n + 2];
+        strobe = events[4 + 4 * n + 3][3:0];
+        for (int b = 0; b < 3; b++)
+          if (strobe[b])
+            threshold[8 * b +: 8] = data[8 * b +: 8];
+      end
+      if (op == OP_POLL && arg[11:0] == REPORT_DROPS)
+        episodes_planned++;
+
+      start = tick - HOLD_AHEAD;
+      if (start < free_from)
+        start = free_from;
+      if (threshold <= LOW_THRESHOLD && tick - start >= HOLD_LEAST) begin
+        case (op)
+          OP_RST_N, OP_BIST:
+            if (arg[0] == (op == OP_BIST)) begin
+              last = find_event(n + 1, op, op == OP_RST_N);
+              if (last >= 0) begin
+                last_tick = tick_of(last);
+                plan(start, STEP_HOLD, 1);
+                plan(tick - 60, STEP_READ, READ_WAITING);
+                plan(tick + 2, STEP_RELEASE);
+                plan(tick + 50, STEP_READ, READ_EMPTY);
+                plan(last_tick + 20, STEP_HOLD);
+                plan(last_tick + 150, STEP_READ, READ_EMPTY);
+                plan(last_tick + 160, STEP_WATCH_WORD, 0, last_tick + WORD_LIMIT);
+                free_from = last_tick + WORD_LIMIT;
+                episodes_planned++;
+              end
+            end
+          OP_ARESETN:
+            if (!arg[0]) begin
+              plan(start, STEP_HOLD, 1);
+              plan(tick - 60, STEP_READ, READ_WAITING);
+              plan(tick + 200, STEP_READ, READ_WAITING_RELEASE, tick + 200 + DRAIN_LIMIT);
+              free_from = tick + 200 + DRAIN_LIMIT;
+              episodes_planned++;
+            end
+          OP_ENABLE:
+            if (!arg[0]) begin
+              last = find_event(n + 1, OP_ENABLE, 1'b1);
+              if (last >= 0 && tick_of(last) - tick >= LONG_DROP && !resets_between(n, last)) begin
+                // a drop longer than a slot; drained before the enable
+                // returns, so the output side is seen delivering while frozen
+                plan(start, STEP_HOLD, 1);
+                plan(tick + 40, STEP_READ, READ_WAITING_RELEASE, tick_of(last) - 20);
+                free_from = tick_of(last);
+                episodes_planned++;
+              end
+            end
+          default: ;
+        endcase
+      end
+
+      if (op == OP_ARESETN && !arg[0])
+        threshold = PEAK_THRESHOLD_RESET;
+    end
+  endfunction
+
+  task automatic apply_step(input int index);
+    case (plan_step[index])
+      STEP_HOLD: begin
+        if (plan_arg[index] != 0) begin
+          if (episode_open)
+            report_error($sformatf("status episode at cycle %0d starts before the last one ended", cycle));
+          episode_open = 1'b1;
+        end
+        report_check.hold(1'b1);
+      end
+      STEP_RELEASE:
+        report_check.hold(1'b0);
+      STEP_READ: begin
+        if (plan_arg[index] == READ_WAITING_RELEASE)
+          release_limit = plan_limit[index];
+        axi_queue.push_back(plan_arg[index]);
+        -> axi_kick;
+      end
+      STEP_WATCH_WORD: begin
+        watch_word = 1'b1;
+        word_limit = plan_limit[index];
+      end
+      default: ;
+    endcase
+  endtask
+
   // case files
   task automatic load();
     string signal_path;
@@ -168,6 +367,7 @@ module jet_nwl_harness (
       region_data[r] = region_data[r - 1] + int'(signal[2 + 2 * r]);
     bin_check.load({CASES, test_name, ".bins.hex"});
     report_check.load({CASES, test_name, ".reports.hex"});
+    plan_status();
     $display("run %s: %0d events, %0d cycles, clk %0.3f ns", test_name, event_count, end_tick, period_ns);
   endtask
 
@@ -312,6 +512,10 @@ module jet_nwl_harness (
       apply(next_event);
       next_event++;
     end
+    while (!ending && next_step < plan_tick.size() && plan_tick[next_step] <= cycle + 1) begin
+      apply_step(next_step);
+      next_step++;
+    end
 
     valid = 1'b0;
     case (sample_mode)
@@ -373,8 +577,96 @@ module jet_nwl_harness (
     enabled_before = enabled_last;
     enabled_last = in_capture_en;
     accepted_last = accepted_now;
+
+    // status reads timed by the port
+    if (watch_word && rpt_valid === 1'b1) begin
+      watch_word = 1'b0;
+      release_limit = cycle + DRAIN_LIMIT;
+      axi_queue.push_back(READ_WAITING_RELEASE);
+      -> axi_kick;
+    end
+    if (watch_word && cycle > word_limit) begin
+      watch_word = 1'b0;
+      report_error($sformatf("no report word waited by cycle %0d after the reset", cycle));
+    end
+    if (watch_drain && rpt_valid === 1'b0) begin
+      watch_drain = 1'b0;
+      axi_queue.push_back(READ_DRAINED);
+      -> axi_kick;
+    end
+    if (watch_drain && cycle > drain_limit) begin
+      watch_drain = 1'b0;
+      report_error($sformatf("report port not drained by cycle %0d", cycle));
+    end
+  end
+
+  always @(posedge aclk) begin
+    if (read_address_taken)
+      waiting_at_load = rpt_valid;
+    read_address_taken = s_axi_arvalid && s_axi_arready;
   end
 
+  // STATUS [2] against the monitor, whatever the case expects of it, and
+  // PARAMS [11:8] against the revision
+  task automatic check_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] data, input logic [31:0] mask);
+    logic [31:0] expected;
+    logic [31:0] compared;
+
+    expected = data;
+    compared = mask;
+    if (address[11:2] == STATUS[11:2]) begin
+      expected[2] = waiting_at_load;
+      compared[2] = 1'b1;
+      status_reads++;
+      if (waiting_at_load === 1'b1)
+        status_waiting++;
+    end
+    if (address[11:2] == PARAMS[11:2]) begin
+      expected[11:8] = REVISION;
+      compared[11:8] = 4'hF;
+    end
+    if ((value & compared) !== (expected & compared))
+      report_error($sformatf("register 0x%03h at cycle %0d: %08h, expected %08h under mask %08h", address, cycle, value, expected, compared));
+  endtask
+
+  task automatic status_read(input int kind);
+    logic [31:0] value;
+
+    axi.read(STATUS, value);
+    check_read(STATUS, value, 32'h0, 32'hFFFF_FFF8);
+    case (kind)
+      READ_WAITING, READ_WAITING_RELEASE:
+        if (waiting_at_load !== 1'b1)
+          report_error($sformatf("STATUS read at cycle %0d found no report word waiting", cycle));
+      READ_EMPTY:
+        if (waiting_at_load !== 1'b0)
+          report_error($sformatf("STATUS read at cycle %0d found a report word waiting", cycle));
+      default: ;
+    endcase
+
+    if (kind == READ_WAITING_RELEASE) begin
+      report_check.hold(1'b0);
+      watch_drain = 1'b1;
+      drain_limit = release_limit;
+      drain_tries = 0;
+    end
+    if (kind == READ_DRAINED) begin
+      if (waiting_at_load === 1'b0) begin
+        if (cycle > drain_limit)
+          report_error($sformatf("report port drained at cycle %0d, after %0d", cycle, drain_limit));
+        episodes_done++;
+        episode_open = 1'b0;
+      end
+      else begin
+        drain_tries++;
+        if (drain_tries < DRAIN_TRIES)
+          watch_drain = 1'b1;
+        else
+          report_error($sformatf("STATUS read at cycle %0d: a new word waited at every try after the drain", cycle));
+      end
+    end
+  endtask
+
   // register accesses in file order, each as soon as the last has ended
   initial begin
     int index;
@@ -384,6 +676,9 @@ module jet_nwl_harness (
     logic [31:0] data;
     logic [31:0] mask;
     logic [31:0] value;
+    logic [31:0] status;
+    int polls;
+    int waiting_polls;
 
     forever begin
       while (axi_queue.size() == 0) begin
@@ -392,6 +687,10 @@ module jet_nwl_harness (
         @(axi_kick);
       end
       index = axi_queue.pop_front();
+      if (index < 0) begin
+        status_read(index);
+        continue;
+      end
       op = op_of(index);
       arg = arg_of(index);
       data = events[4 + 4 * index + 2];
@@ -405,24 +704,49 @@ module jet_nwl_harness (
           axi.write(arg[11:0], data, mask[3:0]);
         OP_READ: begin
           axi.read(arg[11:0], value);
-          if ((value & mask) !== (data & mask))
-            report_error($sformatf("register 0x%03h at cycle %0d: %08h, expected %08h under mask %08h", arg[11:0], cycle, value, data, mask));
+          check_read(arg[11:0], value, data, mask);
         end
         OP_CHANGED: begin
           axi.read(arg[11:0], value);
           if ((value & mask) === (data & mask))
             report_error($sformatf("register 0x%03h at cycle %0d: %08h, unchanged under mask %08h", arg[11:0], cycle, value, mask));
         end
-        OP_READY:
+        OP_READY: begin
           report_check.set_mode(arg & 'hFF, data);
+          // a modem released after the poll must let the port drain
+          if (poll_held && (arg & 'hFF) != READY_HELD) begin
+            poll_held = 1'b0;
+            watch_drain = 1'b1;
+            drain_limit = cycle + DRAIN_LIMIT;
+            drain_tries = 0;
+          end
+        end
         OP_POLL: begin
           limit = int'(data);
+          polls = 0;
+          waiting_polls = 0;
           do begin
             axi.read(arg[11:0], value);
             limit--;
+            polls++;
+            // the modem is held off while drops are awaited, so STATUS is read now and then
+            if (arg[11:0] == REPORT_DROPS && polls % POLL_STATUS_EVERY == 0) begin
+              axi.read(STATUS, status);
+              check_read(STATUS, status, 32'h0, 32'hFFFF_FFF8);
+              if (waiting_at_load === 1'b1)
+                waiting_polls++;
+            end
           end while ((value & mask) == 0 && limit > 0);
           if ((value & mask) == 0)
             report_error($sformatf("register 0x%03h never showed %08h", arg[11:0], mask));
+          if (arg[11:0] == REPORT_DROPS) begin
+            if (episode_open)
+              report_error($sformatf("status episode at cycle %0d starts before the last one ended", cycle));
+            if (waiting_polls == 0)
+              report_error("no STATUS read showed a report word waiting while the drops were awaited");
+            episode_open = 1'b1;
+            poll_held = 1'b1;
+          end
         end
         OP_BLOCK_CYCLES: begin
           axi.read(12'h01C, value);
@@ -447,6 +771,9 @@ module jet_nwl_harness (
     done = 1'b1;
     bin_check.close_segment();
     report_check.close_segment();
+    $display("STATUS read %0d times, %0d with a report word waiting; status episodes %0d of %0d", status_reads, status_waiting, episodes_done, episodes_planned);
+    if (episodes_done != episodes_planned || watch_word || watch_drain)
+      report_error($sformatf("%0d of %0d status episodes finished", episodes_done, episodes_planned));
     if (bin_check.hops_checked > 0) begin
       if (bin_check.latency_min != bin_check.latency_max)
         report_error($sformatf("bin latency from %0d to %0d", bin_check.latency_min, bin_check.latency_max));
diff --git a/tb/jet_nwl_report_check.sv b/tb/jet_nwl_report_check.sv
index eb98e62..f2725f3 100644
--- a/tb/jet_nwl_report_check.sv
+++ b/tb/jet_nwl_report_check.sv
@@ -29,6 +29,7 @@ module jet_nwl_report_check (
   ready_mode_t mode = READY_ALWAYS;
   logic [31:0] random_state = 32'h1234_5678;
   int run_left = 0;
+  bit held = 1'b0;
 
   initial
     rpt_ready = 1'b0;
@@ -118,10 +119,19 @@ module jet_nwl_report_check (
     return random_state;
   endfunction
 
+  // the harness may hold the modem off for a while without changing its mode
+  task automatic hold(input bit value);
+    held = value;
+  endtask
+
   // ready for the coming edge; the modem never looks at rpt_valid first
   task automatic drive();
     logic [31:0] draw;
 
+    if (held) begin
+      rpt_ready = 1'b0;
+      return;
+    end
     case (mode)
       READY_ALWAYS:
         rpt_ready = 1'b1;
diff --git a/tb/unit/control_tb.sv b/tb/unit/control_tb.sv
index 73a2ec2..3fe04e9 100644
--- a/tb/unit/control_tb.sv
+++ b/tb/unit/control_tb.sv
@@ -15,6 +15,12 @@ module control_tb;
   localparam int ORDER_AW_FIRST = 1;
   localparam int ORDER_W_FIRST  = 2;
 
+  localparam logic [11:0] PARAMS = 12'h004;
+  localparam logic [11:0] STATUS = 12'h00C;
+
+  // the bench checks revision 1, whichever revision of the model wrote the vectors
+  localparam logic [3:0] REVISION = 4'd1;
+
   int errors = 0;
 
   task automatic check(input bit condition, input string message);
@@ -24,12 +30,17 @@ module control_tb;
     end
   endtask
 
-  // clocks with aligned rising edges
+  // clocks with aligned rising edges, aclk rising with every second clk edge
   logic clk  = 1'b0;
   logic aclk = 1'b0;
 
-  always #3.571 clk = ~clk;
-  always #7.142 aclk = ~aclk;
+  always begin
+    #3.571;
+    clk  = 1'b1;
+    aclk = ~aclk;
+    #3.571;
+    clk  = 1'b0;
+  end
 
   // resets as the top makes them
   logic rst_n_pin   = 1'b1;
@@ -101,6 +112,7 @@ module control_tb;
   logic [2:0]       report_enable;
 
   logic [31:0]      status_words [0:39];
+  logic             report_waiting = 1'b0;
   logic [7:0][3:0]  carrier_epoch;
   logic [7:0][15:0] carrier_freq;
   logic [7:0][31:0] carrier_cell;
@@ -153,6 +165,7 @@ module control_tb;
     .peak_drops        (status_words[4][15:0]),
     .core_in_reset     (status_words[5][0]),
     .bist_active       (status_words[6][0]),
+    .report_waiting    (report_waiting),
     .carrier_locked    (status_words[7][7:0]),
     .carrier_epoch     (carrier_epoch),
     .carrier_freq      (carrier_freq),
@@ -414,6 +427,12 @@ module control_tb;
     return int'(op[87:84]);
   endfunction
 
+  function automatic logic [31:0] revised(input logic [11:0] address, input logic [31:0] value);
+    if (address[11:2] == PARAMS[11:2])
+      value[11:8] = REVISION;
+    return value;
+  endfunction
+
   // channel tasks start and end at a falling edge of aclk, where the values
   // seen are those that the slave samples at the next rising edge
   task automatic aw_send(input logic [11:0] address);
@@ -477,8 +496,8 @@ module control_tb;
     while (!s_axi_rvalid)
       @(negedge aclk);
     check(s_axi_rresp == 2'b00, "read response not OKAY");
-    check(s_axi_rdata == expect_value,
-          $sformatf("read 0x%03x gave 0x%08x, expected 0x%08x", address, s_axi_rdata, expect_value));
+    check(s_axi_rdata === revised(address, expect_value),
+          $sformatf("read 0x%03x gave 0x%08x, expected 0x%08x", address, s_axi_rdata, revised(address, expect_value)));
     @(negedge aclk);
   endtask
 
@@ -629,6 +648,47 @@ module control_tb;
           $sformatf("output %02x is 0x%08x, expected 0x%08x", selector, actual, op[31:0]));
   endtask
 
+  // report_waiting moves just after clk edges, as the report register does,
+  // and must be read as it stood after the clk edge before the aclk edge that
+  // loads s_axi_rdata
+  task automatic status_read(input logic earlier, input logic at_load, input logic later);
+    logic [31:0] expect_value;
+
+    expect_value = {29'd0, at_load, status_words[6][0], status_words[5][0]};
+    wait_slave_idle();
+    fork
+      ar_send(STATUS);
+      r_take(1'b0, STATUS, expect_value);
+      begin
+        @(posedge aclk iff (s_axi_arvalid && s_axi_arready));
+        #1 report_waiting = earlier;
+        @(posedge clk);
+        #1 report_waiting = at_load;
+        @(posedge clk);
+        #1 report_waiting = later;
+      end
+    join
+  endtask
+
+  task automatic run_revision();
+    logic [31:0] params;
+
+    params = {20'd0, REVISION, 4'((NUM_LANES == 3) ? 6 : 8), 4'(NUM_LANES)};
+    wait_slave_idle();
+    fork
+      ar_send(PARAMS);
+      r_take(1'b0, PARAMS, params);
+    join
+
+    // held, then changing on the clk edges around the load
+    status_read(1'b1, 1'b1, 1'b1);
+    status_read(1'b0, 1'b0, 1'b0);
+    status_read(1'b0, 1'b1, 1'b0);
+    status_read(1'b1, 1'b0, 1'b1);
+    report_waiting = 1'b0;
+    $display("revision %0d: PARAMS 0x%03x, STATUS [2] at the load edge", REVISION, params);
+  endtask
+
   task automatic run_axi_script();
     int index;
     int count;
@@ -1012,6 +1072,7 @@ module control_tb;
                        sss_bist_men, bist_rdata}), "BIST control output unknown");
 
     run_axi_script();
+    run_revision();
     run_report_case();
     run_report_saturation();
     run_core_reset();
