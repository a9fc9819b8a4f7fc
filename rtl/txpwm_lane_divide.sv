// Crossing divider stage

module txpwm_lane_divide #(
  parameter int STEPS = 2,
  parameter bit REGISTERED = 1'b1,
  parameter bit SIGN_COPY = 1'b1
) (
  input  logic        clk,
  input  logic [16:0] denominator,
  input  logic [17:0] remainder_a,
  input  logic [17:0] remainder_b,
  input  logic        sign_a,
  input  logic        sign_b,
  input  logic [5:0]  quotient_a,
  input  logic [5:0]  quotient_b,
  output logic [16:0] denominator_next,
  output logic [17:0] remainder_a_next,
  output logic [17:0] remainder_b_next,
  output logic        sign_a_next,
  output logic        sign_b_next,
  output logic [5:0]  quotient_a_next,
  output logic [5:0]  quotient_b_next
);

  logic [17:0] partial_a [STEPS+1];
  logic [17:0] partial_b [STEPS+1];
  logic [5:0] bits_a [STEPS+1];
  logic [5:0] bits_b [STEPS+1];

  // One non-restoring step. The upper half of the result takes the remainder's sign from its own copy.
  function automatic logic [17:0] divide_step(input logic [17:0] remainder, input logic sign_high,
                                              input logic [16:0] divisor);
    logic [17:0] doubled;
    logic [17:0] sum;
    logic [17:0] difference;
    doubled = {remainder[16:0], 1'b0};
    sum = doubled + {1'b0, divisor};
    difference = doubled - {1'b0, divisor};
    divide_step = {sign_high ? sum[17:9] : difference[17:9], remainder[17] ? sum[8:0] : difference[8:0]};
  endfunction

  // Remainders stay within plus or minus the denominator, so 18 signed bits hold them and a
  // numerator equal to the denominator gives all ones, which is the saturation at 63
  always_comb begin
    partial_a[0] = remainder_a;
    partial_b[0] = remainder_b;
    bits_a[0] = quotient_a;
    bits_b[0] = quotient_b;
    for (int step = 0; step < STEPS; step++) begin
      partial_a[step+1] = divide_step(partial_a[step], (step == 0) ? sign_a : partial_a[step][17], denominator);
      partial_b[step+1] = divide_step(partial_b[step], (step == 0) ? sign_b : partial_b[step][17], denominator);
      bits_a[step+1] = {bits_a[step][4:0], ~partial_a[step+1][17]};
      bits_b[step+1] = {bits_b[step][4:0], ~partial_b[step+1][17]};
    end
  end

  // Register the results, or hand them on within the stage where the level selector starts beside the
  // last step
  if (REGISTERED) begin : g_register
    logic [16:0] remainder_low_a;
    logic [16:0] remainder_low_b;
    logic remainder_sign_a;
    logic remainder_sign_b;

    always_ff @(posedge clk) begin
      denominator_next <= denominator;
      remainder_low_a <= partial_a[STEPS][16:0];
      remainder_low_b <= partial_b[STEPS][16:0];
      quotient_a_next <= bits_a[STEPS];
      quotient_b_next <= bits_b[STEPS];
    end

    assign remainder_a_next = {remainder_sign_a, remainder_low_a};
    assign remainder_b_next = {remainder_sign_b, remainder_low_b};

    // Keep each remainder's sign and a copy of it where the next stage's first step forms every bit, the copy
    // for the upper half of that step
    if (SIGN_COPY) begin : g_sign
      (* keep *)
      always_ff @(posedge clk) begin
        remainder_sign_a <= partial_a[STEPS][17];
        remainder_sign_b <= partial_b[STEPS][17];
        sign_a_next <= partial_a[STEPS][17];
        sign_b_next <= partial_b[STEPS][17];
      end
    end else begin : g_one_sign
      always_ff @(posedge clk) begin
        remainder_sign_a <= partial_a[STEPS][17];
        remainder_sign_b <= partial_b[STEPS][17];
      end

      assign sign_a_next = remainder_sign_a;
      assign sign_b_next = remainder_sign_b;
    end
  end else begin : g_pass
    logic unused_clk;

    // no clock without registers
    assign unused_clk = clk;
    assign denominator_next = denominator;
    assign remainder_a_next = partial_a[STEPS];
    assign remainder_b_next = partial_b[STEPS];
    assign sign_a_next = partial_a[STEPS][17];
    assign sign_b_next = partial_b[STEPS][17];
    assign quotient_a_next = bits_a[STEPS];
    assign quotient_b_next = bits_b[STEPS];
  end

endmodule
