deliberate test bug: the first tag is masked by the slot of the offset stage, one count ahead of the address stage
Apply with patch -p1 to the release 1.1 RTL; the testbench must fail.

--- a/build/txpwm_mask/src/rtl/txpwm_sequencer.sv
+++ b/build/txpwm_mask/src/rtl/txpwm_sequencer.sv
@@ -259,7 +259,7 @@
       end else begin
         done_address_q <= ~pending;
         valid_address_q <= sent;
-        first_address_q <= sent & (index_q == FIRST_INDEX);
+        first_address_q <= active & ~lane_masks[slot] & (index_q == FIRST_INDEX);
         valid_macro_q <= valid_address_q;
         first_macro_q <= first_address_q;
         valid_q <= valid_macro_q;
