// Ready time check of the level search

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
  logic [7:0]                 inverted [3];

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

  // Repeat the latest-of-three choice with its middle comparison inverted
  function automatic logic [7:0] latest_inverted(input logic [7:0] one, input logic [7:0] other,
                                                 input logic [7:0] third);
    if ((one > other) && (one > third)) begin
      return one;
    end else if ((one > other) && (other > third)) begin
      return other;
    end else begin
      return third;
    end
  endfunction

  // The changed choice must give the same time, after a first step in the first segment, wherever a valid
  // interval uses it
  always_comb begin
    for (int second = 0; second < 3; second++) begin
      inverted[second] = latest_inverted(dut.u_prepare.u_search.segment_start_pulse[second],
                                         dut.u_prepare.u_search.segment_start_double[0],
                                         dut.u_prepare.u_search.ready_double);
    end
    if (started && dut.valid_stage[4]) begin
      assert (inverted[0] == dut.u_prepare.u_search.ready_final[0][0]);
      assert (inverted[1] == dut.u_prepare.u_search.ready_final[0][1]);
      assert (inverted[2] == dut.u_prepare.u_search.ready_final[0][2]);
    end
  end

endmodule
