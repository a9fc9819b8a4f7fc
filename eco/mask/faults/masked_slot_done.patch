deliberate test bug: a masked slot counts as done, so busy falls without waiting for it
Apply with patch -p1 to the release 1.1 RTL; the testbench must fail.

--- a/build/txpwm_mask/src/rtl/txpwm_sequencer.sv
+++ b/build/txpwm_mask/src/rtl/txpwm_sequencer.sv
@@ -257,7 +257,7 @@
         valid_q <= 1'b0;
         first_q <= 1'b0;
       end else begin
-        done_address_q <= ~pending;
+        done_address_q <= ~pending | lane_masks[slot_q];
         valid_address_q <= sent;
         first_address_q <= sent & (index_q == FIRST_INDEX);
         valid_macro_q <= valid_address_q;
