// Lane bounds stage

module txpwm_lane_bounds
  import txpwm_pkg::*;
(
  input  logic             clk,
  input  logic             scan_mode,
  input  logic [17:0]      point,
  input  logic             first,
  input  logic [SLOTS-1:0] point_select,
  input  logic [SLOTS-1:0] point_write,
  output logic [17:0]      remainder_a,
  output logic [17:0]      remainder_b,
  output logic             sign_a,
  output logic             sign_b,
  output logic [5:0]       quotient_a,
  output logic [5:0]       quotient_b,
  output logic [16:0]      denominator,
  output logic [2:0]       level_start,
  output logic             rising,
  output logic [1:0]       crossings
);

  localparam logic [17:0] CLEARED_POINT = 18'd32768;

  logic [17:0] point_bank [SLOTS];
  logic [17:0] stored_point;
  logic [17:0] start_point;
  logic [2:0] level_begin;
  logic [2:0] level_end;
  logic [2:0] level_span;
  logic step_up;
  logic [16:0] rise;
  logic [16:0] fall;
  logic [13:0] distance_up;
  logic [14:0] distance_down;
  logic [17:0] up_a;
  logic [17:0] up_b;
  logic [17:0] down_a;
  logic [17:0] down_b;
  logic [17:0] first_a;
  logic [17:0] first_b;
  logic [16:0] remainder_low_a;
  logic [16:0] remainder_low_b;
  logic remainder_sign_a;
  logic remainder_sign_b;

  // count thresholds 0, 16384, 32768 and 49152 strictly below a point
  function automatic logic [2:0] level_of(input logic [17:0] value);
    logic signed [17:0] value_signed;
    value_signed = $signed(value);
    level_of = 3'(value_signed > 18'sd0) + 3'(value_signed > 18'sd16384) + 3'(value_signed > 18'sd32768) + 3'(value_signed > 18'sd49152);
  endfunction

  // store the last point of each channel
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_bank
    logic bank_clk;
    logic [17:0] stored;

    txpwm_clock_gate u_gate (
      .clk      (clk),
      .enable   (point_write[slot]),
      .scan_mode(scan_mode),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      stored <= point;
    end

    assign point_bank[slot] = stored;
  end

  // Read the channel's previous point in stage 1. Its last write lies a whole round of slots back, and the
  // write in this cycle belongs to another channel.
  always_comb begin
    stored_point = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      stored_point = stored_point | (point_bank[slot] & {18{point_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    start_point <= first ? CLEARED_POINT : stored_point;
  end

  // find the levels and the direction
  assign level_begin = level_of(start_point);
  assign level_end = level_of(point);
  assign step_up = level_end > level_begin;
  assign level_span = step_up ? level_end - level_begin : level_begin - level_end;

  // The denominator is below 2^17, so 17-bit differences give it exactly
  assign rise = point[16:0] - start_point[16:0];
  assign fall = start_point[16:0] - point[16:0];

  // measure the distance to the first threshold in each direction
  assign distance_up = 14'd0 - start_point[13:0];
  assign distance_down = (start_point[13:0] == 14'd0) ? 15'd16384 : {1'b0, start_point[13:0]};

  // Take the first divide step for both directions at once, so that it does not wait for the direction
  assign up_a = {3'd0, distance_up, 1'b0} - point + start_point;
  assign up_b = {3'd0, distance_up, 1'b0} + 18'd32768 - point + start_point;
  assign down_a = {2'd0, distance_down, 1'b0} - start_point + point;
  assign down_b = {2'd0, distance_down, 1'b0} + 18'd32768 - start_point + point;
  assign first_a = step_up ? up_a : down_a;
  assign first_b = step_up ? up_b : down_b;

  // Keep each remainder's sign and a copy of it for the upper half of the next divide step, since one register
  // could not drive the whole step within the fanout limit
  (* keep *)
  always_ff @(posedge clk) begin
    remainder_sign_a <= first_a[17];
    remainder_sign_b <= first_b[17];
    sign_a <= first_a[17];
    sign_b <= first_b[17];
  end

  assign remainder_a = {remainder_sign_a, remainder_low_a};
  assign remainder_b = {remainder_sign_b, remainder_low_b};

  always_ff @(posedge clk) begin
    remainder_low_a <= first_a[16:0];
    remainder_low_b <= first_b[16:0];
    quotient_a <= {5'd0, ~first_a[17]};
    quotient_b <= {5'd0, ~first_b[17]};
    denominator <= step_up ? rise : fall;
    level_start <= level_begin;
    rising <= step_up;
    crossings <= (level_span > 3'd2) ? 2'd2 : level_span[1:0];
  end

endmodule
