deliberate test bug: each slot takes the mask bit of the next channel
Apply with patch -p1 to the release 1.1 RTL; the testbench must fail.

--- a/build/txpwm_mask/src/rtl/txpwm_sequencer.sv
+++ b/build/txpwm_mask/src/rtl/txpwm_sequencer.sv
@@ -177,7 +177,7 @@
     for (genvar channel = 0; channel < SLOTS; channel++) begin : g_slot
       assign lane_delays[channel] = delay[(lane*SLOTS + channel)*DELAY_BITS +: DELAY_BITS];
       assign lane_apods[channel] = apod[(lane*SLOTS + channel)*APOD_BITS +: APOD_BITS];
-      assign lane_masks[channel] = mask[lane*SLOTS + channel];
+      assign lane_masks[channel] = mask[(lane*SLOTS + channel + 1) % CHANNELS];
     end
 
     // Count each lane with its own incrementer, so that synthesis cannot merge the copies and no count bit
