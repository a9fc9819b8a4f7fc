// Configuration register testbench
`timescale 1ns/1ps

module txpwm_gating_tb;

  // Fire edge F to the first code (Tethys-TXPWM specification, Sequencer and timing of the output, and Pipeline)
  localparam int FIRE_TO_CODE = 29;

  localparam int CHANNELS = 32;
  localparam int SLOTS = 4;
  localparam int LANES = 8;
  localparam int INTERVALS = 262;
  localparam int TABLE_WORDS = 256;
  localparam int IDLE_LEVEL = 2;
  localparam int CAPTURE_CYCLES = 16384;
  localparam int VECTOR_WORDS = 1024 + CHANNELS * INTERVALS;
  localparam logic [31:0] VECTOR_MAGIC = 32'h5458_5057;
  localparam int APB_WAIT_LIMIT = 400;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_MINPW = 12'h00C;
  localparam logic [11:0] ADDR_RBSEL = 12'h010;
  localparam logic [11:0] ADDR_MASK0 = 12'h014;
  localparam logic [11:0] ADDR_MASK1 = 12'h018;
  localparam logic [11:0] ADDR_DELAY = 12'h100;
  localparam logic [11:0] ADDR_APOD = 12'h200;
  localparam logic [11:0] ADDR_WAVE = 12'h400;
  localparam logic [11:0] ADDR_CARRIER = 12'h800;

  // Block ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;
  logic fire = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [607:0] tx_code;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  txpwm dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .preset_n(preset_n),
    .fire(fire),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tx_code(tx_code),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Loop bounds as variables, so that the compiler does not unroll the loops
  int channel_count = CHANNELS;
  int interval_count = INTERVALS;
  int table_count = TABLE_WORDS;
  int vector_count = VECTOR_WORDS;
  int unit_count = 64;
  int lane_count = LANES;
  int reset_iterations = 6;
  int sweep_offsets = 18;
  int collide_offsets = 14;
  int busy_iterations = 2;
  int draw_limit = 40;

  // Run settings
  string test_name = "";
  string cases_dir = "tests/cases";
  int seed = 1;
  real clk_period_ns = 7.407;
  real pclk_period_ns = 20.0;
  real pclk_phase_ns = 3.1;
  int errors = 0;
  logic [63:0] random_state = 64'h6a09_e667_f3bc_c908;

  // Clocks
  bit monitor_on = 1'b0;
  bit core_reset_at_edge = 1'b1;
  longint cycle = 0;
  real clk_edge_time = 0.0;

  // Watchdog
  longint watchdog_cycles = 400000;

  // Register shadow
  bit shadow_enable = 1'b0;
  bit shadow_overrun = 1'b0;
  int shadow_step = 0;
  int shadow_minpw = 0;
  int shadow_rbsel = 0;
  logic [31:0] shadow_mask = '0;
  int shadow_delay [CHANNELS];
  int shadow_apod [CHANNELS];
  int shadow_wave [TABLE_WORDS];
  int shadow_carrier [TABLE_WORDS];
  bit wave_known [TABLE_WORDS];
  bit carrier_known [TABLE_WORDS];

  // APB master
  logic [11:0] next_paddr = '0;
  logic next_psel = 1'b0;
  logic next_penable = 1'b0;
  logic next_pwrite = 1'b0;
  logic [31:0] next_pwdata = '0;
  longint apb_select_cycle = 0;
  longint apb_ready_cycle = 0;

  // Case data from the reference model's vectors
  string case_name = "";
  int case_step = 0;
  int case_minpw = 0;
  logic [31:0] case_mask = '0;
  int case_delay [CHANNELS];
  int case_apod [CHANNELS];
  int case_wave [TABLE_WORDS];
  int case_carrier [TABLE_WORDS];
  logic [18:0] case_code [CHANNELS][INTERVALS];
  logic [31:0] vector_words [VECTOR_WORDS];

  // Function of the specification
  int model_delay [CHANNELS];
  int model_apod [CHANNELS];
  int model_wave [TABLE_WORDS];
  int model_carrier [TABLE_WORDS];
  int model_step = 0;
  int model_minpw = 0;
  logic [18:0] model_code [CHANNELS][INTERVALS];
  int model_count [CHANNELS];
  logic [18:0] reference_code [CHANNELS][INTERVALS];

  // Expected codes of the coming firing
  int expect_delay [CHANNELS];
  int expect_count [CHANNELS];
  logic [18:0] expect_code [CHANNELS][INTERVALS];
  string expect_source = "";

  // Capture of tx_code, indexed by cycles after F
  longint fire_edge = -1000000;
  bit capturing = 1'b0;
  longint capture_stop = 0;
  logic [18:0] captured [CHANNELS][CAPTURE_CYCLES];

  // Pulse-width and step checker state
  int check_minpw = 0;
  bit expect_idle = 1'b0;
  int idle_faults = 0;
  bit pulse_active [CHANNELS];
  longint pulse_start [CHANNELS];
  int pulse_level [CHANNELS];
  bit pulse_stepped [CHANNELS];
  longint pulse_last [CHANNELS];
  logic [18:0] pulse_code [CHANNELS];
  int pulse_intervals [CHANNELS];

  // Busy window of STATUS reads
  longint status_ready_n = 0;

  // Resets at or above their minimum low time
  longint core_reset_cycle = 0;
  longint reset_release_cycle = 0;
  real core_reset_time = 0.0;
  real apb_reset_time = 0.0;

  // Response of the last completed transfer
  logic [31:0] held_prdata = '0;
  bit held_pslverr = 1'b0;
  int hold_faults = 0;

  // Outcome of a transfer cut by a reset
  logic [31:0] race_data;
  bit race_error;
  bit race_done;

  // Gated groups as they stood before a reset, and the APOD values written after it
  int kept_step = 0;
  int kept_minpw = 0;
  int kept_delay [CHANNELS];
  logic [31:0] kept_mask = '0;
  int after_apod [CHANNELS];

  // Offset of the strobe-accept cycle against an aligned write, from the DELAY sweep
  int accept_offset = -1;

  // Aligned write requests against clk
  real request_margin = 0.2;
  int align_limit = 2000;
  real take_edge_time = 0.0;

  // Bench steps, kept as class methods so that each is compiled once
  class bench;

    // Count and print a failure
    static function automatic void fail(string message);
      errors = errors + 1;
      if (errors <= 60)
        $display("ERROR %0.3f ns: %s", $realtime, message);
    endfunction

    // Draw from the bench's own generator, so that runs repeat exactly
    static function automatic int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0];
    endfunction

    static function automatic int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    static function automatic real larger(real a, real b);
      return a > b ? a : b;
    endfunction

    static task automatic finish_run();
      $display("run %s: %0d clk cycles", test_name, cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

    static function automatic string response_name(bit error);
      if (error)
        return "PSLVERR";
      return "OKAY";
    endfunction

    static function automatic void shadow_core_reset();
      shadow_enable = 1'b0;
      shadow_overrun = 1'b0;
      shadow_step = 0;
      shadow_minpw = 0;
      shadow_rbsel = 0;
      shadow_mask = '0;
      for (int c = 0; c < channel_count; c++) begin
        shadow_delay[c] = 0;
        shadow_apod[c] = 0;
      end
    endfunction

    static function automatic logic [11:0] delay_address(int channel);
      return ADDR_DELAY + 12'(4 * channel);
    endfunction

    static function automatic logic [11:0] apod_address(int channel);
      return ADDR_APOD + 12'(4 * channel);
    endfunction

    static function automatic logic [11:0] wave_address(int index);
      return ADDR_WAVE + 12'(4 * index);
    endfunction

    static function automatic logic [11:0] carrier_address(int index);
      return ADDR_CARRIER + 12'(4 * index);
    endfunction

    static function automatic int sign16(logic [31:0] data);
      return int'(signed'(data[15:0]));
    endfunction

    static function automatic bit is_table(logic [11:0] address);
      return address >= ADDR_WAVE;
    endfunction

    static function automatic string register_name(logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (word >= ADDR_DELAY && word < ADDR_DELAY + 12'h080)
        return $sformatf("DELAY[%0d]", int'(word - ADDR_DELAY) / 4);
      if (word >= ADDR_APOD && word < ADDR_APOD + 12'h080)
        return $sformatf("APOD[%0d]", int'(word - ADDR_APOD) / 4);
      case (word)
        ADDR_CTRL: return "CTRL";
        ADDR_STATUS: return "STATUS";
        ADDR_STEP: return "STEP";
        ADDR_MINPW: return "MINPW";
        ADDR_RBSEL: return "RBSEL";
        ADDR_MASK0: return "MASK0";
        ADDR_MASK1: return "MASK1";
        default: return $sformatf("0x%03h", address);
      endcase
    endfunction

    // Bits that a gated register keeps
    static function automatic logic [31:0] field_mask(logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (word >= ADDR_DELAY && word < ADDR_DELAY + 12'h080)
        return 32'h0000_1fff;
      if (word >= ADDR_APOD && word < ADDR_APOD + 12'h080)
        return 32'h0000_0fff;
      case (word)
        ADDR_STEP: return 32'h0000_00ff;
        ADDR_MINPW: return 32'h0000_003f;
        ADDR_MASK0, ADDR_MASK1: return 32'h0000_ffff;
        default: return 32'h0000_0000;
      endcase
    endfunction

    // Apply an accepted write to the shadow
    static function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
      logic [11:0] word;
      int index;
      word = {address[11:2], 2'b00};
      if (word == ADDR_CTRL)
        shadow_enable = data[0];
      else if (word == ADDR_STATUS) begin
        if (data[1])
          shadow_overrun = 1'b0;
      end else if (word == ADDR_STEP)
        shadow_step = int'(data[7:0]);
      else if (word == ADDR_MINPW)
        shadow_minpw = int'(data[5:0]);
      else if (word == ADDR_RBSEL)
        shadow_rbsel = int'(data[2:0]);
      else if (word == ADDR_MASK0)
        shadow_mask[15:0] = data[15:0];
      else if (word == ADDR_MASK1)
        shadow_mask[31:16] = data[15:0];
      else if (word >= ADDR_DELAY && word < ADDR_DELAY + 12'h080) begin
        index = int'(word - ADDR_DELAY) / 4;
        shadow_delay[index] = int'(data[12:0]);
      end else if (word >= ADDR_APOD && word < ADDR_APOD + 12'h080) begin
        index = int'(word - ADDR_APOD) / 4;
        shadow_apod[index] = int'(data[11:0]);
      end else if (word >= ADDR_WAVE && word < ADDR_CARRIER) begin
        index = int'(word - ADDR_WAVE) / 4;
        shadow_wave[index] = sign16(data);
        wave_known[index] = 1'b1;
      end else if (word >= ADDR_CARRIER) begin
        index = int'(word - ADDR_CARRIER) / 4;
        shadow_carrier[index] = int'(data[13:0]);
        carrier_known[index] = 1'b1;
      end
    endfunction

    // Expected read data of a mapped register or table word
    static function automatic logic [31:0] shadow_read(logic [11:0] address, bit busy);
      logic [11:0] word;
      int index;
      word = {address[11:2], 2'b00};
      if (word == ADDR_CTRL)
        return {31'd0, shadow_enable};
      if (word == ADDR_STATUS)
        return {30'd0, shadow_overrun, busy};
      if (word == ADDR_STEP)
        return 32'(shadow_step);
      if (word == ADDR_MINPW)
        return 32'(shadow_minpw);
      if (word == ADDR_RBSEL)
        return 32'(shadow_rbsel);
      if (word == ADDR_MASK0)
        return {16'd0, shadow_mask[15:0]};
      if (word == ADDR_MASK1)
        return {16'd0, shadow_mask[31:16]};
      if (word >= ADDR_DELAY && word < ADDR_DELAY + 12'h080)
        return 32'(shadow_delay[int'(word - ADDR_DELAY) / 4]);
      if (word >= ADDR_APOD && word < ADDR_APOD + 12'h080)
        return 32'(shadow_apod[int'(word - ADDR_APOD) / 4]);
      if (word >= ADDR_WAVE && word < ADDR_CARRIER) begin
        index = int'(word - ADDR_WAVE) / 4;
        return {16'd0, 16'(shadow_wave[index])};
      end
      index = int'(word - ADDR_CARRIER) / 4;
      return 32'(shadow_carrier[index]);
    endfunction

    // Run one transfer; done is 0 when preset_n abandoned it
    static task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                       output logic [31:0] read_data, output bit error, output bit done);
      int waits;
      read_data = '0;
      error = 1'b0;
      done = 1'b0;
      @(posedge pclk);
      while (!preset_n)
        @(posedge pclk);
      next_psel = 1'b1;
      next_penable = 1'b0;
      next_pwrite = write;
      next_paddr = address;
      next_pwdata = data;
      apb_select_cycle = cycle;

      // Enter the access phase
      @(posedge pclk or negedge preset_n);
      if (!preset_n) begin
        next_psel = 1'b0;
        next_penable = 1'b0;
        return;
      end
      next_penable = 1'b1;

      // Wait for PREADY
      waits = 0;
      forever begin
        @(posedge pclk or negedge preset_n);
        if (!preset_n) begin
          next_psel = 1'b0;
          next_penable = 1'b0;
          return;
        end
        if (apb_pready)
          break;
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB transfer to 0x%03h (write %0d): no PREADY after %0d pclk cycles", address, write, waits));
          next_psel = 1'b0;
          next_penable = 1'b0;
          return;
        end
      end
      read_data = apb_prdata;
      error = apb_pslverr;
      done = 1'b1;
      apb_ready_cycle = cycle;
      next_psel = 1'b0;
      next_penable = 1'b0;
    endtask

    // Write with an expected response; the shadow follows an accepted write
    static task automatic write_expect(logic [11:0] address, logic [31:0] data, bit expect_error, string what);
      logic [31:0] read_data;
      bit error;
      bit done;
      apb_transfer(1'b1, address, data, read_data, error, done);
      if (!done)
        fail($sformatf("%s: write of 0x%03h abandoned", what, address));
      else if (error != expect_error)
        fail($sformatf("%s: write of 0x%08h to %s ended with %s, expected %s", what, data, register_name(address),
                       response_name(error), response_name(expect_error)));
      else if (!error)
        shadow_write(address, data);
    endtask

    static task automatic write_ok(logic [11:0] address, logic [31:0] data);
      write_expect(address, data, 1'b0, "write");
    endtask

    // Read with an expected response; data is checked against the shadow
    static task automatic read_expect(logic [11:0] address, bit expect_error, bit busy, string what);
      logic [31:0] read_data;
      logic [31:0] expected;
      bit error;
      bit done;
      apb_transfer(1'b0, address, 32'd0, read_data, error, done);
      expected = shadow_read(address, busy);
      if (!done)
        fail($sformatf("%s: read of %s abandoned", what, register_name(address)));
      else if (error != expect_error)
        fail($sformatf("%s: read of %s ended with %s, expected %s", what, register_name(address), response_name(error),
                       response_name(expect_error)));
      else if (!error && read_data != expected)
        fail($sformatf("%s: read of %s gave 0x%08h, expected 0x%08h", what, register_name(address), read_data, expected));
    endtask

    static task automatic read_ok(logic [11:0] address, string what);
      read_expect(address, 1'b0, 1'b0, what);
    endtask

    static task automatic read_raw(logic [11:0] address, output logic [31:0] data, output bit error, output bit done);
      apb_transfer(1'b0, address, 32'd0, data, error, done);
    endtask

    // Check every register against the shadow while idle
    static task automatic check_registers(string what);
      int errors_before;
      errors_before = errors;
      read_ok(ADDR_CTRL, what);
      read_expect(ADDR_STATUS, 1'b0, 1'b0, what);
      read_ok(ADDR_STEP, what);
      read_ok(ADDR_MINPW, what);
      read_ok(ADDR_RBSEL, what);
      read_ok(ADDR_MASK0, what);
      read_ok(ADDR_MASK1, what);
      for (int c = 0; c < channel_count; c++) begin
        read_ok(delay_address(c), what);
        read_ok(apod_address(c), what);
      end
      $display("%s: every register read back, %0d differ", what, errors - errors_before);
    endtask

    static task automatic write_masks(logic [31:0] mask);
      write_ok(ADDR_MASK0, {16'd0, mask[15:0]});
      write_ok(ADDR_MASK1, {16'd0, mask[31:16]});
    endtask

    static function automatic int phase_of(int channel, int delay);
      return (delay - channel % SLOTS) & 3;
    endfunction

    // Count T at which interval j of a channel is issued
    static function automatic int issue_count(int channel, int delay, int interval);
      return delay + 4 * interval - 4 - phase_of(channel, delay);
    endfunction

    // Cycle after F at which a channel shows its first code
    static function automatic int first_code_cycle(int channel, int delay);
      return FIRE_TO_CODE + issue_count(channel, delay, -2);
    endfunction

    static function automatic int point_level(int value);
      int result;
      result = 0;
      for (int m = 0; m < 4; m++)
        if (16384 * m < value)
          result++;
      return result;
    endfunction

    static function automatic void model_from_case();
      model_step = case_step;
      model_minpw = case_minpw;
      for (int c = 0; c < channel_count; c++) begin
        model_delay[c] = case_delay[c];
        model_apod[c] = case_apod[c];
      end
      for (int i = 0; i < table_count; i++) begin
        model_wave[i] = case_wave[i];
        model_carrier[i] = case_carrier[i];
      end
    endfunction

    static function automatic void model_from_shadow();
      model_step = shadow_step;
      model_minpw = shadow_minpw;
      for (int c = 0; c < channel_count; c++) begin
        model_delay[c] = shadow_delay[c];
        model_apod[c] = shadow_apod[c];
      end
      for (int i = 0; i < table_count; i++) begin
        if (!wave_known[i] || !carrier_known[i])
          fail($sformatf("bench does not know table word %0d for its model", i));
        model_wave[i] = shadow_wave[i];
        model_carrier[i] = shadow_carrier[i];
      end
    endfunction

    // Codes of every channel for a whole firing
    static function automatic void run_model();
      int delay;
      int apod;
      int shift;
      int previous;
      int current;
      int ready;
      int start_target;
      int late_count;
      int late_time [2];
      int late_level [2];
      int word;
      int value;
      int first_level;
      int last_level;
      int solved;
      int solved_time [2];
      int solved_level [2];
      int held;
      int held_time [2];
      int held_level [2];
      int profile [64];
      int steps;
      int step_time [2];
      int step_level [2];
      int moment;
      int fraction;
      for (int c = 0; c < channel_count; c++) begin
        delay = model_delay[c];
        apod = model_apod[c];
        shift = 16 * phase_of(c, delay);
        model_count[c] = 0;
        for (int i = 0; i < interval_count; i++)
          model_code[c][i] = '0;

        // Clear the channel state
        previous = 32768;
        current = IDLE_LEVEL;
        ready = 0;
        start_target = IDLE_LEVEL;
        late_count = 0;

        for (int j = -2; j < interval_count - 2; j++) begin
          // Form the point value
          word = (j >= 0 && j < TABLE_WORDS) ? model_wave[j] : 0;
          value = ((word * apod + 2048) >>> 12) + 32768 - model_carrier[(j * model_step) & 255];
          first_level = point_level(previous);
          last_level = point_level(value);

          // Solve the first two crossings
          solved = 0;
          if (last_level > first_level) begin
            for (int m = first_level; m < last_level && m < first_level + 2; m++) begin
              fraction = (64 * (16384 * m - previous)) / (value - previous);
              solved_time[solved] = fraction > 63 ? 63 : fraction;
              solved_level[solved] = m + 1;
              solved++;
            end
          end else if (last_level < first_level) begin
            for (int m = first_level - 1; m >= last_level && m > first_level - 3; m--) begin
              fraction = (64 * (previous - 16384 * m)) / (previous - value);
              solved_time[solved] = fraction > 63 ? 63 : fraction;
              solved_level[solved] = m;
              solved++;
            end
          end

          // Build the target of the output interval
          for (int t = 0; t < unit_count; t++)
            profile[t] = start_target;
          for (int i = 0; i < late_count; i++)
            for (int t = late_time[i]; t < unit_count; t++)
              profile[t] = late_level[i];
          for (int t = shift; t < unit_count; t++)
            profile[t] = first_level;
          held = 0;
          for (int i = 0; i < solved; i++) begin
            if (solved_time[i] + shift < 64) begin
              for (int t = solved_time[i] + shift; t < unit_count; t++)
                profile[t] = solved_level[i];
            end else begin
              held_time[held] = solved_time[i] + shift - 64;
              held_level[held] = solved_level[i];
              held++;
            end
          end

          // Run the level selector
          steps = 0;
          for (int k = 0; k < 2; k++) begin
            if (ready > 63)
              break;
            moment = -1;
            for (int t = ready; t < unit_count; t++) begin
              if (profile[t] != current) begin
                moment = t;
                break;
              end
            end
            if (moment < 0)
              break;
            current = profile[moment] > current ? current + 1 : current - 1;
            step_time[steps] = moment;
            step_level[steps] = current;
            steps++;
            ready = moment + model_minpw;
          end
          ready = ready > 64 ? ready - 64 : 0;

          // Pack the code
          if (steps == 0)
            model_code[c][j + 2] = {1'b1, 3'(current), 6'd0, 3'(current), 6'd0};
          else if (steps == 1)
            model_code[c][j + 2] = {1'b1, 3'(step_level[0]), 6'(step_time[0]), 3'(step_level[0]), 6'(step_time[0])};
          else
            model_code[c][j + 2] = {1'b1, 3'(step_level[0]), 6'(step_time[0]), 3'(step_level[1]), 6'(step_time[1])};
          model_count[c] = j + 3;

          start_target = profile[63];
          late_count = held;
          for (int i = 0; i < held; i++) begin
            late_time[i] = held_time[i];
            late_level[i] = held_level[i];
          end
          previous = value;
        end
      end
    endfunction

    static function automatic void save_reference();
      for (int c = 0; c < channel_count; c++)
        for (int i = 0; i < interval_count; i++)
          reference_code[c][i] = model_code[c][i];
    endfunction

    static function automatic bit channel_differs(int channel);
      for (int i = 0; i < interval_count; i++)
        if (model_code[channel][i] != reference_code[channel][i])
          return 1'b1;
      return 1'b0;
    endfunction

    static function automatic int channels_differing();
      int count;
      count = 0;
      for (int c = 0; c < channel_count; c++)
        if (channel_differs(c))
          count++;
      return count;
    endfunction

    // Lanes with at least one channel whose codes differ from the reference
    static function automatic int lanes_differing();
      int count;
      bit differs;
      count = 0;
      for (int lane = 0; lane < lane_count; lane++) begin
        differs = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++)
          differs = differs | channel_differs(SLOTS * lane + slot);
        if (differs)
          count++;
      end
      return count;
    endfunction

    // Read a case file and check the bench's own model against it
    static task automatic load_case(string name);
      string path;
      int handle;
      int mismatches;
      path = {cases_dir, "/", name, ".hex"};
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("case file %s cannot be opened", path));
        finish_run();
      end
      $fclose(handle);
      for (int i = 0; i < vector_count; i++)
        vector_words[i] = 32'hdead_beef;
      $readmemh(path, vector_words);
      if (vector_words[0] != VECTOR_MAGIC) begin
        fail($sformatf("case file %s has magic 0x%08h", path, vector_words[0]));
        finish_run();
      end
      if (vector_words[3] != 32'd0)
        fail($sformatf("case file %s has its abort flag set", path));

      // Unpack the configuration and the codes
      case_name = name;
      case_step = int'(vector_words[1]);
      case_minpw = int'(vector_words[2]);
      case_mask = {vector_words[5][15:0], vector_words[4][15:0]};
      for (int c = 0; c < channel_count; c++) begin
        case_delay[c] = int'(vector_words[8 + c]);
        case_apod[c] = int'(vector_words[40 + c]);
      end
      for (int i = 0; i < table_count; i++) begin
        case_wave[i] = sign16(vector_words[72 + i]);
        case_carrier[i] = int'(vector_words[328 + i]);
      end
      for (int c = 0; c < channel_count; c++)
        for (int i = 0; i < interval_count; i++)
          case_code[c][i] = vector_words[1024 + c * INTERVALS + i][18:0];

      // Compare the bench model with the vectors
      model_from_case();
      run_model();
      mismatches = 0;
      for (int c = 0; c < channel_count; c++) begin
        for (int i = 0; i < interval_count; i++) begin
          if ((case_mask[c] ? 19'd0 : model_code[c][i]) != case_code[c][i]) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("case %s: bench model gives 0x%05h for channel %0d interval %0d, vectors 0x%05h",
                             name, model_code[c][i], c, i - 2, case_code[c][i]));
          end
        end
      end
      $display("case %s: STEP %0d MINPW %0d, mask 0x%08h, bench model differs in %0d of %0d codes", name, case_step,
               case_minpw, case_mask, mismatches, CHANNELS * INTERVALS);
    endtask

    // Write the case's tables where they differ from what the block holds
    static task automatic program_tables();
      int written;
      written = 0;
      for (int i = 0; i < table_count; i++) begin
        if (!wave_known[i] || shadow_wave[i] != case_wave[i]) begin
          write_ok(wave_address(i), 32'(case_wave[i]));
          written++;
        end
        if (!carrier_known[i] || shadow_carrier[i] != case_carrier[i]) begin
          write_ok(carrier_address(i), 32'(case_carrier[i]));
          written++;
        end
      end
      $display("case %s: %0d table words written", case_name, written);
    endtask

    // Use the bench model on what the block holds
    static function automatic void expect_model();
      model_from_shadow();
      run_model();
      for (int c = 0; c < channel_count; c++) begin
        expect_delay[c] = shadow_delay[c];
        expect_count[c] = shadow_mask[c] ? INTERVALS : model_count[c];
        for (int i = 0; i < interval_count; i++)
          expect_code[c][i] = shadow_mask[c] ? 19'd0 : model_code[c][i];
      end
      expect_source = $sformatf("bench model, STEP %0d MINPW %0d mask 0x%08h", shadow_step, shadow_minpw, shadow_mask);
    endfunction

    // Cycle after the last expected code
    static function automatic int expected_end();
      int result;
      int last;
      result = FIRE_TO_CODE;
      for (int c = 0; c < channel_count; c++) begin
        last = first_code_cycle(c, expect_delay[c]) + 4 * expect_count[c];
        if (expect_count[c] > 0 && last > result)
          result = last;
      end
      return result;
    endfunction

    // Expected code of a channel in cycle F + n
    static function automatic logic [18:0] expected_at(int channel, longint n);
      longint first;
      longint index;
      first = longint'(first_code_cycle(channel, expect_delay[channel]));
      if (n < first)
        return '0;
      index = (n - first) / 4;
      if (index >= longint'(expect_count[channel]))
        return '0;
      return expect_code[channel][int'(index)];
    endfunction

    // Check one level step against the previous one
    static function automatic void pulse_step(int channel, longint stamp, int level, logic [18:0] code);
      int from;
      from = pulse_level[channel];
      if (level > 4 || (level != from + 1 && level != from - 1))
        fail($sformatf("channel %0d cycle F+%0d: code 0x%05h steps from level %0d to %0d", channel, cycle - fire_edge,
                       code, from, level));
      if (pulse_stepped[channel] && stamp - pulse_last[channel] < longint'(check_minpw))
        fail($sformatf("channel %0d cycle F+%0d: code 0x%05h steps %0d units after the previous step, MINPW %0d", channel,
                       cycle - fire_edge, code, stamp - pulse_last[channel], check_minpw));
      pulse_stepped[channel] = 1'b1;
      pulse_last[channel] = stamp;
      pulse_level[channel] = level;
    endfunction

    // Check one channel's code in one cycle
    static function automatic void pulse_check(int channel, logic [18:0] code);
      logic [2:0] level_a;
      logic [5:0] frac_a;
      logic [2:0] level_b;
      logic [5:0] frac_b;
      longint stamp;
      if (code != '0) begin
        if (!code[18])
          fail($sformatf("channel %0d cycle F+%0d: nonzero code 0x%05h with valid low", channel, cycle - fire_edge, code));
        if (!pulse_active[channel]) begin
          pulse_active[channel] = 1'b1;
          pulse_start[channel] = cycle;
          pulse_level[channel] = IDLE_LEVEL;
          pulse_stepped[channel] = 1'b0;
          pulse_intervals[channel] = 0;
        end
        if ((cycle - pulse_start[channel]) % 4 == 0) begin
          pulse_code[channel] = code;
          pulse_intervals[channel]++;
          if (pulse_intervals[channel] == INTERVALS + 1)
            fail($sformatf("channel %0d: more than %0d intervals in one firing", channel, INTERVALS));
          level_a = code[17:15];
          frac_a = code[14:9];
          level_b = code[8:6];
          frac_b = code[5:0];
          stamp = 16 * cycle;
          if (int'(level_a) == pulse_level[channel]) begin
            if (frac_a != 6'd0 || level_b != level_a || frac_b != 6'd0)
              fail($sformatf("channel %0d cycle F+%0d: malformed code 0x%05h at level %0d", channel, cycle - fire_edge,
                             code, pulse_level[channel]));
          end else begin
            pulse_step(channel, stamp + longint'(frac_a), int'(level_a), code);
            if (level_b != level_a) begin
              if (frac_b < frac_a)
                fail($sformatf("channel %0d cycle F+%0d: steps out of order in 0x%05h", channel, cycle - fire_edge, code));
              pulse_step(channel, stamp + longint'(frac_b), int'(level_b), code);
            end else if (frac_b != frac_a)
              fail($sformatf("channel %0d cycle F+%0d: malformed one-step code 0x%05h", channel, cycle - fire_edge, code));
          end
        end else if (code != pulse_code[channel])
          fail($sformatf("channel %0d cycle F+%0d: code changed from 0x%05h to 0x%05h inside its interval", channel,
                         cycle - fire_edge, pulse_code[channel], code));
      end else if (pulse_active[channel]) begin
        if ((cycle - pulse_start[channel]) % 4 != 0)
          fail($sformatf("channel %0d cycle F+%0d: code went idle inside an interval", channel, cycle - fire_edge));
        else if (pulse_level[channel] != IDLE_LEVEL)
          fail($sformatf("channel %0d cycle F+%0d: code went idle at level %0d", channel, cycle - fire_edge,
                         pulse_level[channel]));
        pulse_active[channel] = 1'b0;
      end
    endfunction

    // Firing control
    static task automatic wait_after_fire(longint n);
      while (cycle - fire_edge < n)
        @(negedge clk);
    endtask

    // Raise fire at a falling clk edge, so that the next rising edge is F
    static task automatic launch_fire(int high_cycles);
      @(negedge clk);
      fire_edge = cycle + 1;
      check_minpw = shadow_minpw;
      expect_idle = 1'b0;
      idle_faults = 0;
      capturing = 1'b1;
      fire = 1'b1;
      repeat (high_cycles) @(negedge clk);
      fire = 1'b0;
    endtask

    static task automatic stop_capture(longint stop);
      if (stop > CAPTURE_CYCLES)
        stop = CAPTURE_CYCLES;
      wait_after_fire(stop + 1);
      capturing = 1'b0;
      capture_stop = stop;
    endtask

    // Compare the capture with the expected codes over cycles [from, to)
    static function automatic int compare_capture(string name, longint from, longint to);
      int mismatches;
      int compared;
      logic [18:0] want;
      longint first;
      mismatches = 0;
      compared = 0;
      for (int c = 0; c < channel_count; c++) begin
        first = longint'(first_code_cycle(c, expect_delay[c]));
        for (longint n = from; n < to; n++) begin
          want = expected_at(c, n);
          compared++;
          if (captured[c][int'(n)] != want) begin
            mismatches++;
            if (mismatches <= 6)
              fail($sformatf("%s: channel %0d cycle F+%0d (interval %0d): expected 0x%05h, got 0x%05h (%s)", name, c, n,
                             n >= first ? (n - first) / 4 - 2 : -3, want, captured[c][int'(n)], expect_source));
          end
        end
      end
      if (mismatches > 6)
        fail($sformatf("%s: %0d mismatching channel cycles in all", name, mismatches));
      $display("firing %s: %0d channel cycles compared with %s, %0d mismatches", name, compared, expect_source, mismatches);
      return mismatches;
    endfunction

    // Read STATUS during or after a firing and hold busy to the expected window
    static task automatic read_status_during(string what, output bit busy);
      logic [31:0] data;
      bit error;
      bit done;
      longint select_n;
      longint ready_n;
      longint last;
      read_raw(ADDR_STATUS, data, error, done);
      busy = data[0];
      select_n = apb_select_cycle - fire_edge;
      ready_n = apb_ready_cycle - fire_edge;
      last = longint'(expected_end());
      status_ready_n = ready_n;
      if (!done || error)
        fail($sformatf("%s: STATUS read refused", what));
      else begin
        if (data[1] != shadow_overrun || data[31:2] != '0)
          fail($sformatf("%s: STATUS 0x%08h, overrun expected %0d", what, data, shadow_overrun));
        if (select_n >= 3 && ready_n <= last - 3 && !data[0])
          fail($sformatf("%s: STATUS busy 0 in a read between F+%0d and F+%0d, last code at F+%0d", what, select_n, ready_n, last - 1));
        if (select_n >= last + 3 && data[0])
          fail($sformatf("%s: STATUS busy 1 in a read from F+%0d, last code at F+%0d", what, select_n, last - 1));
      end
    endtask

    // Fire, compare every cycle with the expectation and check that busy has fallen
    static task automatic fire_and_check(string name);
      bit busy;
      launch_fire(1);
      stop_capture(longint'(expected_end() + 8));
      void'(compare_capture(name, 0, capture_stop));
      expect_idle = 1'b1;
      read_status_during(name, busy);
    endtask

    // Poll STATUS until busy reads 0
    static task automatic wait_not_busy(string what);
      bit busy;
      int polls;
      polls = 0;
      busy = 1'b1;
      while (busy) begin
        read_status_during(what, busy);
        polls++;
        if (polls > 2000) begin
          fail($sformatf("%s: busy never fell", what));
          finish_run();
        end
      end
    endtask

    // Pulse rst_n, preset_n or both for their minimum low time plus an extra
    static task automatic pulse_resets(bit core, bit apb, real core_extra_ns, real apb_extra_ns);
      real core_low_ns;
      real apb_low_ns;
      core_low_ns = larger(8.0 * clk_period_ns, 4.0 * pclk_period_ns) + core_extra_ns;
      apb_low_ns = larger(4.0 * pclk_period_ns, 4.0 * clk_period_ns) + apb_extra_ns;
      if (core) begin
        core_reset_time = $realtime;
        rst_n = 1'b0;
        core_reset_cycle = cycle;
        shadow_core_reset();
        capturing = 1'b0;
        fire = 1'b0;
        expect_idle = 1'b1;
        idle_faults = 0;
      end
      if (apb) begin
        apb_reset_time = $realtime;
        preset_n = 1'b0;
      end
      if (core && apb) begin
        fork
          #(core_low_ns) rst_n = 1'b1;
          #(apb_low_ns) preset_n = 1'b1;
        join
      end else if (core)
        #(core_low_ns) rst_n = 1'b1;
      else if (apb)
        #(apb_low_ns) preset_n = 1'b1;
      reset_release_cycle = cycle;
    endtask

    // Compare the firing up to the core reset, then require idle
    static task automatic check_cut_firing(string name);
      longint cut;
      cut = core_reset_cycle - fire_edge;
      if (cut > CAPTURE_CYCLES)
        cut = CAPTURE_CYCLES;
      capture_stop = cut;
      void'(compare_capture({name, " up to the core reset"}, 0, cut));
      expect_idle = 1'b1;
    endtask

    // Read a register in the first pclk cycle after a reset, then wait until the bridge serves
    static task automatic read_after_reset(string what, logic [11:0] address);
      logic [31:0] data;
      logic [31:0] expected;
      bit error;
      bit done;
      int tries;
      apb_transfer(1'b0, address, 32'd0, data, error, done);
      expected = shadow_read(address, 1'b0);
      if (!done)
        fail($sformatf("%s: first read abandoned", what));
      else if (!error && data != expected)
        fail($sformatf("%s: first read of %s gave 0x%08h, expected 0x%08h", what, register_name(address), data, expected));
      $display("%s: %s read in the first pclk cycle after the reset (select %0d clk after the release) ends with %s", what,
               register_name(address), apb_select_cycle - reset_release_cycle, response_name(error));

      // Wait until the bridge serves
      tries = 0;
      while (error) begin
        apb_transfer(1'b0, ADDR_CTRL, 32'd0, data, error, done);
        tries++;
        if (tries > 50) begin
          fail($sformatf("%s: the bridge still refuses after %0d reads", what, tries));
          finish_run();
        end
      end
      if (tries > 0 && data != shadow_read(ADDR_CTRL, 1'b0))
        fail($sformatf("%s: CTRL reads 0x%08h, expected 0x%08h", what, data, shadow_read(ADDR_CTRL, 1'b0)));
    endtask

    // Run an aligned transfer and assert a reset 0.3 of a clk period after an offset's edge
    static task automatic transfer_with_reset(bit write, logic [11:0] address, logic [31:0] data, int offset);
      fork
        apb_transfer(write, address, data, race_data, race_error, race_done);
        begin
          wait_until(offset_edge_time(offset) + 0.3 * clk_period_ns);
          pulse_resets(1'b1, 1'b0, 0.0, 0.0);
        end
      join
    endtask

    // Return one pclk cycle before a select edge whose request edge, two pclk cycles after it, falls at least
    // request_margin of a clk period clear of the rising clk edges, and note the rising edge that takes the request.
    // The window is kept wide because at 6.666 ns the request's phase creeps by only 2 ps a pclk cycle, and a wait
    // for a narrow window then takes thousands of cycles.
    static task automatic align_select();
      real request;
      real phase;
      for (int waits = 0; waits < align_limit; waits++) begin
        @(posedge pclk);
        request = $realtime + 3.0 * pclk_period_ns;
        phase = request - clk_edge_time;
        phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
        if (phase > request_margin * clk_period_ns && phase < (1.0 - request_margin) * clk_period_ns) begin
          take_edge_time = request - phase + clk_period_ns;
          return;
        end
      end
      fail($sformatf("bench error: no request edge clear of the clk edges in %0d pclk cycles", align_limit));
      finish_run();
    endtask

    // Time of the rising clk edge at an offset after an aligned select. Offsets count from the edge that takes the
    // request and not from the select edge, because the select edge may fall on either side of a clk edge. Offset 0
    // is the earliest edge that lies at least half a cycle after the select edge at every phase that align_select
    // accepts.
    static function automatic real offset_edge_time(int offset);
      int lead;
      lead = $rtoi($floor(2.0 * pclk_period_ns / clk_period_ns + request_margin - 0.5));
      return take_edge_time + real'(offset - lead) * clk_period_ns;
    endfunction

    // Wait to an absolute time
    static task automatic wait_until(real time_ns);
      if (time_ns < $realtime)
        fail($sformatf("bench error: aligned event due at %0.3f ns, already past", time_ns));
      else
        #(time_ns - $realtime);
    endtask

    // Write as fire rises at an offset after an aligned select. The pulse checker takes the smaller of the
    // two MINPW values, since the firing may use either.
    static task automatic fire_during_write(logic [11:0] address, logic [31:0] data, int offset, output bit error);
      logic [31:0] read_data;
      bit done;
      fork
        apb_transfer(1'b1, address, data, read_data, error, done);
        begin
          // Wait into the cycle before F, so that launch_fire raises fire at its falling edge
          wait_until(offset_edge_time(offset) - 0.75 * clk_period_ns);
          launch_fire(1);
          if (address == ADDR_MINPW && int'(data[5:0]) < check_minpw)
            check_minpw = int'(data[5:0]);
        end
      join
      if (!done)
        fail("write abandoned as fire rises");
      else if (!error)
        shadow_write(address, data);
    endtask

    //--------------------------------------------------------------------------
    // reset: rst_n alone clears every gated group
    //--------------------------------------------------------------------------
    static function automatic void model_after_reset(int step, int minpw);
      model_step = step;
      model_minpw = minpw;
      for (int c = 0; c < channel_count; c++) begin
        model_delay[c] = 0;
        model_apod[c] = after_apod[c];
      end
      for (int i = 0; i < table_count; i++) begin
        model_wave[i] = shadow_wave[i];
        model_carrier[i] = shadow_carrier[i];
      end
    endfunction

    // Draw a STEP that, if a copy kept it through a reset, would change a channel of every lane in the firing after it
    static task automatic draw_step(output int step);
      int lanes;
      model_after_reset(0, 0);
      run_model();
      save_reference();
      lanes = 0;
      step = 0;
      for (int draw = 0; draw < draw_limit && lanes < lane_count; draw++) begin
        step = random_range(1, 255);
        model_after_reset(step, 0);
        run_model();
        lanes = lanes_differing();
      end
      if (lanes < lane_count)
        fail($sformatf("bench error: no STEP in %0d draws changes every lane after a reset", draw_limit));
    endtask

    // Draw a MINPW that, if kept through a reset, would change at least one channel in the firing after it
    static task automatic draw_minpw(output int minpw, output int channels);
      model_after_reset(0, 0);
      run_model();
      save_reference();
      channels = 0;
      minpw = 0;
      for (int draw = 0; draw < draw_limit && channels == 0; draw++) begin
        minpw = random_range(1, 63);
        model_after_reset(0, minpw);
        run_model();
        channels = channels_differing();
      end
      if (channels == 0)
        fail($sformatf("bench error: no MINPW in %0d draws changes a channel after a reset", draw_limit));
    endtask

    // Random registers in every gated group, none of them 0
    static task automatic write_random_registers(int step, int minpw, int delay_limit);
      write_ok(ADDR_STEP, random_word() & 32'hffff_ff00 | 32'(step));
      write_ok(ADDR_MINPW, random_word() & 32'hffff_ffc0 | 32'(minpw));
      for (int c = 0; c < channel_count; c++) begin
        write_ok(delay_address(c), 32'(random_range(1, delay_limit)));
        write_ok(apod_address(c), 32'(random_range(1, 4095)));
      end
      write_masks({16'(random_range(1, 65535)), 16'(random_range(1, 65535))});
      write_ok(ADDR_CTRL, 32'd1);
    endtask

    // Fire with STEP, MINPW, DELAY and the masks as the reset left them, and APOD and CTRL written
    static task automatic fire_after_reset(string label);
      for (int c = 0; c < channel_count; c++)
        if (after_apod[c] != 0)
          write_ok(apod_address(c), 32'(after_apod[c]));
      write_ok(ADDR_CTRL, 32'd1);
      expect_model();
      fire_and_check({label, ", next firing with only APOD and CTRL written"});
    endtask

    static task automatic reset_from_random_state(int iteration);
      int step;
      int minpw;
      int minpw_channels;
      int point;
      int last;
      bit idle;
      real extra_ns;
      logic [11:0] first_address;
      string label;

      // Random registers, and the APOD values that the firing after the reset uses
      for (int c = 0; c < channel_count; c++)
        after_apod[c] = random_range(1, 4095);
      draw_step(step);
      draw_minpw(minpw, minpw_channels);
      write_random_registers(step, minpw, 63);
      kept_step = shadow_step;
      kept_minpw = shadow_minpw;
      kept_mask = shadow_mask;
      for (int c = 0; c < channel_count; c++)
        kept_delay[c] = shadow_delay[c];
      expect_model();
      last = expected_end();

      // Reset in mid-firing, or once while idle, at the minimum length and twice longer
      idle = iteration == 2;
      extra_ns = iteration >= reset_iterations - 2 ? real'(random_range(1, 60)) / 10.0 * clk_period_ns : 0.0;
      point = random_range(60, last - 30);
      if (idle)
        label = $sformatf("reset %0d: rst_n while idle, %0.1f ns over the minimum", iteration, extra_ns);
      else
        label = $sformatf("reset %0d: rst_n at F+%0d of %0d, %0.1f ns over the minimum", iteration, point, last, extra_ns);
      $display("%s: STEP %0d MINPW %0d mask 0x%08h, delays 1 to 63 (a kept STEP changes every lane, a kept MINPW %0d channels)",
               label, kept_step, kept_minpw, kept_mask, minpw_channels);
      if (idle)
        repeat (random_range(10, 200)) @(negedge clk);
      else begin
        launch_fire(1);
        wait_after_fire(point);
        #(real'(random_range(1, 9)) / 10.0 * clk_period_ns);
      end
      pulse_resets(1'b1, 1'b0, extra_ns, 0.0);
      if (!idle)
        check_cut_firing(label);

      // First access, then every register
      case (iteration % 6)
        0: first_address = delay_address(random_range(0, 31));
        1: first_address = apod_address(random_range(0, 31));
        2: first_address = ADDR_STEP;
        3: first_address = ADDR_MINPW;
        4: first_address = ADDR_MASK0;
        default: first_address = ADDR_MASK1;
      endcase
      repeat (random_range(0, 3)) @(negedge clk);
      read_after_reset(label, first_address);
      check_registers({label, ", registers after it"});

      // The firing shows a DELAY, mask, STEP copy or MINPW that the reset did not clear
      fire_after_reset(label);
    endtask

    // rst_n at each clk edge of a write to one gated register: the register reads 0 afterwards, whether the write
    // ended OKAY (and was then cleared) or was refused. For STEP a firing follows each reset, because the lanes
    // take their own copies of it.
    static task automatic write_reset_sweep(logic [11:0] address);
      logic [31:0] bits;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int outcomes [2];
      int step;
      bit with_firing;
      string label;
      string pattern;
      bits = field_mask(address);
      with_firing = address == ADDR_STEP;
      outcomes[0] = 0;
      outcomes[1] = 0;
      pattern = "";
      for (int offset = 0; offset < sweep_offsets; offset++) begin
        // APOD on one channel of each lane only, for a short firing that still shows every lane
        if (with_firing) begin
          for (int c = 0; c < channel_count; c++)
            after_apod[c] = c % SLOTS == offset % SLOTS ? random_range(1024, 4095) : 0;
          draw_step(step);
          old_value = 32'(step);
          draw_step(step);
          new_value = 32'(step);
        end else begin
          old_value = random_word() & bits | 32'd1;
          new_value = ~old_value & bits | 32'd2;
        end
        write_ok(address, old_value);
        label = $sformatf("rst_n %0d clk edges into a %s write", offset, register_name(address));
        align_select();
        transfer_with_reset(1'b1, address, new_value | ~bits, offset);
        if (!race_done)
          fail({label, ": write abandoned by rst_n alone"});
        outcomes[race_error ? 1 : 0]++;
        pattern = {pattern, race_error ? " E" : " O"};
        read_after_reset(label, address);
        read_ok(address, {label, ", read back"});
        if (with_firing)
          fire_after_reset(label);
      end
      $display("reset sweep, rst_n in a %s write: %0d OKAY, %0d PSLVERR, by offset (O OKAY, E PSLVERR):%s",
               register_name(address), outcomes[0], outcomes[1], pattern);
      if (outcomes[0] == 0 || outcomes[1] == 0)
        fail($sformatf("reset sweep: the %s write offsets did not reach both outcomes", register_name(address)));
    endtask

    static task automatic test_reset(string name);
      load_case(name);
      program_tables();
      for (int iteration = 0; iteration < reset_iterations; iteration++)
        reset_from_random_state(iteration);
      $display("reset: %0d resets from random registers, each followed by a read of every register and a firing",
               reset_iterations);
      write_reset_sweep(delay_address(random_range(0, 31)));
      write_reset_sweep(apod_address(random_range(0, 31)));
      write_reset_sweep(ADDR_MINPW);
      write_reset_sweep(ADDR_MASK0);
      write_reset_sweep(ADDR_MASK1);
      write_reset_sweep(ADDR_STEP);
    endtask

    //--------------------------------------------------------------------------
    // accept: a write in the strobe-accept cycle reaches that firing
    //--------------------------------------------------------------------------
    // Fire at each offset from first to last after an aligned write's select edge. A refused write (PSLVERR)
    // leaves the old value for the firing and an OKAY one gives it the new value, and the outcome may change
    // only once, from PSLVERR to OKAY.
    static task automatic collide_group(logic [11:0] address, logic [31:0] value, int first, int last,
                                        output int refused, output string pattern);
      logic [31:0] old_value;
      bit error;
      int okay;
      string label;
      old_value = shadow_read(address, 1'b0);
      refused = 0;
      okay = 0;
      pattern = "";
      for (int offset = first; offset <= last; offset++) begin
        align_select();
        fire_during_write(address, value, offset, error);
        label = $sformatf("fire %0d cycles into a %s write (%s)", offset, register_name(address), response_name(error));
        if (error) begin
          refused++;
          if (okay > 0)
            fail($sformatf("accept %s: PSLVERR at offset %0d after an OKAY at an earlier offset", register_name(address),
                           offset));
        end else
          okay++;
        pattern = {pattern, error ? " E" : " O"};
        expect_model();
        stop_capture(longint'(expected_end() + 8));
        void'(compare_capture(label, 0, capture_stop));
        expect_idle = 1'b1;
        wait_not_busy(label);
        read_ok(address, label);
        if (!error)
          write_ok(address, old_value);
      end
    endtask

    // Codes of the block's registers, with masked channels at 0
    static function automatic void run_masked_model();
      model_from_shadow();
      run_model();
      for (int c = 0; c < channel_count; c++)
        if (shadow_mask[c])
          for (int i = 0; i < interval_count; i++)
            model_code[c][i] = '0;
    endfunction

    // Pick a new value for a register that changes the codes in as many lanes as the draws reach. A new DELAY always
    // shows, since it moves the channel, and a new APOD can reach only its own channel.
    static task automatic visible_value(logic [11:0] address, logic [31:0] flip, output logic [31:0] value,
                                        output int channels, output int lanes);
      logic [31:0] old_value;
      logic [31:0] bits;
      logic [31:0] candidate;
      int candidate_channels;
      int candidate_lanes;
      int target_lanes;
      old_value = shadow_read(address, 1'b0);
      bits = field_mask(address);
      value = old_value;
      channels = 0;
      lanes = 0;
      if (bits == 32'h0000_1fff) begin
        value = 32'((old_value + 32'(random_range(1, 31))) % 32);
        channels = 1;
        lanes = 1;
        return;
      end
      target_lanes = bits == 32'h0000_0fff ? 1 : (bits == 32'h0000_ffff ? lane_count / 2 : lane_count);
      run_masked_model();
      save_reference();
      for (int draw = 0; draw < draw_limit && lanes < target_lanes; draw++) begin
        candidate = (random_word() & bits & ~flip) | (~old_value & flip);
        if (candidate == old_value)
          continue;
        shadow_write(address, candidate);
        run_masked_model();
        shadow_write(address, old_value);
        candidate_channels = channels_differing();
        candidate_lanes = lanes_differing();
        if (candidate_lanes > lanes || (candidate_lanes == lanes && candidate_channels > channels)) begin
          value = candidate;
          channels = candidate_channels;
          lanes = candidate_lanes;
        end
      end

      // Each STEP copy serves its own lanes, so a new STEP must change every lane, and so must MINPW, which reaches
      // every tile
      if (channels == 0 || (target_lanes == lane_count && lanes < lane_count))
        fail($sformatf("bench error: no %s value in %0d draws changes the codes as required", register_name(address),
                       draw_limit));
    endtask

    static task automatic test_accept(string name);
      logic [11:0] groups [$];
      logic [31:0] value;
      int channels;
      int lanes;
      int refused;
      int channel;
      string pattern;

      load_case(name);
      program_tables();

      // Case registers with short delays, so that each firing is short. Channel 1 of each tile is at delay 0, so
      // that its first interval is issued at count -15, the first count that issues one; a DELAY or mask that
      // reaches the sequencer late shows there first.
      write_ok(ADDR_STEP, 32'(case_step));
      write_ok(ADDR_MINPW, 32'(case_minpw));
      for (int c = 0; c < channel_count; c++) begin
        write_ok(delay_address(c), 32'(c % 8 == 1 ? 0 : random_range(0, 31)));
        write_ok(apod_address(c), 32'(case_apod[c] == 0 ? 2048 : case_apod[c]));
      end
      write_masks('0);
      write_ok(ADDR_CTRL, 32'd1);

      // DELAY sweep over every offset finds the offset of the write performed in the strobe-accept cycle
      channel = random_range(0, 31);
      value = 32'(shadow_delay[channel] + random_range(1, 7));
      collide_group(delay_address(channel), value, 0, collide_offsets - 1, refused, pattern);
      $display("accept DELAY[%0d]: %0d of %0d offsets refused, by offset (O OKAY, E PSLVERR):%s", channel, refused,
               collide_offsets, pattern);
      if (refused == 0 || refused == collide_offsets) begin
        fail("accept: the DELAY offsets did not reach both outcomes");
        return;
      end
      accept_offset = refused;

      // Every other gated group one offset either side of it, with DELAY moved away from 0 on channel 1 of each tile
      for (int tile = 0; tile < 4; tile++) begin
        groups.push_back(delay_address(8 * tile + 1));
        groups.push_back(apod_address(8 * tile + random_range(0, 7)));
      end
      groups.push_back(ADDR_STEP);
      groups.push_back(ADDR_MINPW);
      groups.push_back(ADDR_MASK0);
      groups.push_back(ADDR_MASK1);
      foreach (groups[i]) begin
        // Flip the mask bit of channel 1 or 17, which start at count -15
        visible_value(groups[i], groups[i] == ADDR_MASK0 || groups[i] == ADDR_MASK1 ? 32'h0000_0002 : 32'd0, value,
                      channels, lanes);
        collide_group(groups[i], value, accept_offset - 1, accept_offset + 1, refused, pattern);
        $display("accept %s: new value 0x%0h changes %0d channels in %0d lanes; offsets %0d to %0d:%s", register_name(groups[i]),
                 value, channels, lanes, accept_offset - 1, accept_offset + 1, pattern);
        if (pattern != " E O O")
          fail($sformatf("accept %s: outcomes%s at offsets %0d to %0d, E O O expected as for DELAY", register_name(groups[i]),
                         pattern, accept_offset - 1, accept_offset + 1));
      end
      $display("accept: %0d groups written in the strobe-accept cycle, each used by that firing", groups.size() + 1);
    endtask

    //--------------------------------------------------------------------------
    // busy: configuration writes while busy are refused and change nothing
    //--------------------------------------------------------------------------
    static task automatic refuse_while_busy(logic [11:0] address);
      logic [31:0] bits;
      logic [31:0] value;
      bits = field_mask(address);
      value = ~shadow_read(address, 1'b0) & bits | random_word() & ~bits;
      write_expect(address, value, 1'b1, $sformatf("%s write while busy", register_name(address)));
    endtask

    static task automatic test_busy(string name);
      int long_channel;
      int last;
      bit busy;
      string label;

      load_case(name);
      program_tables();
      for (int iteration = 0; iteration < busy_iterations; iteration++) begin
        // Random registers and one long delay, so that the firing outlasts every write
        long_channel = random_range(0, 31);
        write_ok(ADDR_STEP, 32'(random_range(1, 255)));
        write_ok(ADDR_MINPW, 32'(random_range(1, 63)));
        for (int c = 0; c < channel_count; c++) begin
          write_ok(delay_address(c), 32'(c == long_channel ? random_range(2600, 2700) : random_range(0, 63)));
          write_ok(apod_address(c), 32'(random_range(1, 4095)));
        end
        write_masks(random_word() & random_word() & ~(32'd1 << long_channel));
        write_ok(ADDR_CTRL, 32'd1);
        expect_model();
        last = expected_end();
        label = $sformatf("busy %0d: STEP %0d MINPW %0d mask 0x%08h, channel %0d at delay %0d", iteration, shadow_step,
                          shadow_minpw, shadow_mask, long_channel, shadow_delay[long_channel]);
        $display("%s", label);

        // Every gated group written while busy, each bit inverted
        launch_fire(1);
        wait_after_fire(random_range(2, 12));
        for (int c = 0; c < channel_count; c++) begin
          refuse_while_busy(delay_address(c));
          refuse_while_busy(apod_address(c));
        end
        refuse_while_busy(ADDR_STEP);
        refuse_while_busy(ADDR_MINPW);
        refuse_while_busy(ADDR_MASK0);
        refuse_while_busy(ADDR_MASK1);
        $display("%s: %0d writes refused between F+%0d and F+%0d", label, 2 * CHANNELS + 4, 2,
                 apb_ready_cycle - fire_edge);
        if (apb_ready_cycle - fire_edge > longint'(last - 40))
          fail($sformatf("bench error: the refused writes ended at F+%0d, after the firing", apb_ready_cycle - fire_edge));
        read_status_during(label, busy);
        if (!busy)
          fail({label, ": STATUS busy 0 after the refused writes"});

        // The firing is whole, every register kept its value, and the next firing is the same
        stop_capture(longint'(last + 8));
        void'(compare_capture({label, ", with the refused writes"}, 0, capture_stop));
        expect_idle = 1'b1;
        wait_not_busy(label);
        check_registers({label, ", after the refused writes"});
        fire_and_check({label, ", next firing without a write"});
      end
    endtask
  endclass

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    clk_edge_time = $realtime;

  // Drive the APB inputs at the falling pclk edge with the values that the bench set at the rising one.
  // A nonblocking write from a class task does not wake the block's combinational logic in Verilator 5.046,
  // so the bench steps never drive a port with a nonblocking assignment.
  always @(negedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      apb_psel <= next_psel;
      apb_penable <= next_penable;
      apb_pwrite <= next_pwrite;
      apb_paddr <= next_paddr;
      apb_pwdata <= next_pwdata;
    end
  end

  // Check tx_code in core reset from the first rising edge after rst_n falls, or from any later time than the fall,
  // to avoid a race when rst_n falls at a falling clk edge
  always @(posedge clk)
    core_reset_at_edge <= !rst_n;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      bench::fail($sformatf("watchdog: run still going after %0d clk cycles", cycle));
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  end

  always @(posedge pclk) begin
    if (monitor_on && !preset_n && apb_pready)
      bench::fail("PREADY is high while preset_n is low");
  end

  // Hold PRDATA and PSLVERR from one completed transfer to the next, in the middle of every pclk cycle
  always @(negedge pclk) begin : response_monitor
    string problem;
    problem = "";
    if (!monitor_on) begin
    end else if (!preset_n) begin
      if ($realtime > apb_reset_time && (apb_prdata != '0 || apb_pslverr))
        problem = $sformatf("PRDATA 0x%08h PSLVERR %0d while preset_n is low", apb_prdata, apb_pslverr);
      held_prdata = '0;
      held_pslverr = 1'b0;
    end else if (apb_pready) begin
      if ((apb_pwrite || apb_pslverr) && apb_prdata != '0)
        problem = $sformatf("PRDATA 0x%08h with PREADY of a %s", apb_prdata,
                            apb_pslverr ? string'("refused transfer") : string'("write"));
      held_prdata = apb_prdata;
      held_pslverr = apb_pslverr;
    end else if (apb_prdata != held_prdata || apb_pslverr != held_pslverr)
      problem = $sformatf("PRDATA 0x%08h PSLVERR %0d between transfers, last completed transfer gave 0x%08h %0d", apb_prdata,
                          apb_pslverr, held_prdata, held_pslverr);
    if (problem != "") begin
      hold_faults++;
      if (hold_faults <= 4)
        bench::fail(problem);
    end
  end

  // Sample tx_code in the middle of every clk cycle
  always @(negedge clk) begin : monitor
    longint n;
    n = cycle - fire_edge;
    if (!monitor_on) begin
    end else if (!rst_n) begin
      if ((core_reset_at_edge || $realtime > core_reset_time) && tx_code != '0)
        bench::fail($sformatf("tx_code is not zero while rst_n is low, %0.3f ns after it fell", $realtime - core_reset_time));
      for (int c = 0; c < channel_count; c++)
        pulse_active[c] = 1'b0;
    end else begin
      if (expect_idle && tx_code != '0) begin
        idle_faults++;
        if (idle_faults <= 4)
          bench::fail($sformatf("tx_code is not zero at cycle F+%0d where the block must be idle", n));
      end
      for (int c = 0; c < channel_count; c++)
        bench::pulse_check(c, tx_code[19 * c +: 19]);
    end
    if (capturing && n >= 0 && n < CAPTURE_CYCLES)
      for (int c = 0; c < channel_count; c++)
        captured[c][int'(n)] = tx_code[19 * c +: 19];
  end

  //--------------------------------------------------------------------------
  // Run control
  //--------------------------------------------------------------------------
  // Watchdog limit of each test in clk cycles
  function automatic longint test_budget(string name);
    case (name)
      "reset": return 150000;
      "accept": return 150000;
      "busy": return 60000;
      default: return 1000;
    endcase
  endfunction

  initial begin : main
    string name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.407;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("case=%s", name))
      name = "rand0";
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    watchdog_cycles = test_budget(test_name);

    // Start the clocks, with pclk off every multiple of the clk period and its phase moved by the seed
    pclk_phase_ns = 1.3 + real'((seed * 7919) % 1500) / 100.0;
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      end
    join_none
    for (int i = 0; i < table_count; i++) begin
      wave_known[i] = 1'b0;
      carrier_known[i] = 1'b0;
    end
    bench::shadow_core_reset();
    $display("run %s: clk %0.3f ns, pclk %0.1f ns from %0.2f ns, seed %0d, case %s", test_name, clk_period_ns,
             pclk_period_ns, pclk_phase_ns, seed, name);

    // Power-on reset of both domains
    rst_n = 1'b0;
    preset_n = 1'b0;
    #(30.0 * clk_period_ns);
    preset_n = 1'b1;
    #(2.1);
    rst_n = 1'b1;
    repeat (12) @(posedge pclk);
    expect_idle = 1'b1;
    monitor_on = 1'b1;

    case (test_name)
      "reset": bench::test_reset(name);
      "accept": bench::test_accept(name);
      "busy": bench::test_busy(name);
      default: bench::fail($sformatf("unknown test '%s'", test_name));
    endcase
    bench::finish_run();
  end

endmodule
