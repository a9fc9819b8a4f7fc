diff --git a/rtl/txpwm.sv b/rtl/txpwm.sv
index a62df4e..44919f2 100644
--- a/rtl/txpwm.sv
+++ b/rtl/txpwm.sv
@@ -43,6 +43,7 @@ module txpwm
   logic [MINPW_BITS-1:0]          min_pulse;
   logic [CHANNELS*DELAY_BITS-1:0] delay;
   logic [CHANNELS*APOD_BITS-1:0]  apod;
+  logic [CHANNELS-1:0]            mask;
 
   logic                           table_write_wave;
   logic                           table_write_carrier;
@@ -140,6 +141,7 @@ module txpwm
     .min_pulse          (min_pulse),
     .delay              (delay),
     .apod               (apod),
+    .mask               (mask),
     .table_write_wave   (table_write_wave),
     .table_write_carrier(table_write_carrier),
     .table_read_wave    (table_read_wave),
@@ -158,6 +160,7 @@ module txpwm
     .abort          (abort),
     .delay          (delay),
     .apod           (apod),
+    .mask           (mask),
     .step           (step),
     .busy           (busy),
     .overrun_set    (overrun_set),
diff --git a/rtl/txpwm_regfile.sv b/rtl/txpwm_regfile.sv
index 1b5cbc1..802e3bb 100644
--- a/rtl/txpwm_regfile.sv
+++ b/rtl/txpwm_regfile.sv
@@ -22,6 +22,7 @@ module txpwm_regfile
   output logic [MINPW_BITS-1:0]            min_pulse,
   output logic [CHANNELS*DELAY_BITS-1:0]   delay,
   output logic [CHANNELS*APOD_BITS-1:0]    apod,
+  output logic [CHANNELS-1:0]              mask,
 
   output logic                             table_write_wave,
   output logic                             table_write_carrier,
@@ -48,6 +49,10 @@ module txpwm_regfile
   logic                       hit_apod_q;
   logic                       hit_wave_q;
   logic                       hit_carrier_q;
+  logic                       hit_mask_low;
+  logic                       hit_mask_high;
+  logic                       hit_mask;
+  logic                       mask_read;
   logic                       hit_table;
   logic                       hit_config;
   logic                       known;
@@ -67,6 +72,9 @@ module txpwm_regfile
   logic                       overrun_q;
   logic [MINPW_BITS-1:0]      min_pulse_q;
   logic [LANE_BITS-1:0]       rbsel_q;
+  logic [HALF_CHANNELS-1:0]   mask_low_q;
+  logic [HALF_CHANNELS-1:0]   mask_high_q;
+  logic [HALF_CHANNELS-1:0]   mask_read_data;
   logic [LANES-1:0]           rbsel_lane_q;
   logic [4:1]                 read_pipe_q;
   logic                       channel_read_start;
@@ -127,6 +135,15 @@ module txpwm_regfile
   assign config_write = pending_q & access_write & ~busy;
   assign table_read_start = perform_read & hit_table;
 
+  // Decode the mask registers in the commit cycle from the held address, apart from the other registers' decode,
+  // refusal and read. The mask was added as an ECO on the routed top, and this leaves every other register's
+  // next state as it was, so only the mask flops and the answer registers take new logic.
+  assign hit_mask_low = access_address == 10'd5;
+  assign hit_mask_high = access_address == 10'd6;
+  assign hit_mask = hit_mask_low | hit_mask_high;
+  assign mask_read = pending_q & ~access_write & hit_mask;
+  assign mask_read_data = hit_mask_low ? mask_low_q : mask_high_q;
+
   // Control and status
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -158,6 +175,22 @@ module txpwm_regfile
     end
   end
 
+  // Transmit channel masks
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      mask_low_q <= '0;
+      mask_high_q <= '0;
+    end else begin
+      if (config_write & hit_mask_low) begin
+        mask_low_q <= access_wdata[HALF_CHANNELS-1:0];
+      end
+      if (config_write & hit_mask_high) begin
+        mask_high_q <= access_wdata[HALF_CHANNELS-1:0];
+      end
+    end
+  end
+
+  assign mask = {mask_high_q, mask_low_q};
   assign enable = enable_q;
   assign abort = perform_write & hit_ctrl_q & access_wdata[1];
   assign min_pulse = min_pulse_q;
