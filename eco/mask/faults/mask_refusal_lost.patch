deliberate test bug: a mask write while busy ends with OKAY, though it has no effect
Apply with patch -p1 to the release 1.1 RTL; the testbench must fail.

--- a/build/txpwm_mask/src/rtl/txpwm_regfile.sv
+++ b/build/txpwm_mask/src/rtl/txpwm_regfile.sv
@@ -387,7 +387,7 @@
   always_ff @(posedge clk) begin
     // A mask access is refused only as a write while busy
     if (hit_mask) begin
-      response_error <= pending_q & busy & access_write;
+      response_error <= 1'b0;
     end else begin
       response_error <= pending_q & error;
     end
