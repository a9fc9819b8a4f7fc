deliberate test bug: the sequencer sends the slots whose mask bit is 1 and holds the others idle
Apply with patch -p1 to the release 1.1 RTL; the testbench must fail.

--- a/build/txpwm_mask/src/rtl/txpwm_sequencer.sv
+++ b/build/txpwm_mask/src/rtl/txpwm_sequencer.sv
@@ -239,7 +239,7 @@
     assign in_table = index_q[INDEX_BITS-1:ADDR_BITS] == '0;
 
     // A masked slot plays its intervals with valid and first low, so that busy and drain are unchanged
-    assign sent = active & ~lane_masks[slot_q];
+    assign sent = active & lane_masks[slot_q];
 
     assign read[lane] = run_q;
     assign zero[lane] = aborted_offset_q | ~in_table;
