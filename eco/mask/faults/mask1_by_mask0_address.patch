deliberate test bug: MASK1 is decoded at the MASK0 address 0x014
Apply with patch -p1 to the release 1.1 RTL; the testbench must fail.

--- a/build/txpwm_mask/src/rtl/txpwm_regfile.sv
+++ b/build/txpwm_mask/src/rtl/txpwm_regfile.sv
@@ -139,7 +139,7 @@
   // refusal and read. The mask was added as an ECO on the routed top, and this leaves every other register's
   // next state as it was, so only the mask flops and the answer registers take new logic.
   assign hit_mask_low = access_address == 10'd5;
-  assign hit_mask_high = access_address == 10'd6;
+  assign hit_mask_high = access_address == 10'd5;
   assign hit_mask = hit_mask_low | hit_mask_high;
   assign mask_read = pending_q & ~access_write & hit_mask;
   assign mask_read_data = hit_mask_low ? mask_low_q : mask_high_q;
