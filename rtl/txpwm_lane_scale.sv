// Lane scale stage

module txpwm_lane_scale
  import txpwm_pkg::*;
(
  input  logic                    clk,
  input  logic [SAMPLE_BITS-1:0]  sample,
  input  logic [CARRIER_BITS-1:0] carrier,
  input  logic [APOD_BITS-1:0]    apod,
  output logic [17:0]             point
);

  localparam int WIDTH = 30;
  localparam int DIGITS = (APOD_BITS + 2) / 2;
  localparam int PRODUCT_BITS = SAMPLE_BITS + 2;
  localparam int ROWS = DIGITS + 2;

  // Gather every constant term in one row: the rounding half (2048), the 32768 offset of the point,
  // the +1 of the negated carrier, and the sign-extension correction of each partial product
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] value;
    value = WIDTH'(2048) + WIDTH'(32768 * 4096) + WIDTH'(4096);
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (WIDTH'(1) << (PRODUCT_BITS - 1 + 2 * digit));
    end
    return value;
  endfunction

  // one carry-save adder level
  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] addend_a,
    input logic [WIDTH-1:0] addend_b,
    input logic [WIDTH-1:0] addend_c
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = addend_a ^ addend_b ^ addend_c;
    carry = ((addend_a & addend_b) | (addend_a & addend_c) | (addend_b & addend_c)) << 1;
    return {sum, carry};
  endfunction

  logic [APOD_BITS+2:0] apod_padded;
  logic [DIGITS-1:0] single;
  logic [DIGITS-1:0] double;
  logic [DIGITS-1:0] negate;
  logic [DIGITS-1:0] negate_high;
  logic [WIDTH-1:0] row [ROWS];
  logic [WIDTH-1:0] carrier_row;
  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [3];
  logic [WIDTH-1:0] level4 [2];
  logic [WIDTH-1:0] total;

  // Radix-4 Booth digits of the unsigned apodization, with a zero below bit 0 and two above the top
  assign apod_padded = {2'b00, apod, 1'b0};

  // Register the apodization at the tile input as its digit selects, so that stage 1 starts at the
  // partial product multiplexers
  always_ff @(posedge clk) begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      single[digit] <= apod_padded[2*digit+1] ^ apod_padded[2*digit];
      double[digit] <= (apod_padded[2*digit +: 3] == 3'b100) || (apod_padded[2*digit +: 3] == 3'b011);
    end
  end

  // Keep a second copy of each negate select for the upper half of its partial product, since one register
  // could not drive the whole product within the fanout limit
  (* keep *)
  always_ff @(posedge clk) begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      negate[digit] <= apod_padded[2*digit+2] && !(apod_padded[2*digit+1] && apod_padded[2*digit]);
      negate_high[digit] <= apod_padded[2*digit+2] && !(apod_padded[2*digit+1] && apod_padded[2*digit]);
    end
  end

  // form one partial product per digit
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [PRODUCT_BITS-1:0] magnitude;
    logic [PRODUCT_BITS-1:0] product;

    assign magnitude = single[digit] ? {{2{sample[SAMPLE_BITS-1]}}, sample} : (double[digit] ? {sample[SAMPLE_BITS-1], sample, 1'b0} : '0);
    assign product = magnitude ^ {{(PRODUCT_BITS / 2){negate_high[digit]}}, {(PRODUCT_BITS - PRODUCT_BITS / 2){negate[digit]}}};

    // Invert the sign bit in place of sign extension, and correct for it in the constant row
    assign row[digit] = WIDTH'({~product[PRODUCT_BITS-1], product[PRODUCT_BITS-2:0]}) << (2 * digit);
  end

  // Subtract the carrier as its inverse at bit 12, and put the +1 of each negated digit in the free
  // low bits. The top digit is never negative, because the apodization is unsigned.
  always_comb begin
    carrier_row = {~{4'd0, carrier}, 12'd0};
    for (int digit = 0; digit < DIGITS - 1; digit++) begin
      carrier_row[2*digit] = negate[digit];
    end
  end

  assign row[DIGITS] = carrier_row;

  assign row[DIGITS+1] = constant_row();

  // reduce nine rows to two
  assign {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
  assign {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
  assign {level1[4], level1[5]} = compress(row[6], row[7], row[8]);
  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);

  // add and keep the point bits
  assign total = level4[0] + level4[1];

  always_ff @(posedge clk) begin
    point <= 18'(total >> 12);
  end

endmodule