@@ -352,11 +385,18 @@ module txpwm_regfile
   end
 
   always_ff @(posedge clk) begin
-    response_error <= pending_q & error;
+    // A mask access is refused only as a write while busy
+    if (hit_mask) begin
+      response_error <= pending_q & busy & access_write;
+    end else begin
+      response_error <= pending_q & error;
+    end
     if (read_pipe_q[4]) begin
       response_rdata <= table_rdata;
     end else if (channel_read_q | (perform_read & ~channel_read_start)) begin
       response_rdata <= register_rdata;
+    end else if (mask_read) begin
+      response_rdata <= 32'(mask_read_data);
     end else begin
       response_rdata <= '0;
     end
diff --git a/rtl/txpwm_sequencer.sv b/rtl/txpwm_sequencer.sv
index 4ea3796..234c1c0 100644
--- a/rtl/txpwm_sequencer.sv
+++ b/rtl/txpwm_sequencer.sv
@@ -11,6 +11,7 @@ module txpwm_sequencer
   input  logic                            abort,
   input  logic [CHANNELS*DELAY_BITS-1:0]  delay,
   input  logic [CHANNELS*APOD_BITS-1:0]   apod,
+  input  logic [CHANNELS-1:0]             mask,
   input  logic [TILES*STEP_BITS-1:0]      step,
   output logic                            busy,
   output logic                            overrun_set,
@@ -130,6 +131,7 @@ module txpwm_sequencer
     logic signed [COUNT_BITS-1:0]   lane_count_q;
     logic [DELAY_BITS-1:0]          lane_delays [SLOTS];
     logic [APOD_BITS-1:0]           lane_apods [SLOTS];
+    logic [SLOTS-1:0]               lane_masks;
     logic [SLOT_BITS-1:0]           slot;
     logic [DELAY_BITS-1:0]          channel_delay;
     logic [SLOT_BITS-1:0]           delay_low;
@@ -154,6 +156,7 @@ module txpwm_sequencer
     logic                           started;
     logic                           pending;
     logic                           active;
+    logic                           sent;
     logic                           in_table;
 
     logic                           done_address_q;
@@ -174,6 +177,7 @@ module txpwm_sequencer
     for (genvar channel = 0; channel < SLOTS; channel++) begin : g_slot
       assign lane_delays[channel] = delay[(lane*SLOTS + channel)*DELAY_BITS +: DELAY_BITS];
       assign lane_apods[channel] = apod[(lane*SLOTS + channel)*APOD_BITS +: APOD_BITS];
+      assign lane_masks[channel] = mask[lane*SLOTS + channel];
     end
 
     // Count each lane with its own incrementer, so that synthesis cannot merge the copies and no count bit
@@ -234,6 +238,9 @@ module txpwm_sequencer
     assign active = pending & (index_q >= FIRST_INDEX);
     assign in_table = index_q[INDEX_BITS-1:ADDR_BITS] == '0;
 
+    // A masked slot plays its intervals with valid and first low, so that busy and drain are unchanged
+    assign sent = active & ~lane_masks[slot_q];
+
     assign read[lane] = run_q;
     assign zero[lane] = aborted_offset_q | ~in_table;
     assign wave_address[lane*ADDR_BITS +: ADDR_BITS] = index_q[ADDR_BITS-1:0];
@@ -251,8 +258,8 @@ module txpwm_sequencer
         first_q <= 1'b0;
       end else begin
         done_address_q <= ~pending;
-        valid_address_q <= active;
-        first_address_q <= active & (index_q == FIRST_INDEX);
+        valid_address_q <= sent;
+        first_address_q <= sent & (index_q == FIRST_INDEX);
         valid_macro_q <= valid_address_q;
         first_macro_q <= first_address_q;
         valid_q <= valid_macro_q;
