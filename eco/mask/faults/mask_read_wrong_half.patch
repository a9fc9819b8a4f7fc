deliberate test bug: a read of MASK0 returns MASK1, and a read of MASK1 returns MASK0
Apply with patch -p1 to the release 1.1 RTL; the testbench must fail.

--- a/build/txpwm_mask/src/rtl/txpwm_regfile.sv
+++ b/build/txpwm_mask/src/rtl/txpwm_regfile.sv
@@ -142,7 +142,7 @@
   assign hit_mask_high = access_address == 10'd6;
   assign hit_mask = hit_mask_low | hit_mask_high;
   assign mask_read = pending_q & ~access_write & hit_mask;
-  assign mask_read_data = hit_mask_low ? mask_low_q : mask_high_q;
+  assign mask_read_data = hit_mask_low ? mask_high_q : mask_low_q;
 
   // Control and status
   always_ff @(posedge clk) begin
