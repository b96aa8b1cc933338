deliberate test bug: ev_refused counts the prisms that the culler takes instead of those it refuses.
The sign-off testbench must fail with it. It patches the copy that make eco-src writes, with
patch -p1 from the project root, or with patch -p4 inside build/eco/src where build is a link.

--- a/build/eco/src/rtl/dsc_frustum_culler.sv
+++ b/build/eco/src/rtl/dsc_frustum_culler.sv
@@ -376,7 +376,7 @@
   assign ev_prism = run & accept & ~prism_token;
   assign ev_offered = run & (prism_valid ? ~prism_token : prism_withheld);
   assign ev_survivor = run & decide_valid & ~decide_meta.token & decide_survive;
-  assign ev_refused = run & prism_valid & ~prism_token & ~prism_ready;
+  assign ev_refused = run & prism_valid & ~prism_token & prism_ready;
 
   assign idle = ~valid1 & ~valid2 & ~valid3 & ~valid4 & ~decide_valid
                 & (out_count == 4'd0) & (held == 2'b00);
