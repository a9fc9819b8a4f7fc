deliberate test bug: a mask write while busy still loads the register, though it ends with PSLVERR
Apply with patch -p1 to the release 1.1 RTL; the testbench must fail.

--- a/build/txpwm_mask/src/rtl/txpwm_regfile.sv
+++ b/build/txpwm_mask/src/rtl/txpwm_regfile.sv
@@ -181,10 +181,10 @@
       mask_low_q <= '0;
       mask_high_q <= '0;
     end else begin
-      if (config_write & hit_mask_low) begin
+      if (pending_q & access_write & hit_mask_low) begin
         mask_low_q <= access_wdata[HALF_CHANNELS-1:0];
       end
-      if (config_write & hit_mask_high) begin
+      if (pending_q & access_write & hit_mask_high) begin
         mask_high_q <= access_wdata[HALF_CHANNELS-1:0];
       end
     end
