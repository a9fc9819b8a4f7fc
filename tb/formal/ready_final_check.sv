// Step check of the level search before the boundary

module ready_final_check
  import txpwm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [SAMPLE_BITS-1:0]  sample,
  input  logic [CARRIER_BITS-1:0] carrier,
  input  logic [APOD_BITS-1:0]    apod,
  input  logic                    valid,
  input  logic                    first,
  input  logic [SLOT_BITS-1:0]    slot,
  input  logic [SLOT_BITS-1:0]    phase,
  input  logic [MINPW_BITS-1:0]   min_pulse
);

  // An interval reaches the level search four cycles after the lane takes it. MINPW is written only while the
  // block is idle, long after the last interval has left the lane.
  localparam int QUIET_CYCLES = 4;

  logic [MINPW_BITS-1:0]      lane_pulse [3];
  logic [CODE_BITS*SLOTS-1:0] code;
  logic [MINPW_BITS-1:0]      pulse_before;
  logic [3:0]                 quiet;
  logic                       started;
  logic [SLOT_BITS-1:0]       phase_stage5;
  logic [6:0]                 reference_end [3];
  logic                       reference_found_first;
  logic [5:0]                 reference_time_first;
  logic [2:0]                 reference_level_first;
  logic [6:0]                 reference_ready_first;
  logic [7:0]                 reference_ready_first_pulse;
  logic                       reference_found_second;
  logic [5:0]                 reference_time_second;
  logic [2:0]                 reference_level_second;
  logic [6:0]                 reference_ready_second;

  initial started = 1'b0;

  assign lane_pulse[0] = min_pulse;
  assign lane_pulse[1] = min_pulse;
  assign lane_pulse[2] = min_pulse;

  txpwm_lane dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(1'b0),
    .sample   (sample),
    .carrier  (carrier),
    .apod     (apod),
    .valid    (valid),
    .first    (first),
    .slot     (slot),
    .phase    (phase),
    .min_pulse(lane_pulse),
    .code     (code)
  );

  // Count the cycles since the lane last took a valid interval
  always_ff @(posedge clk) begin
    started <= 1'b1;
    pulse_before <= min_pulse;
    if (valid) begin
      quiet <= '0;
    end else if (quiet != 4'(QUIET_CYCLES)) begin
      quiet <= quiet + 4'd1;
    end
  end

  // Change the pulse width only while the lane is empty; the check task pulse_anytime drops this
  always_comb begin
    if (!started) begin
      assume (quiet == '0);
    end
`ifndef PULSE_ANYTIME
    else if (min_pulse != pulse_before) begin
      assume (quiet == 4'(QUIET_CYCLES) && !valid);
    end
`endif
  end

  // Register the phase once more, for the boundary that the one-stage search reads in stage 5
  always_ff @(posedge clk) begin
    phase_stage5 <= dut.u_prepare.phase;
  end

  assign reference_end[0] = dut.u_prepare.end_first_q;
  assign reference_end[1] = dut.u_prepare.end_second_q;
  assign reference_end[2] = 7'(phase_stage5) << (6 - SLOT_BITS);

  // Search the same registered segments in one stage, with every comparison in stage 5
  level_search_reference u_reference (
    .segment_start       (dut.u_prepare.segment_start),
    .segment_end         (reference_end),
    .segment_start_pulse (dut.u_prepare.segment_start_pulse),
    .segment_start_double(dut.u_prepare.segment_start_double),
    .segment_level       (dut.u_prepare.segment_level),
    .level               (dut.u_prepare.level_q),
    .ready               (8'(dut.u_prepare.ready_q)),
    .ready_pulse         (dut.u_prepare.ready_pulse_q),
    .ready_double        (dut.u_prepare.ready_double_q),
    .found_first         (reference_found_first),
    .time_first          (reference_time_first),
    .level_first         (reference_level_first),
    .ready_first         (reference_ready_first),
    .ready_first_pulse   (reference_ready_first_pulse),
    .found_second        (reference_found_second),
    .time_second         (reference_time_second),
    .level_second        (reference_level_second),
    .ready_second        (reference_ready_second)
  );

  // The steps that stage 5 picks from the comparisons of stage 4 must be those of the one-stage search in every
  // valid interval
  always_comb begin
    if (started && dut.valid_stage[4]) begin
      assert (dut.u_prepare.found_first == reference_found_first);
      assert (dut.u_prepare.time_first == reference_time_first);
      assert (dut.u_prepare.level_first == reference_level_first);
      assert (dut.u_prepare.ready_first == reference_ready_first);
      assert (dut.u_prepare.ready_first_pulse == reference_ready_first_pulse);
      assert (dut.u_prepare.found_second == reference_found_second);
      assert (dut.u_prepare.time_second == reference_time_second);
      assert (dut.u_prepare.level_second == reference_level_second);
      assert (dut.u_prepare.ready_second == reference_ready_second);
    end
  end

endmodule
