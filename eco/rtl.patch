--- a/rtl/dsc_frustum_culler.sv
+++ b/rtl/dsc_frustum_culler.sv
@@ -46,6 +46,7 @@
   output logic         ev_prism,
   output logic         ev_offered,
   output logic         ev_survivor,
+  output logic         ev_refused,
   output logic         idle
 );
 
@@ -375,6 +376,7 @@
   assign ev_prism = run & accept & ~prism_token;
   assign ev_offered = run & (prism_valid ? ~prism_token : prism_withheld);
   assign ev_survivor = run & decide_valid & ~decide_meta.token & decide_survive;
+  assign ev_refused = run & prism_valid & ~prism_token & ~prism_ready;
 
   assign idle = ~valid1 & ~valid2 & ~valid3 & ~valid4 & ~decide_valid
                 & (out_count == 4'd0) & (held == 2'b00);
--- a/rtl/dsc_pkg.sv
+++ b/rtl/dsc_pkg.sv
@@ -97,7 +97,8 @@
   localparam logic [11:0] REG_DROPPED = 12'h020;
   localparam logic [11:0] REG_STALL_CYCLES = 12'h024;
   localparam logic [11:0] REG_ID = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'h4453_4301;
-  localparam int COUNTERS = 6;
+  localparam logic [11:0] REG_REFUSED_CYCLES = 12'h02C;
+  localparam logic [31:0] ID_VALUE = 32'h4453_4302;
+  localparam int COUNTERS = 7;
 
 endpackage
--- a/rtl/dsc_prism_path.sv
+++ b/rtl/dsc_prism_path.sv
@@ -21,6 +21,7 @@
   output logic         ev_prism,
   output logic         ev_offered,
   output logic         ev_survivor,
+  output logic         ev_refused,
   output logic         err_tri_framing,
   output logic         idle
 );
@@ -182,6 +183,7 @@
     .ev_prism(ev_prism),
     .ev_offered(ev_offered),
     .ev_survivor(ev_survivor),
+    .ev_refused(ev_refused),
     .idle(culler_idle)
   );
 
--- a/rtl/dsc_regs.sv
+++ b/rtl/dsc_regs.sv
@@ -34,6 +34,7 @@
   input  logic        ev_prism,
   input  logic        ev_offered,
   input  logic        ev_survivor,
+  input  logic        ev_refused,
   input  logic        ev_candidate,
   input  logic        ev_dropped,
   input  logic        stalled,
@@ -182,6 +183,7 @@
       REG_DROPPED: read_value = counter[4];
       REG_STALL_CYCLES: read_value = counter[5];
       REG_ID: read_value = ID_VALUE;
+      REG_REFUSED_CYCLES: read_value = counter[6];
       default: read_value = '0;
     endcase
   end
@@ -203,7 +205,7 @@
   end
 
   assign error_event = {err_group_overflow, err_tri_framing};
-  assign counter_event = {stalled, ev_dropped, ev_candidate, ev_survivor, ev_offered, ev_prism};
+  assign counter_event = {ev_refused, stalled, ev_dropped, ev_candidate, ev_survivor, ev_offered, ev_prism};
   assign status_enable = status_reset | ctrl_write | (|error_clear) | (|counter_clear) | (|error_event) | (|counter_event);
 
   dsc_clock_gate u_status_clock_gate (
--- a/rtl/dsc_top.sv
+++ b/rtl/dsc_top.sv
@@ -111,6 +111,7 @@
   logic        ev_prism;
   logic        ev_offered;
   logic        ev_survivor;
+  logic        ev_refused;
   logic        err_tri_framing;
   logic        prism_idle;
 
@@ -136,6 +137,7 @@
     .ev_prism(ev_prism),
     .ev_offered(ev_offered),
     .ev_survivor(ev_survivor),
+    .ev_refused(ev_refused),
     .err_tri_framing(err_tri_framing),
     .idle(prism_idle)
   );
@@ -287,6 +289,7 @@
     .ev_prism(ev_prism),
     .ev_offered(ev_offered),
     .ev_survivor(ev_survivor),
+    .ev_refused(ev_refused),
     .ev_candidate(ev_candidate),
     .ev_dropped(ev_dropped),
     .stalled(stalled),
