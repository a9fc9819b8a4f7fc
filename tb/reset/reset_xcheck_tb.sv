// Four-state reset check
`timescale 1ns/10ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 7.407;
  localparam real PCLK_PERIOD = 20.0;

  // Minimum reset lengths: rst_n 8 clk and 4 pclk cycles, preset_n 4 pclk and 12 clk cycles
  localparam real RST_LOW = 8 * CLK_PERIOD > 4 * PCLK_PERIOD ? 8 * CLK_PERIOD : 4 * PCLK_PERIOD;
  localparam real PRESET_LOW = 4 * PCLK_PERIOD > 12 * CLK_PERIOD ? 4 * PCLK_PERIOD : 12 * CLK_PERIOD;
  localparam int SETTLE_PCLK = 40;
  localparam int READ_TIMEOUT = 40;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [607:0] tx_code;
  wire [20:0] scan_out;

  txpwm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .preset_n   (preset_n),
    .fire       (1'b0),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (32'd0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .tx_code    (tx_code),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (21'd0),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Count unknown bits of each output group in the middle of every cycle of its clock, during the resets
  // (window 0) and after them (window 1)
  int window = 0;
  int samples [2][5];
  int unknown_samples [2][5];
  real first_unknown [2][5];
  logic [607:0] last_value [5];

  function automatic int unknown_bits(input logic [607:0] value, input int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) count++;
    end
    return count;
  endfunction

  task automatic sample(input int output_group, input logic [607:0] value, input int width);
    samples[window][output_group]++;
    last_value[output_group] = value;
    if (unknown_bits(value, width) != 0) begin
      if (unknown_samples[window][output_group] == 0) first_unknown[window][output_group] = $realtime;
      unknown_samples[window][output_group]++;
    end
  endtask

  always @(negedge clk) begin
    sample(0, tx_code, 608);
    sample(4, 608'(scan_out), 21);
  end

  always @(negedge pclk) begin
    sample(1, 608'(apb_pready), 1);
    sample(2, 608'(apb_pslverr), 1);
    sample(3, 608'(apb_prdata), 32);
  end

  function automatic string group_name(input int output_group);
    case (output_group)
      0: return "tx_code[607:0]";
      1: return "apb_pready";
      2: return "apb_pslverr";
      3: return "apb_prdata[31:0]";
      default: return "scan_out[20:0]";
    endcase
  endfunction

  // Read one register after the resets, as an APB3 master changing its outputs at the falling pclk edge
  logic read_done;
  logic [31:0] read_data;
  logic read_error;
  int read_cycles;

  task automatic apb_read(input logic [11:0] address);
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    read_done = 1'b0;
    for (read_cycles = 1; read_cycles <= READ_TIMEOUT; read_cycles++) begin
      @(posedge pclk);
      #(0.1);
      if (apb_pready !== 1'b0) begin
        read_done = 1'b1;
        read_data = apb_prdata;
        read_error = apb_pslverr;
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  int failures = 0;
  string register_name;
  string window_name;

  initial begin
    for (int output_group = 0; output_group < 5; output_group++) begin
      for (int window_index = 0; window_index < 2; window_index++) begin
        samples[window_index][output_group] = 0;
        unknown_samples[window_index][output_group] = 0;
      end
    end
    $display("Resets low from 0 ns: rst_n for %.3f ns, preset_n for %.3f ns; clk %.3f ns, pclk %.3f ns",
             RST_LOW, PRESET_LOW, CLK_PERIOD, PCLK_PERIOD);

    // Assert both resets from power-up, every flop unknown, and release each at its minimum length
    fork
      begin
        #(RST_LOW);
        rst_n = 1'b1;
      end
      begin
        #(PRESET_LOW);
        preset_n = 1'b1;
      end
    join
    window = 1;
    $display("Resets released at %.3f ns", $realtime);

    // Watch the outputs for a while with every input held still
    repeat (SETTLE_PCLK) @(posedge pclk);
    $display("Watched the outputs for %0d pclk cycles after the release", SETTLE_PCLK);

    // Read CTRL, STATUS, MASK0 and MASK1, which reset to 0
    for (int register_index = 0; register_index < 4; register_index++) begin
      case (register_index)
        0: register_name = "CTRL";
        1: register_name = "STATUS";
        2: register_name = "MASK0";
        default: register_name = "MASK1";
      endcase
      apb_read(register_index < 2 ? 12'(4 * register_index) : 12'(4 * register_index + 12));
      if (!read_done) begin
        failures++;
        $display("FAIL read of %s: no PREADY within %0d pclk cycles", register_name, READ_TIMEOUT);
      end else if (read_error !== 1'b0 || read_data !== 32'd0) begin
        failures++;
        $display("FAIL read of %s: PSLVERR %b, PRDATA %h after %0d pclk cycles, expected OKAY and 0",
                 register_name, read_error, read_data, read_cycles);
      end else begin
        $display("PASS read of %s: OKAY, PRDATA %h after %0d pclk cycles", register_name, read_data, read_cycles);
      end
    end
    repeat (4) @(posedge pclk);

    // Report each output group; scan_out is reported but not judged
    for (int output_group = 0; output_group < 5; output_group++) begin
      for (int window_index = 0; window_index < 2; window_index++) begin
        if (window_index == 0) window_name = "during the resets";
        else window_name = "after the resets";
        if (samples[window_index][output_group] == 0) begin
          failures++;
          $display("FAIL %s %s: never sampled", group_name(output_group), window_name);
        end else if (unknown_samples[window_index][output_group] == 0) begin
          $display("%s %s %s: known in all %0d samples", output_group == 4 ? "NOTE" : "PASS",
                   group_name(output_group), window_name, samples[window_index][output_group]);
        end else begin
          if (output_group != 4) failures++;
          $display("%s %s %s: unknown in %0d of %0d samples, first at %.3f ns", output_group == 4 ? "NOTE" : "FAIL",
                   group_name(output_group), window_name, unknown_samples[window_index][output_group],
                   samples[window_index][output_group], first_unknown[window_index][output_group]);
        end
      end
    end
    $display("Last samples: tx_code %0d unknown bits, scan_out %b", unknown_bits(last_value[0], 608),
             last_value[4][20:0]);
    $display("END %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
