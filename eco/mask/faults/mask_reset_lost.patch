deliberate test bug: rst_n no longer clears the mask registers
Apply with patch -p1 to the release 1.1 RTL; the testbench must fail.

--- a/build/txpwm_mask/src/rtl/txpwm_regfile.sv
+++ b/build/txpwm_mask/src/rtl/txpwm_regfile.sv
@@ -178,8 +178,6 @@
   // Transmit channel masks
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      mask_low_q <= '0;
-      mask_high_q <= '0;
     end else begin
       if (config_write & hit_mask_low) begin
         mask_low_q <= access_wdata[HALF_CHANNELS-1:0];
