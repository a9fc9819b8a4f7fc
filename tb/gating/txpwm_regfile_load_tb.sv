// Register file load check
`timescale 1ns/1ps

module txpwm_regfile_load_tb;
  import txpwm_pkg::*;

  localparam int GROUPS = 2 * CHANNELS + 4;

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           access = 1'b0;
  logic                           access_write = 1'b0;
  logic [9:0]                     access_address = '0;
  logic [15:0]                    access_wdata = '0;
  logic                           response;
  logic [31:0]                    response_rdata;
  logic                           response_error;
  logic                           busy = 1'b0;
  logic                           enable;
  logic                           abort;
  logic [TILES*STEP_BITS-1:0]     step;
  logic [MINPW_BITS-1:0]          min_pulse;
  logic [CHANNELS*DELAY_BITS-1:0] delay;
  logic [CHANNELS*APOD_BITS-1:0]  apod;
  logic [CHANNELS-1:0]            mask;
  logic                           table_write_wave;
  logic                           table_write_carrier;
  logic                           table_read_wave;
  logic                           table_read_carrier;
  logic [ADDR_BITS-1:0]           table_address;
  logic [SAMPLE_BITS-1:0]         table_data;

  int errors = 0;
  int group_count = GROUPS;
  logic [15:0] expected [GROUPS];
  logic [31:0] random_state = 32'h1357_9bdf;

  txpwm_regfile u_regfile (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (1'b0),
    .access             (access),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .response           (response),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .busy               (busy),
    .overrun_set        (1'b0),
    .enable             (enable),
    .abort              (abort),
    .step               (step),
    .min_pulse          (min_pulse),
    .delay              (delay),
    .apod               (apod),
    .mask               (mask),
    .table_write_wave   (table_write_wave),
    .table_write_carrier(table_write_carrier),
    .table_read_wave    (table_read_wave),
    .table_read_carrier (table_read_carrier),
    .table_address      (table_address),
    .table_data         (table_data),
    .wave_data          ('0),
    .carrier_data       ('0)
  );

  always #5 clk = ~clk;

  function automatic logic [15:0] random_half();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[15:0];
  endfunction

  // Group g: DELAY[g] for g < 32, APOD[g - 32] up to 63, then STEP, MINPW, MASK0 and MASK1
  function automatic string group_name(int group);
    if (group < CHANNELS)
      return $sformatf("DELAY[%0d]", group);
    if (group < 2 * CHANNELS)
      return $sformatf("APOD[%0d]", group - CHANNELS);
    case (group - 2 * CHANNELS)
      0: return "STEP";
      1: return "MINPW";
      2: return "MASK0";
      default: return "MASK1";
    endcase
  endfunction

  function automatic logic [9:0] group_address(int group);
    if (group < CHANNELS)
      return 10'h040 + 10'(group);
    if (group < 2 * CHANNELS)
      return 10'h080 + 10'(group - CHANNELS);
    case (group - 2 * CHANNELS)
      0: return 10'd2;
      1: return 10'd3;
      2: return 10'd5;
      default: return 10'd6;
    endcase
  endfunction

  function automatic logic [15:0] group_bits(int group);
    if (group < CHANNELS)
      return 16'h1fff;
    if (group < 2 * CHANNELS)
      return 16'h0fff;
    case (group - 2 * CHANNELS)
      0: return 16'h00ff;
      1: return 16'h003f;
      default: return 16'hffff;
    endcase
  endfunction

  // Every copy of a group's register, as the outputs show it; copies that disagree give all ones
  function automatic logic [15:0] group_value(int group);
    logic [15:0] value;
    if (group < CHANNELS)
      return 16'(delay[group*DELAY_BITS +: DELAY_BITS]);
    if (group < 2 * CHANNELS)
      return 16'(apod[(group - CHANNELS)*APOD_BITS +: APOD_BITS]);
    case (group - 2 * CHANNELS)
      0: begin
        value = 16'(step[STEP_BITS-1:0]);
        for (int tile = 1; tile < TILES; tile++)
          if (16'(step[tile*STEP_BITS +: STEP_BITS]) != value)
            value = 16'hffff;
        return value;
      end
      1: return 16'(min_pulse);
      2: return mask[15:0];
      default: return mask[31:16];
    endcase
  endfunction

  // Compare every group with what it must hold
  function automatic void check_all(string when);
    for (int group = 0; group < group_count; group++) begin
      if (group_value(group) != expected[group]) begin
        errors++;
        if (errors <= 20)
          $display("ERROR %s: %s holds 0x%04h, expected 0x%04h", when, group_name(group), group_value(group),
                   expected[group]);
      end
    end
  endfunction

  // Pulse access as the bridge does, with the address and data held, and wait for the answer
  task automatic write_group(int group, logic [15:0] data, bit refused);
    int cycles;
    @(negedge clk);
    access = 1'b1;
    access_write = 1'b1;
    access_address = group_address(group);
    access_wdata = data;
    @(negedge clk);
    access = 1'b0;
    cycles = 0;
    while (!response) begin
      @(negedge clk);
      cycles++;
      if (cycles > 10) begin
        errors++;
        $display("ERROR %s write: no response", group_name(group));
        return;
      end
    end
    if (response_error != refused) begin
      errors++;
      $display("ERROR %s write: response error %0d, expected %0d", group_name(group), response_error, refused);
    end
    if (!refused)
      expected[group] = data & group_bits(group);
    if (refused)
      check_all($sformatf("when the %s write is refused", group_name(group)));
    else
      check_all($sformatf("when the %s write is answered", group_name(group)));
  endtask

  initial begin
    $display("regfile load check: every configuration group, written, refused while busy and reset");
    for (int group = 0; group < group_count; group++)
      expected[group] = '0;

    // Reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check_all("after the first reset");

    // Each group must hold its new value in the cycle in which its write is answered
    for (int pass = 0; pass < 2; pass++)
      for (int group = 0; group < group_count; group++)
        write_group(group, (expected[group] ^ group_bits(group)) & random_half() | (pass == 0 ? 16'd1 : 16'd0), 1'b0);
    $display("regfile load check: %0d writes, each checked in the cycle of its answer", 2 * group_count);

    // Writes while busy are refused and change nothing
    busy = 1'b1;
    for (int group = 0; group < group_count; group++)
      write_group(group, ~expected[group], 1'b1);
    busy = 1'b0;
    repeat (3) @(negedge clk);
    check_all("after the refused writes");
    $display("regfile load check: %0d writes refused while busy", group_count);

    // A synchronous reset clears every group
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    for (int group = 0; group < group_count; group++)
      expected[group] = '0;
    check_all("in reset");
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check_all("after the reset");
    $display("regfile load check: reset clears every group");

    if (errors == 0)
      $display("REGFILE CHECK PASS");
    else
      $fatal(1, "REGFILE CHECK FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "REGFILE CHECK FAIL: watchdog");
  end

endmodule
