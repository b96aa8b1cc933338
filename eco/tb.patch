--- a/tb/dsc_tb.sv
+++ b/tb/dsc_tb.sv
@@ -13,7 +13,9 @@
   localparam logic [11:0] DROPPED = 12'h020;
   localparam logic [11:0] STALL_CYCLES = 12'h024;
   localparam logic [11:0] ID = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'h4453_4301;
+  localparam logic [11:0] REFUSED_CYCLES = 12'h02C;
+  localparam logic [31:0] ID_VALUE = 32'h4453_4302;
+  localparam int COUNTERS = 7;
 
   // Reset lengths and latencies from the specification
   localparam int CORE_RESET_CYCLES = 8;
@@ -407,22 +409,39 @@
   endtask
 
   // registers
-  task automatic read_counters(output logic [31:0] value [0:5]);
-    for (int k = 0; k < 6; k++) begin
-      u_axi.read_ok(PRISMS + 12'(4 * k), value[k]);
+  function automatic logic [11:0] counter_address(input int k);
+    return (k < 6) ? PRISMS + 12'(4 * k) : REFUSED_CYCLES;
+  endfunction
+
+  task automatic read_counters(output logic [31:0] value [0:COUNTERS-1]);
+    for (int k = 0; k < COUNTERS; k++) begin
+      u_axi.read_ok(counter_address(k), value[k]);
     end
   endtask
 
+  // OFFERED_CYCLES is PRISMS plus REFUSED_CYCLES plus the cycles in which the walker withholds work,
+  // modulo 2^32. We take the withheld part modulo 2^32 and bound it by the cycles run so far, which
+  // stays true across a wrap of any of the three counters. Read them while they are frozen.
+  function automatic void check_relation(input string label, input logic [31:0] prisms, input logic [31:0] offered,
+                                         input logic [31:0] refused);
+    logic [31:0] withheld;
+    withheld = offered - prisms - refused;
+    if ($isunknown({prisms, offered, refused}) || withheld > 32'(cycle)) begin
+      fail($sformatf("%s: OFFERED_CYCLES %0d less PRISMS %0d and REFUSED_CYCLES %0d leaves %0d withheld cycles after %0d cycles",
+                     label, offered, prisms, refused, withheld, cycle));
+    end
+  endfunction
+
   task automatic check_case_counters(input string label);
-    logic [31:0] value [0:5];
+    logic [31:0] value [0:COUNTERS-1];
     read_counters(value);
     if (value[0] !== meta[4]) fail($sformatf("%s: PRISMS %0d, expected %0d", label, value[0], meta[4]));
     if (value[2] !== meta[5]) fail($sformatf("%s: SURVIVORS %0d, expected %0d", label, value[2], meta[5]));
     if (value[3] !== meta[6]) fail($sformatf("%s: CANDIDATES %0d, expected %0d", label, value[3], meta[6]));
     if (value[4] !== meta[7]) fail($sformatf("%s: DROPPED %0d, expected %0d", label, value[4], meta[7]));
-    if ($isunknown(value[1]) || value[1] < value[0]) fail($sformatf("%s: OFFERED_CYCLES %0d below PRISMS %0d", label, value[1], value[0]));
-    $display("%s counters: PRISMS %0d OFFERED_CYCLES %0d SURVIVORS %0d CANDIDATES %0d DROPPED %0d STALL_CYCLES %0d",
-             label, value[0], value[1], value[2], value[3], value[4], value[5]);
+    check_relation(label, value[0], value[1], value[6]);
+    $display("%s counters: PRISMS %0d OFFERED_CYCLES %0d SURVIVORS %0d CANDIDATES %0d DROPPED %0d STALL_CYCLES %0d REFUSED_CYCLES %0d",
+             label, value[0], value[1], value[2], value[3], value[4], value[5], value[6]);
   endtask
 
   task automatic check_error(input string label);
@@ -469,7 +488,7 @@
     $finish;
   endtask
 
-  logic [11:0] unmapped [0:5] = '{12'h02C, 12'h030, 12'h07C, 12'h100, 12'h800, 12'hFFC};
+  logic [11:0] unmapped [0:4] = '{12'h030, 12'h07C, 12'h100, 12'h800, 12'hFFC};
 
   // first reset and checks on
   task automatic power_on();
@@ -512,7 +531,7 @@
 
   // A further case on the same block, its counters cleared first
   task automatic run_next_case(input string name, input int ready_mode, input string label);
-    u_axi.write_ok(COUNTER_CLEAR, 32'h3f, 4'b1111);
+    u_axi.write_ok(COUNTER_CLEAR, 32'h7f, 4'b1111);
     run_case(name, ready_mode, label);
   endtask
 
@@ -526,8 +545,8 @@
     u_axi.read_expect(ERROR, 32'h0, "ERROR after reset");
     u_axi.read_expect(COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
     u_axi.read_expect(STATUS, 32'h1, "STATUS after reset");
-    for (int k = 0; k < 6; k++) begin
-      u_axi.read_expect(PRISMS + 12'(4 * k), 32'h0, $sformatf("counter %0d after reset", k));
+    for (int k = 0; k < COUNTERS; k++) begin
+      u_axi.read_expect(counter_address(k), 32'h0, $sformatf("counter %0d after reset", k));
     end
 
     // CTRL and its byte strobes
@@ -552,9 +571,11 @@
     u_axi.write_ok(STATUS, 32'hffff_ffff, 4'b1111);
     u_axi.write_ok(PRISMS, 32'hffff_ffff, 4'b1111);
     u_axi.write_ok(STALL_CYCLES, 32'hffff_ffff, 4'b1111);
+    u_axi.write_ok(REFUSED_CYCLES, 32'hffff_ffff, 4'b1111);
     u_axi.read_expect(ID, ID_VALUE, "ID after a write");
     u_axi.read_expect(PRISMS, 32'h0, "PRISMS after a write");
     u_axi.read_expect(STALL_CYCLES, 32'h0, "STALL_CYCLES after a write");
+    u_axi.read_expect(REFUSED_CYCLES, 32'h0, "REFUSED_CYCLES after a write");
     u_axi.read_expect(CTRL, 32'h0, "CTRL after writes elsewhere");
     u_axi.read_expect(ERROR, 32'h0, "ERROR after writes elsewhere");
 
@@ -566,6 +587,7 @@
   task automatic run_workload();
     logic [31:0] offered;
     logic [31:0] prisms;
+    logic [31:0] value [0:COUNTERS-1];
     int start_cycle;
     realtime start_time;
     power_on();
@@ -579,7 +601,7 @@
     while (u_cands.received < meta[2] / 10) begin
       tick(1);
     end
-    u_axi.write_ok(COUNTER_CLEAR, 32'h3f, 4'b1111);
+    u_axi.write_ok(COUNTER_CLEAR, 32'h7f, 4'b1111);
     start_cycle = cycle;
     start_time = $realtime;
     while (u_cands.received < meta[2] * 85 / 100) begin
@@ -601,6 +623,15 @@
     check_error("workload");
     $display("FIGURE cycles %0d", cycle);
 
+    // counters from the window start to the end of the case, read while idle
+    read_counters(value);
+    check_relation("workload", value[0], value[1], value[6]);
+    $display("workload from the window start: PRISMS %0d OFFERED_CYCLES %0d REFUSED_CYCLES %0d, %0.4f refused cycles per accepted prism",
+             value[0], value[1], value[6], real'(value[6]) / real'(value[0]));
+    if (value[6] == 0 || $isunknown(value[6])) begin
+      fail($sformatf("REFUSED_CYCLES %0d over the workload, where the queues fill", value[6]));
+    end
+
     // Rays whose hits turn on single t_min bits, after the measured window
     run_next_case("tmin", READY_RANDOM, "t_min decisions");
   endtask
@@ -667,6 +698,9 @@
     idle_watch = 1'b0;
     $display("FIGURE idle_window_start_ns %0.1f", start_time / 1ns);
     $display("FIGURE idle_window_end_ns %0.1f", $realtime / 1ns);
+
+    // read after the window, to keep its activity as it was
+    u_axi.read_expect(REFUSED_CYCLES, 32'h0, "counter 6 while idle");
   endtask
 
   task automatic run_stall_toggle();
@@ -813,6 +847,10 @@
     drain("reset_core");
     check_case_counters("reset_core");
     check_error("reset_core");
+    u_axi.read_ok(REFUSED_CYCLES, value);
+    if (value == 0 || $isunknown(value)) begin
+      fail($sformatf("REFUSED_CYCLES %0d before the core reset, so its clear is not seen", value));
+    end
 
     // a read in the first cycle after a reset of the idle core
     rst_n = 1'b0;
@@ -820,6 +858,7 @@
     rst_n = 1'b1;
     u_axi.forget();
     u_axi.read_expect(ID, ID_VALUE, "ID read from the first cycle after a core reset");
+    u_axi.read_expect(REFUSED_CYCLES, 32'h0, "REFUSED_CYCLES read first after a core reset");
     u_axi.read_expect(CTRL, 32'h0, "CTRL after a core reset");
 
     // no candidate after a reset without input
@@ -862,6 +901,8 @@
   task automatic run_reset_axi();
     logic [31:0] value;
     logic [31:0] previous;
+    logic [31:0] kept [0:COUNTERS-1];
+    logic [31:0] after [0:COUNTERS-1];
     logic [11:0] address;
     power_on();
     load_case(case_for("reset"));
@@ -889,6 +930,26 @@
     check_case_counters("reset_axi");
     check_error("reset_axi");
 
+    // Counters kept through AXI resets. We hold the pipeline here, so STALL_CYCLES keeps the counter
+    // clock running and a wrong clear would show, while the other counters stay frozen.
+    u_cands.mode = READY_LOW;
+    tick(STALL_EDGES + 4);
+    read_counters(kept);
+    if (kept[6] == 0) begin
+      fail("REFUSED_CYCLES is 0 after the case, so an AXI reset can't be seen to keep it");
+    end
+    for (int offset = 0; offset < 3; offset++) begin
+      axi_reset_during(2 * offset, 1'b0, REFUSED_CYCLES, 32'h0);
+      read_counters(after);
+      for (int k = 0; k < COUNTERS; k++) begin
+        if (k != 5 && after[k] !== kept[k]) begin
+          fail($sformatf("counter %0d reads %0d after an AXI reset, %0d before", k, after[k], kept[k]));
+        end
+      end
+    end
+    u_cands.mode = READY_HIGH;
+    tick(STALL_EDGES + 4);
+
     // CTRL keeps a value that differs from its reset value
     u_axi.write_ok(CTRL, 32'h1, 4'b1111);
     for (int offset = 0; offset < 6; offset++) begin
@@ -913,6 +974,7 @@
   endtask
 
   task automatic run_reset_both();
+    logic [31:0] value;
     int length;
     length = core_reset_cycles > 2 * axi_reset_edges + 2 ? core_reset_cycles : 2 * axi_reset_edges + 2;
     load_case(case_for("reset"));
@@ -933,6 +995,7 @@
     u_axi.checking = 1'b1;
     start_traffic();
     u_axi.read_expect(ID, ID_VALUE, "ID read from the first cycle after both resets");
+    u_axi.read_expect(REFUSED_CYCLES, 32'h0, "REFUSED_CYCLES after both resets from a random state");
     set_ctrl();
 
     // again from mid-traffic with random port values
@@ -953,11 +1016,45 @@
     u_axi.checking = 1'b1;
     u_cands.forget_held();
     start_traffic();
+    u_axi.read_expect(REFUSED_CYCLES, 32'h0, "REFUSED_CYCLES read first after both resets");
     u_axi.read_expect(CTRL, 32'h0, "CTRL after both resets");
     set_ctrl();
     drain("reset_both");
     check_case_counters("reset_both");
     check_error("reset_both");
+
+    // again while cull_bypass makes the culler refuse prisms
+    load_case(case_for("survivors"));
+    if (meta[9][0] !== 1'b1) begin
+      fail("the survivors case must set cull_bypass");
+    end
+    set_ctrl();
+    set_gaps(0, 0);
+    u_cands.mode = READY_HIGH;
+    start_traffic();
+    while (u_cands.received < meta[2] / 5) begin
+      tick(1);
+    end
+    u_axi.read_ok(REFUSED_CYCLES, value);
+    if (value == 0 || $isunknown(value)) begin
+      fail($sformatf("REFUSED_CYCLES %0d before the resets, so their clear is not seen", value));
+    end
+    u_rays.stop(1'b1);
+    u_tris.stop(1'b1);
+    u_cands.checking = 1'b0;
+    rst_n = 1'b0;
+    s_axi_aresetn = 1'b0;
+    tick(length);
+    rst_n = 1'b1;
+    s_axi_aresetn = 1'b1;
+    u_axi.forget();
+    u_cands.forget_held();
+    u_axi.read_expect(REFUSED_CYCLES, 32'h0, "REFUSED_CYCLES read first after both resets in refusals");
+    set_ctrl();
+    start_traffic();
+    drain("reset_both in refusals");
+    check_case_counters("reset_both in refusals");
+    check_error("reset_both in refusals");
   endtask
 
   task automatic run_groups();
@@ -1099,17 +1196,44 @@
     u_axi.read_expect(STATUS, 32'h1, "STATUS after the error events");
   endtask
 
+  // Two reads of every counter in one long stall. Apart from STALL_CYCLES they must agree, and
+  // with clear_refused set a clear of counter 6 alone between them must leave the rest as they were.
+  task automatic check_held_counters(input string label, input bit clear_refused);
+    logic [31:0] first [0:COUNTERS-1];
+    logic [31:0] second [0:COUNTERS-1];
+    logic [31:0] expected;
+    u_cands.mode = READY_LOW;
+    tick(STALL_EDGES + 4);
+    read_counters(first);
+    check_relation(label, first[0], first[1], first[6]);
+    if (clear_refused) begin
+      u_axi.write_ok(COUNTER_CLEAR, 32'h40, 4'b1111);
+    end
+    tick(100);
+    read_counters(second);
+    for (int k = 0; k < COUNTERS; k++) begin
+      expected = (k == 6 && clear_refused) ? 32'h0 : first[k];
+      if (k != 5 && second[k] !== expected) begin
+        fail($sformatf("%s: counter %0d reads %0d, then %0d in the same stall, expected %0d", label, k, first[k], second[k], expected));
+      end
+    end
+    $display("%s: PRISMS %0d OFFERED_CYCLES %0d REFUSED_CYCLES %0d in a stall", label, first[0], first[1], first[6]);
+    u_cands.mode = READY_HIGH;
+  endtask
+
   task automatic run_counters();
-    logic [31:0] old_value [0:5];
-    logic [31:0] new_value [0:5];
+    logic [31:0] old_value [0:COUNTERS-1];
+    logic [31:0] new_value [0:COUNTERS-1];
     logic [31:0] value;
+    bit [COUNTERS-1:0] cleared;
     int low_samples;
+    int k;
     power_on();
     load_case(case_for("stall"));
     set_ctrl();
     set_gaps(10, 3);
     u_cands.mode = READY_HIGH;
-    u_axi.write_ok(COUNTER_CLEAR, 32'h3f, 4'b1111);
+    u_axi.write_ok(COUNTER_CLEAR, 32'h7f, 4'b1111);
     tick(12);
     low_samples = cand_ready_low_samples;
     u_cands.mode = READY_RANDOM;
@@ -1123,19 +1247,48 @@
     u_axi.read_expect(STALL_CYCLES, low_samples, "STALL_CYCLES against the cycles with cand_ready low");
     check_error("counters");
 
-    // one counter cleared at a time
+    // refusals forced by cull_bypass, which sends every prism to the tiles, with long stalls
+    u_axi.write_ok(COUNTER_CLEAR, 32'h7f, 4'b1111);
+    load_case(case_for("survivors"));
+    if (meta[9][0] !== 1'b1) begin
+      fail("the survivors case must set cull_bypass");
+    end
+    set_ctrl();
+    set_gaps(0, 0);
+    u_cands.mode = READY_HIGH;
+    start_traffic();
+    for (int round = 1; round < 5; round++) begin
+      while (u_cands.received < round * meta[2] / 5) begin
+        tick(1);
+      end
+      check_held_counters($sformatf("stall %0d of the refusals", round), round == 4);
+    end
+    drain("refusals");
+    u_cands.mode = READY_HIGH;
+    tick(STALL_EDGES + 4);
+    check_case_counters("refusals");
+    check_error("refusals");
+    u_axi.read_ok(REFUSED_CYCLES, value);
+    if (value == 0 || $isunknown(value)) begin
+      fail($sformatf("REFUSED_CYCLES %0d after the last stall of the refusals", value));
+    end
+
+    // one counter cleared at a time while idle, counter 6 first
     read_counters(old_value);
-    for (int k = 0; k < 6; k++) begin
+    cleared = '0;
+    for (int step = 0; step < COUNTERS; step++) begin
+      k = (step + COUNTERS - 1) % COUNTERS;
       u_axi.write_ok(COUNTER_CLEAR, 32'h1 << k, 4'b1111);
+      cleared[k] = 1'b1;
       read_counters(new_value);
-      for (int j = 0; j < 6; j++) begin
-        value = (j <= k) ? 32'h0 : old_value[j];
+      for (int j = 0; j < COUNTERS; j++) begin
+        value = cleared[j] ? 32'h0 : old_value[j];
         if (new_value[j] !== value) begin
           fail($sformatf("counter %0d reads %0d after clearing counter %0d, expected %0d", j, new_value[j], k, value));
         end
       end
     end
-    u_axi.write_ok(COUNTER_CLEAR, 32'h3f, 4'b0000);
+    u_axi.write_ok(COUNTER_CLEAR, 32'h7f, 4'b0000);
     u_axi.read_expect(COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR reads 0");
 
     // STALL_CYCLES counts every stalled cycle and a clear restarts it
--- a/tb/prism_accounting.sv
+++ b/tb/prism_accounting.sv
@@ -193,6 +193,10 @@
   int          store_histogram [4];
   int          offered_events = 0;
   int          prism_events = 0;
+  int          refused_events = 0;
+  bit          refused_cleared = 1'b0;
+  bit          refused_sampled = 1'b0;
+  logic [31:0] refused_counter = 'x;
   int          mismatches = 0;
   int          shadow_reason [STAGES];
   bit          shadow_valid [STAGES];
@@ -288,6 +292,7 @@
       store_histogram[{bench.dut.u_prism_path.mem_read, bench.dut.u_prism_path.write_request}]++;
       offered_events += int'(bench.dut.ev_offered);
       prism_events += int'(bench.dut.ev_prism);
+      refused_events += int'(bench.dut.ev_refused);
       if (refused)
         burst++;
       else
@@ -305,7 +310,13 @@
     end
 
     // window edges
+    // Counter 6 is sampled one cycle after the window's last cycle, once the edge that ends that
+    // cycle has counted its refusal. The clear that opens the window must also clear counter 6.
     if (bench.test == "workload") begin
+      if (window_done && !refused_sampled) begin
+        refused_counter = bench.dut.u_regs.counter[6];
+        refused_sampled = 1'b1;
+      end
       if (in_window && bench.u_cands.received >= bench.meta[2] * 85 / 100) begin
         in_window = 1'b0;
         window_done = 1'b1;
@@ -314,6 +325,7 @@
       if (!armed && bench.dut.u_regs.counter_clear[1]) begin
         armed = 1'b1;
         in_window = 1'b1;
+        refused_cleared = bench.dut.u_regs.counter_clear[6];
       end
     end
   end
@@ -329,6 +341,7 @@
     int latency;
     int input_limited;
     int round_trip;
+    int refused;
     int failures;
     failures = 0;
     if (bench.test != "workload") begin
@@ -339,7 +352,8 @@
       total = 0;
       for (int k = 0; k < CLASSES; k++)
         total += counts[k];
-      offered = counts[ACCEPTED] + counts[REFUSED_BOTH_FULL] + counts[REFUSED_OUTPUT_FULL] + counts[REFUSED_OTHER];
+      refused = counts[REFUSED_BOTH_FULL] + counts[REFUSED_OUTPUT_FULL] + counts[REFUSED_OTHER];
+      offered = counts[ACCEPTED] + refused;
       waiting = counts[RESERVATION] + counts[HELD_BACK] + counts[ALL_BUSY] + counts[GROUP_CLOSE];
       latency = counts[QUEUED_BEHIND_FETCH] + counts[FETCH] + counts[HEADER];
       round_trip = counts[ROUND_TRIP_ALL] + counts[ROUND_TRIP_PORT] + counts[ROUND_TRIP_SOURCE];
@@ -355,7 +369,8 @@
       $display("  %-56s %8d %s", "round trips with nothing queued", round_trip, share(round_trip, window_cycles));
       $display("  %-56s %8d %s", "input-limited", input_limited, share(input_limited, window_cycles));
       $display("  %-56s %8d", "sum of the classes", total);
-      $display("prism accounting events: ev_prism %0d ev_offered %0d", prism_events, offered_events);
+      $display("prism accounting events: ev_prism %0d ev_offered %0d ev_refused %0d", prism_events, offered_events, refused_events);
+      $display("prism accounting figure, refused cycles per accepted prism: %0.4f", real'(refused) / real'(counts[ACCEPTED]));
       $display("prism accounting figure, offered: %0.4f", real'(offered) / real'(counts[ACCEPTED]));
       $display("prism accounting figure, offered and waiting work: %0.4f",
                real'(offered + waiting) / real'(counts[ACCEPTED]));
@@ -416,6 +431,17 @@
         $display("the classes give %0d accepted, ev_prism %0d", counts[ACCEPTED], prism_events);
         failures++;
       end
+
+      // REFUSED_CYCLES over the window against the refused classes
+      $display("REFUSED_CYCLES %0d at the window end, the refused classes %0d", refused_counter, refused);
+      if (!refused_cleared) begin
+        $display("the clear that opened the window left counter 6 counting");
+        failures++;
+      end
+      if (!refused_sampled || refused_counter !== 32'(refused)) begin
+        $display("REFUSED_CYCLES differs from the refused classes");
+        failures++;
+      end
       if (failures == 0)
         $display("PRISM ACCOUNTING PASS");
       else
--- a/tb/unit/control_regs_tb.sv
+++ b/tb/unit/control_regs_tb.sv
@@ -4,6 +4,7 @@
   import dsc_pkg::*;
 
   localparam int MAX_EDGES = 40000;
+  localparam logic [31:0] RELEASE_ID = 32'h4453_4302;
 
   // clock and stimulus
   logic        clk = 1'b0;
@@ -25,6 +26,7 @@
   logic        ev_survivor = 1'b0;
   logic        ev_candidate = 1'b0;
   logic        ev_dropped = 1'b0;
+  logic        ev_refused = 1'b0;
   logic        err_tri_framing = 1'b0;
   logic        err_group_overflow = 1'b0;
   logic        idle = 1'b1;
@@ -89,6 +91,7 @@
     .ev_prism(ev_prism),
     .ev_offered(ev_offered),
     .ev_survivor(ev_survivor),
+    .ev_refused(ev_refused),
     .ev_candidate(ev_candidate),
     .ev_dropped(ev_dropped),
     .stalled(stalled),
@@ -198,7 +201,7 @@
     model_core_rst = low_between(cycle - 8, cycle - 1);
     model_divider = ~model_divider & ~low_between(cycle - 7, cycle - 7);
 
-    events = {stalled_sampled, ev_dropped, ev_candidate, ev_survivor, ev_offered, ev_prism};
+    events = {ev_refused, stalled_sampled, ev_dropped, ev_candidate, ev_survivor, ev_offered, ev_prism};
     error_events = {err_group_overflow, err_tri_framing};
     status_clear = low_between(cycle - 10, cycle - 3);
     for (int i = 0; i < COUNTERS; i++) begin
@@ -235,6 +238,7 @@
       REG_CANDIDATES: return model_counter[3];
       REG_DROPPED: return model_counter[4];
       REG_STALL_CYCLES: return model_counter[5];
+      REG_REFUSED_CYCLES: return model_counter[6];
       REG_ID: return ID_VALUE;
       default: return 32'd0;
     endcase
@@ -284,6 +288,9 @@
   int cand_rate = 0;
   bit error_pulse = 1'b0;
   bit pulse_with_clear = 1'b0;
+  int refused_pulses = 0;
+  bit refused_with_clear = 1'b0;
+  int refused_clear_edge = -1;
 
   always @(negedge clk) begin
     ev_prism <= ($urandom_range(99) < event_rate);
@@ -291,6 +298,12 @@
     ev_survivor <= ($urandom_range(99) < event_rate);
     ev_candidate <= ($urandom_range(99) < event_rate);
     ev_dropped <= ($urandom_range(99) < event_rate);
+    ev_refused <= ($urandom_range(99) < event_rate) || refused_pulses > 0;
+    if (refused_pulses > 0) refused_pulses--;
+    if (refused_with_clear && cycle + 1 == effect_edge) begin
+      ev_refused <= 1'b1;
+      refused_clear_edge = effect_edge;
+    end
     err_tri_framing <= ($urandom_range(999) < error_rate) || error_pulse;
     err_group_overflow <= ($urandom_range(999) < error_rate) || error_pulse;
     if (pulse_with_clear && cycle + 1 == effect_edge) begin
@@ -398,14 +411,34 @@
     axi_read(addr, $urandom_range(2), 1'b0, data, done);
   endtask
 
+  function automatic logic [11:0] counter_address(input int i);
+    return (i < 6) ? REG_PRISMS + 12'(4 * i) : REG_REFUSED_CYCLES;
+  endfunction
+
   task automatic read_all();
     read_check(REG_CTRL);
     read_check(REG_STATUS);
     read_check(REG_ERROR);
-    for (int i = 0; i < COUNTERS; i++) read_check(REG_PRISMS + 12'(4 * i));
+    for (int i = 0; i < COUNTERS; i++) read_check(counter_address(i));
     read_check(REG_ID);
   endtask
 
+  // counter 6 against a given value, the others unchanged
+  task automatic check_refused(input logic [31:0] expected, input logic [31:0] kept [COUNTERS], input string label);
+    logic [31:0] data;
+    bit done;
+    for (int i = 0; i < COUNTERS; i++) begin
+      axi_read(counter_address(i), 0, 1'b0, data, done);
+      if (i == 6 && data !== expected) fail($sformatf("%s: counter 6 reads %0d, expected %0d", label, data, expected));
+      if (i != 6 && data !== kept[i]) fail($sformatf("%s: counter %0d reads %0d, %0d before", label, i, data, kept[i]));
+    end
+  endtask
+
+  task automatic read_counters(output logic [31:0] value [COUNTERS]);
+    bit done;
+    for (int i = 0; i < COUNTERS; i++) axi_read(counter_address(i), 0, 1'b0, value[i], done);
+  endtask
+
   // waits until the register interface is out of reset and the first handshake can happen
   task automatic wait_interface();
     while (channel_in_reset() || model_core_rst || low_between(cycle - 10, cycle)) master_tick();
@@ -542,6 +575,7 @@
   initial begin
     bit done;
     logic [31:0] data;
+    logic [31:0] kept [COUNTERS];
     int release_edge;
 
     for (int i = 0; i < COUNTERS; i++) model_counter[i] = '0;
@@ -557,6 +591,7 @@
     phase_name = "register map";
     axi_read(REG_ID, 0, 1'b0, data, done);
     if (data !== ID_VALUE) fail("ID value");
+    if (data !== RELEASE_ID) fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, RELEASE_ID));
     read_all();
     write_ok(REG_CTRL, 32'hffff_ffff, 4'he);
     read_check(REG_CTRL);
@@ -567,6 +602,8 @@
     write_ok(REG_ID, 32'h0, 4'hf);
     write_ok(12'h001, 32'h0, 4'hf);
     read_check(12'h02c);
+    write_ok(12'h030, 32'hffff_ffff, 4'hf);
+    read_check(12'h030);
     read_check(12'hffc);
     read_check(12'h001);
     read_all();
@@ -580,7 +617,7 @@
     error_rate = 30;
     for (int round = 0; round < 40; round++) begin
       read_all();
-      write_ok(REG_COUNTER_CLEAR, 32'($urandom_range(63)), 4'($urandom_range(15)));
+      write_ok(REG_COUNTER_CLEAR, 32'($urandom_range((1 << COUNTERS) - 1)), 4'($urandom_range(15)));
       read_all();
       write_ok(REG_ERROR, 32'($urandom_range(3)), 4'($urandom_range(15)));
       read_check(REG_ERROR);
@@ -602,9 +639,41 @@
     // every cycle an event, so every clear meets one in the same cycle
     event_rate = 100;
     for (int round = 0; round < 10; round++) begin
-      write_ok(REG_COUNTER_CLEAR, 32'h3f, 4'h1);
+      write_ok(REG_COUNTER_CLEAR, 32'h7f, 4'h1);
       read_all();
     end
+
+    // counter 6 counts ev_refused, and its own clear leaves the other counters
+    phase_name = "counter 6";
+    event_rate = 0;
+    repeat (4) master_tick();
+    read_counters(kept);
+    write_ok(REG_COUNTER_CLEAR, 32'h40, 4'h1);
+    check_refused(32'd0, kept, "after a clear of counter 6");
+    refused_pulses = 5;
+    repeat (8) master_tick();
+    check_refused(32'd5, kept, "after 5 refusals");
+
+    // a clear of counter 6 and a refusal in the same cycle, the clear winning
+    refused_with_clear = 1'b1;
+    for (int round = 0; round < 4; round++) begin
+      refused_pulses = 3 + round;
+      repeat (8) master_tick();
+      refused_clear_edge = -1;
+      write_ok(REG_COUNTER_CLEAR, 32'h40, 4'h1);
+      if (refused_clear_edge < 0) fail("no refusal driven in the cycle of the clear");
+      if (model_counter[6] != 0) fail("counter 6 not modelled as cleared by the clear");
+      check_refused(32'd0, kept, "after a clear with a refusal in its cycle");
+    end
+    refused_with_clear = 1'b0;
+
+    // a clear of counter 6 alone while nothing else happens, so only the clear enables the status clock
+    refused_pulses = 7;
+    repeat (40) master_tick();
+    check_refused(32'd7, kept, "before the clear while idle");
+    write_ok(REG_COUNTER_CLEAR, 32'h40, 4'h1);
+    check_refused(32'd0, kept, "after a clear of counter 6 alone while idle");
+
     // error flags raised on each axi_clk phase
     event_rate = 0;
     error_rate = 0;
--- a/tb/unit/prism_path_tb.sv
+++ b/tb/unit/prism_path_tb.sv
@@ -22,6 +22,7 @@
   logic         ev_prism;
   logic         ev_offered;
   logic         ev_survivor;
+  logic         ev_refused;
   logic         err_tri_framing;
   logic         idle;
 
@@ -907,11 +908,13 @@
   int prisms = 0;
   int offered = 0;
   int survivors = 0;
+  int refused = 0;
   int framing = 0;
   always @(posedge clk) begin
     prisms <= prisms + int'(ev_prism);
     offered <= offered + int'(ev_offered);
     survivors <= survivors + int'(ev_survivor);
+    refused <= refused + int'(ev_refused);
     framing <= framing + int'(err_tri_framing);
     if (!core_rst && !dut.run_q && tri_ready) begin
       $error("tri_ready high while held");
@@ -919,6 +922,15 @@
     end
   end
 
+  // a refused cycle: a prism, not a token, offered and not taken while the core runs
+  always @(posedge clk) begin
+    if (!core_rst && ev_refused !== (dut.run_q && dut.prism_valid && !dut.prism_token && !dut.prism_ready)) begin
+      $error("ev_refused %b with run %b, prism valid %b, token %b, ready %b", ev_refused, dut.run_q,
+             dut.prism_valid, dut.prism_token, dut.prism_ready);
+      errors++;
+    end
+  end
+
   // Order at the culler input. Every prism of a group must enter before the
   // group's token, and none of the next group.
   int culler_group = 0;
@@ -1107,6 +1119,10 @@
       $error("offered %0d below prisms %0d", offered, prisms);
       errors++;
     end
+    if (offered - prisms - refused < 0) begin
+      $error("offered %0d below prisms %0d plus refused %0d", offered, prisms, refused);
+      errors++;
+    end
     if (!idle) begin
       $error("not idle at the end");
       errors++;
@@ -1121,8 +1137,8 @@
       $fdisplay(dump_file, "C %0d %0d", prisms, survivors);
       $fclose(dump_file);
     end
-    $display("prisms %0d offered %0d survivors %0d framing %0d cycles %0d emission-to-decision %0d",
-             prisms, offered, survivors, framing, cycle, first_decision - first_item);
+    $display("prisms %0d offered %0d survivors %0d refused %0d framing %0d cycles %0d emission-to-decision %0d",
+             prisms, offered, survivors, refused, framing, cycle, first_decision - first_item);
     if (prism_cycle.size() >= 10) begin
       int low;
       int high;
