// Tethys-TXPWM top-level testbench
`timescale 1ns/1ps

module txpwm_tb;

  // Fire edge F to the first code (Tethys-TXPWM specification, Sequencer and timing of the output, and Pipeline)
  localparam int FIRE_TO_CODE = 29;

  localparam int CHANNELS = 32;
  localparam int SLOTS = 4;
  localparam int LANES = 8;
  localparam int INTERVALS = 262;
  localparam int TABLE_WORDS = 256;
  localparam int ABORT_TAIL = 4;
  localparam int IDLE_LEVEL = 2;
  localparam int CAPTURE_CYCLES = 16384;
  localparam int MAX_STEPS = 2 * INTERVALS;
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
  int channel_bits = 5;
  int interval_count = INTERVALS;
  int table_count = TABLE_WORDS;
  int vector_count = VECTOR_WORDS;
  int unit_count = 64;
  int lane_count = LANES;
  int word_count = 5;
  int unmapped_count = 12;
  int abort_iterations = 16;
  int sweep_abort = 12;
  int collide_offsets = 14;
  int sweep_offsets = 18;
  int active_offsets = 8;
  int long_aborts = 3;
  int random_iterations = 8;
  int mask_positions = 16;
  int masked_aborts = 4;

  // Run settings
  string test_name = "";
  string cases_dir = "tests/cases";
  int seed = 1;
  real clk_period_ns = 7.407;
  real pclk_period_ns = 20.0;
  real pclk_phase_ns = 3.1;
  int errors = 0;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  // Clocks
  bit monitor_on = 1'b0;
  bit clk_stopped = 1'b0;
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
  int reset_epoch = 0;
  longint apb_select_cycle = 0;
  longint apb_ready_cycle = 0;
  int apb_select_count = 0;

  // Case data from the reference model's vectors
  string case_name = "";
  bit case_vectors = 1'b0;
  int case_step = 0;
  int case_minpw = 0;
  logic [31:0] case_mask = '0;
  int case_delay [CHANNELS];
  int case_apod [CHANNELS];
  int case_wave [TABLE_WORDS];
  int case_carrier [TABLE_WORDS];
  logic [18:0] case_code [CHANNELS][INTERVALS];
  logic [31:0] vector_words [VECTOR_WORDS];

  // Function of the specification, for firings that have no vectors
  int model_delay [CHANNELS];
  int model_apod [CHANNELS];
  int model_wave [TABLE_WORDS];
  int model_carrier [TABLE_WORDS];
  int model_step = 0;
  int model_minpw = 0;
  logic [18:0] model_code [CHANNELS][INTERVALS];
  int model_count [CHANNELS];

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
  int fresh_codes [CAPTURE_CYCLES];
  bit all_active [CAPTURE_CYCLES];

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
  bit status_window = 1'b1;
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

  // Outcome of a transfer cut by a reset, and of each offset of a sweep
  logic [31:0] race_data;
  bit race_error;
  bit race_done;
  int sweep_outcome [32];

  // Level steps of every channel from the capture, in units after F
  longint step_stamp [CHANNELS][MAX_STEPS];
  int step_to [CHANNELS][MAX_STEPS];
  int step_total [CHANNELS];

  // Normal firing that the aborted ones start as
  logic [18:0] normal_code [CHANNELS][INTERVALS];

  // Background APB traffic
  bit traffic_stop = 1'b0;

  // Offsets at which an aligned DELAY write met a strobe and was refused
  int delay_refused = -1;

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
                                output logic [31:0] read_data, output bit error, output bit done,
                                input int guard_epoch = -1);
      int waits;
      read_data = '0;
      error = 1'b0;
      done = 1'b0;
      @(posedge pclk);
      while (!preset_n)
        @(posedge pclk);

      // Start no transfer that a reset has overtaken
      if (guard_epoch >= 0 && guard_epoch != reset_epoch)
        return;
      next_psel = 1'b1;
      next_penable = 1'b0;
      next_pwrite = write;
      next_paddr = address;
      next_pwdata = data;
      apb_select_cycle = cycle;
      apb_select_count = apb_select_count + 1;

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
        fail($sformatf("%s: write of 0x%08h to 0x%03h ended with %s, expected %s", what, data, address,
                       response_name(error), response_name(expect_error)));
      else if (!error)
        shadow_write(address, data);
    endtask

    static task automatic write_ok(logic [11:0] address, logic [31:0] data);
      write_expect(address, data, 1'b0, "write");
    endtask

    // Read with an expected response; data is checked against the shadow, or 0 on a refused table read
    static task automatic read_expect(logic [11:0] address, bit expect_error, bit busy, string what);
      logic [31:0] read_data;
      logic [31:0] expected;
      bit error;
      bit done;
      apb_transfer(1'b0, address, 32'd0, read_data, error, done);
      expected = shadow_read(address, busy);
      if (!done)
        fail($sformatf("%s: read of 0x%03h abandoned", what, address));
      else if (error != expect_error)
        fail($sformatf("%s: read of 0x%03h ended with %s, expected %s", what, address,
                       response_name(error), response_name(expect_error)));
      else if (!error && read_data != expected)
        fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, address, read_data, expected));
      else if (error && is_table(address) && read_data != 32'd0)
        fail($sformatf("%s: refused table read of 0x%03h gave PRDATA 0x%08h, expected 0", what, address, read_data));
    endtask

    static task automatic read_ok(logic [11:0] address, string what);
      read_expect(address, 1'b0, 1'b0, what);
    endtask

    static task automatic read_raw(logic [11:0] address, output logic [31:0] data, output bit error, output bit done);
      apb_transfer(1'b0, address, 32'd0, data, error, done);
    endtask

    // Check every register against the shadow while idle
    static task automatic check_registers(string what);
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
    endtask

    // Read one table word through every lane and return the common value
    static task automatic read_word_all_lanes(logic [11:0] address, output logic [31:0] value, output bit agree);
      logic [31:0] data;
      bit error;
      bit done;
      agree = 1'b1;
      value = '0;
      for (int lane = 0; lane < lane_count; lane++) begin
        write_ok(ADDR_RBSEL, 32'(lane));
        read_raw(address, data, error, done);
        if (!done || error) begin
          fail($sformatf("read of 0x%03h through lane %0d refused while idle", address, lane));
          agree = 1'b0;
        end else if (lane == 0)
          value = data;
        else if (data != value) begin
          fail($sformatf("table word 0x%03h differs between lanes: lane 0 0x%04h, lane %0d 0x%04h", address, value, lane, data));
          agree = 1'b0;
        end
      end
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

    // Codes of every channel, with an optional abort at count abort_count
    static function automatic void run_model(bit abort_on, int abort_count);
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
      int tail;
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
        if (abort_on && issue_count(c, delay, -2) >= abort_count)
          continue;

        // Clear the channel state
        previous = 32768;
        current = IDLE_LEVEL;
        ready = 0;
        start_target = IDLE_LEVEL;
        late_count = 0;
        tail = 0;

        for (int j = -2; j < interval_count - 2; j++) begin
          // Form the point value
          word = (j >= 0 && j < TABLE_WORDS) ? model_wave[j] : 0;
          if (abort_on && issue_count(c, delay, j) >= abort_count) begin
            tail++;
            if (tail > ABORT_TAIL)
              break;
            word = 0;
          end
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
      case_vectors = 1'b1;
      case_step = int'(vector_words[1]);
      case_minpw = int'(vector_words[2]);
      case_mask = {vector_words[5][15:0], vector_words[4][15:0]};
      if (vector_words[4][31:16] != 16'd0 || vector_words[5][31:16] != 16'd0)
        fail($sformatf("case file %s has mask words 0x%08h and 0x%08h", path, vector_words[4], vector_words[5]));
      for (int c = 0; c < channel_count; c++) begin
        case_delay[c] = int'(vector_words[8 + c]);
        case_apod[c] = int'(vector_words[40 + c]);
      end
      for (int i = 0; i < table_count; i++) begin
        case_wave[i] = sign16(vector_words[72 + i]);
        case_carrier[i] = int'(vector_words[328 + i]);
      end
      for (int c = 0; c < channel_count; c++) begin
        for (int i = 0; i < interval_count; i++) begin
          if (vector_words[1024 + c * INTERVALS + i][31:19] != 13'd0)
            fail($sformatf("case %s: code word of channel %0d interval %0d is 0x%08h", name, c, i - 2,
                           vector_words[1024 + c * INTERVALS + i]));
          case_code[c][i] = vector_words[1024 + c * INTERVALS + i][18:0];
        end
      end

      // Compare the bench model with the vectors
      model_from_case();
      run_model(1'b0, 0);
      mask_model(case_mask);
      mismatches = 0;
      for (int c = 0; c < channel_count; c++) begin
        for (int i = 0; i < interval_count; i++) begin
          if (model_code[c][i] != case_code[c][i]) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("case %s: bench model gives 0x%05h for channel %0d interval %0d, vectors 0x%05h",
                             name, model_code[c][i], c, i - 2, case_code[c][i]));
          end
        end
      end
      $display("case %s: STEP %0d MINPW %0d, delays %0d to %0d, mask 0x%08h, bench model differs in %0d of %0d codes", name,
               case_step, case_minpw, min_delay(), max_delay(), case_mask, mismatches, CHANNELS * INTERVALS);
    endtask

    // Clear the codes of masked channels; a masked channel keeps its interval count, which sets busy
    static function automatic void mask_model(logic [31:0] mask);
      for (int c = 0; c < channel_count; c++)
        if (mask[c])
          for (int i = 0; i < interval_count; i++)
            model_code[c][i] = '0;
    endfunction

    static function automatic void mask_expected(logic [31:0] mask);
      for (int c = 0; c < channel_count; c++)
        if (mask[c])
          for (int i = 0; i < interval_count; i++)
            expect_code[c][i] = '0;
    endfunction

    static task automatic write_masks(logic [31:0] mask);
      write_ok(ADDR_MASK0, {16'd0, mask[15:0]});
      write_ok(ADDR_MASK1, {16'd0, mask[31:16]});
    endtask

    static function automatic int min_delay();
      int result;
      result = 8191;
      for (int c = 0; c < channel_count; c++)
        if (case_delay[c] < result)
          result = case_delay[c];
      return result;
    endfunction

    static function automatic int max_delay();
      int result;
      result = 0;
      for (int c = 0; c < channel_count; c++)
        if (case_delay[c] > result)
          result = case_delay[c];
      return result;
    endfunction

    // Write the case's tables where they differ, then its registers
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

    static task automatic program_registers();
      write_ok(ADDR_STEP, 32'(case_step));
      write_ok(ADDR_MINPW, 32'(case_minpw));
      for (int c = 0; c < channel_count; c++) begin
        write_ok(delay_address(c), 32'(case_delay[c]));
        write_ok(apod_address(c), 32'(case_apod[c]));
      end

      // Leave the masks untouched where they already match, so that release 1.0 cases run with both at reset
      if (shadow_mask != case_mask)
        write_masks(case_mask);
      write_ok(ADDR_CTRL, 32'd1);
    endtask

    static task automatic program_case();
      program_tables();
      program_registers();
    endtask

    // Use the vectors, with the delays that the block holds
    static function automatic void expect_vectors();
      bit same;
      same = case_vectors && shadow_step == case_step && shadow_minpw == case_minpw;
      for (int c = 0; c < channel_count; c++)
        same = same && shadow_apod[c] == case_apod[c] && phase_of(c, shadow_delay[c]) == phase_of(c, case_delay[c]);
      for (int i = 0; i < table_count; i++)
        same = same && wave_known[i] && carrier_known[i] && shadow_wave[i] == case_wave[i] && shadow_carrier[i] == case_carrier[i];

      // A channel that the case masks has no codes in the vectors, so the block must mask it too
      same = same && (case_mask & ~shadow_mask) == '0;
      if (!same)
        fail($sformatf("bench error: block configuration does not match the vectors of case %s", case_name));
      for (int c = 0; c < channel_count; c++) begin
        expect_delay[c] = shadow_delay[c];
        expect_count[c] = INTERVALS;
        for (int i = 0; i < interval_count; i++)
          expect_code[c][i] = case_code[c][i];
      end
      mask_expected(shadow_mask);
      expect_source = shadow_mask == '0 ? {"vectors of ", case_name} : $sformatf("vectors of %s, mask 0x%08h", case_name, shadow_mask);
    endfunction

    // Use the bench model on what the block holds
    static function automatic void expect_model(bit abort_on, int abort_count);
      model_from_shadow();
      run_model(abort_on, abort_count);
      for (int c = 0; c < channel_count; c++) begin
        expect_delay[c] = shadow_delay[c];
        expect_count[c] = model_count[c];
        for (int i = 0; i < interval_count; i++)
          expect_code[c][i] = model_code[c][i];
      end
      mask_expected(shadow_mask);
      expect_source = abort_on ? $sformatf("bench model, abort at T = %0d", abort_count) : "bench model";
      if (shadow_mask != '0)
        expect_source = $sformatf("%s, mask 0x%08h", expect_source, shadow_mask);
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

    // Check one channel's code in one cycle; returns 1 where a new interval starts
    static function automatic bit pulse_check(int channel, logic [18:0] code);
      logic [2:0] level_a;
      logic [5:0] frac_a;
      logic [2:0] level_b;
      logic [5:0] frac_b;
      longint stamp;
      bit fresh;
      fresh = 1'b0;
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
          fresh = 1'b1;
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
      return fresh;
    endfunction

    // Firing control
    static task automatic wait_after_fire(longint n);
      while (cycle - fire_edge < n)
        @(negedge clk);
    endtask

    // Pulse fire without a capture, for strobes that must be ignored
    static task automatic pulse_fire(int high_cycles);
      @(negedge clk);
      fire = 1'b1;
      repeat (high_cycles) @(negedge clk);
      fire = 1'b0;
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
      if (high_cycles > 0) begin
        repeat (high_cycles) @(negedge clk);
        fire = 1'b0;
      end
    endtask

    static task automatic stop_capture(longint stop);
      if (stop > CAPTURE_CYCLES)
        stop = CAPTURE_CYCLES;
      wait_after_fire(stop + 1);
      capturing = 1'b0;
      capture_stop = stop;
    endtask

    // Read both tables through one lane and list the words that differ from the case
    static task automatic check_tables(string what);
      logic [31:0] data;
      bit error;
      bit done;
      int differ;
      write_ok(ADDR_RBSEL, 32'd0);
      differ = 0;
      for (int i = 0; i < table_count; i++) begin
        read_raw(wave_address(i), data, error, done);
        if (error || sign16(data) != case_wave[i]) begin
          differ++;
          fail($sformatf("%s: WAVE[%0d] reads 0x%04h (%s), case has 0x%04h", what, i, data[15:0], response_name(error),
                         case_wave[i] & 16'hffff));
        end
        read_raw(carrier_address(i), data, error, done);
        if (error || int'(data) != case_carrier[i]) begin
          differ++;
          fail($sformatf("%s: CARRIER[%0d] reads 0x%04h (%s), case has 0x%04h", what, i, data[15:0], response_name(error),
                         case_carrier[i]));
        end
      end
      $display("%s: %0d table words differ from the case", what, differ);
    endtask

    // Fire with the case's registers and vectors to show that the tables are intact
    static task automatic check_tables_by_firing(string name);
      int errors_before;
      program_registers();
      expect_vectors();
      errors_before = errors;
      fire_and_check(name, 1);
      if (errors != errors_before)
        check_tables(name);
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
        if (status_window && select_n >= 3 && ready_n <= last - 3 && !data[0])
          fail($sformatf("%s: STATUS busy 0 in a read between F+%0d and F+%0d, last code at F+%0d", what, select_n, ready_n, last - 1));
        if (status_window && select_n >= last + 3 && data[0])
          fail($sformatf("%s: STATUS busy 1 in a read from F+%0d, last code at F+%0d", what, select_n, last - 1));
      end
    endtask

    // Fire, compare every cycle with the expectation and check that busy has fallen
    static task automatic fire_and_check(string name, int high_cycles);
      bit busy;
      launch_fire(high_cycles);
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
      apb_low_ns = larger(4.0 * pclk_period_ns, 12.0 * clk_period_ns) + apb_extra_ns;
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

    static function automatic string register_name(logic [11:0] address);
      case (address)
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

    // Start a transfer in the first pclk cycle after a reset, then wait until the bridge serves again
    static task automatic access_after_reset(string what, bit write_allowed, logic [11:0] write_address = ADDR_STEP,
                                             logic [11:0] read_address = ADDR_CTRL);
      logic [31:0] data;
      logic [31:0] expected;
      bit error;
      bit done;
      int tries;
      logic [31:0] value;
      value = write_address == ADDR_STEP ? 32'(random_range(1, 255)) : random_word();
      if (write_allowed) begin
        apb_transfer(1'b1, write_address, value, data, error, done);
        if (!done)
          fail($sformatf("%s: first write abandoned", what));
        else if (!error)
          shadow_write(write_address, value);
        $display("%s: %s write of 0x%0h in the first pclk cycle after the reset (select at clk %0d, %0d after the release) ends with %s at clk %0d",
                 what, register_name(write_address), value, apb_select_cycle, apb_select_cycle - reset_release_cycle,
                 response_name(error), apb_ready_cycle);
      end else begin
        apb_transfer(1'b0, read_address, 32'd0, data, error, done);
        expected = shadow_read(read_address, 1'b0);
        if (!done)
          fail($sformatf("%s: first read abandoned", what));
        else if (!error && data != expected)
          fail($sformatf("%s: first read of %s gave 0x%08h, expected 0x%08h", what, register_name(read_address), data,
                         expected));
        $display("%s: %s read in the first pclk cycle after the reset (select at clk %0d, %0d after the release) ends with %s at clk %0d",
                 what, register_name(read_address), apb_select_cycle, apb_select_cycle - reset_release_cycle,
                 response_name(error), apb_ready_cycle);
      end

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
      if (write_allowed)
        read_ok(write_address, what);
    endtask

    // After rst_n every register is 0 and busy is 0
    static task automatic check_core_reset_state(string what, bit all_registers);
      expect_idle = 1'b1;
      if (all_registers)
        check_registers(what);
      else begin
        read_ok(ADDR_CTRL, what);
        read_expect(ADDR_STATUS, 1'b0, 1'b0, what);
        read_ok(ADDR_MINPW, what);
        read_ok(ADDR_RBSEL, what);
        read_ok(ADDR_MASK0, what);
        read_ok(ADDR_MASK1, what);
        read_ok(delay_address(random_range(0, 31)), what);
        read_ok(apod_address(random_range(0, 31)), what);
      end
    endtask

    // Run a transfer and assert a reset a number of clk edges after its select edge
    static task automatic transfer_with_reset(bit write, logic [11:0] address, logic [31:0] data, int offset,
                                       bit core, bit apb, real extra_ns);
      int count;
      count = apb_select_count;
      fork
        apb_transfer(write, address, data, race_data, race_error, race_done);
        begin
          wait (apb_select_count != count);
          repeat (offset) @(posedge clk);
          #(0.3 * clk_period_ns);
          pulse_resets(core, apb, extra_ns, extra_ns);
        end
      join
    endtask

    // Throughput over whole four-cycle frames while every channel is active
    static task automatic report_throughput();
      longint best_start;
      longint best_length;
      longint run_start;
      longint frames;
      longint count;
      real rate;
      best_start = 0;
      best_length = 0;
      run_start = -1;
      for (longint n = 0; n <= capture_stop; n++) begin
        if (n < capture_stop && all_active[int'(n)]) begin
          if (run_start < 0)
            run_start = n;
        end else if (run_start >= 0) begin
          if (n - run_start > best_length) begin
            best_length = n - run_start;
            best_start = run_start;
          end
          run_start = -1;
        end
      end
      frames = best_length / 4;
      if (frames == 0) begin
        fail("workload: all 32 channels are never active together");
        return;
      end
      count = 0;
      for (longint n = best_start; n < best_start + 4 * frames; n++)
        count += longint'(fresh_codes[int'(n)]);
      rate = real'(count) / real'(4 * frames);
      $display("workload: %0d new codes in %0d frames from F+%0d", count, frames, best_start);
      $display("FIGURE intervals_per_cycle %0.3f", rate);
      if (count != 8 * 4 * frames)
        fail($sformatf("workload: %0.3f intervals per cycle, 8.000 expected", rate));
    endtask

    // Extract every channel's level steps from the capture, in units after F
    static function automatic void extract_steps();
      longint first;
      int level;
      logic [18:0] code;
      for (int c = 0; c < channel_count; c++) begin
        step_total[c] = 0;
        level = IDLE_LEVEL;
        first = -1;
        for (longint n = 0; n < capture_stop; n++)
          if (first < 0 && captured[c][int'(n)] != '0)
            first = n;
        if (first < 0)
          continue;
        for (longint n = first; n < capture_stop; n += 4) begin
          code = captured[c][int'(n)];
          if (code == '0)
            break;
          if (int'(code[17:15]) != level && step_total[c] < MAX_STEPS) begin
            step_stamp[c][step_total[c]] = 16 * n + longint'(code[14:9]);
            step_to[c][step_total[c]] = int'(code[17:15]);
            step_total[c]++;
            if (code[8:6] != code[17:15] && step_total[c] < MAX_STEPS) begin
              step_stamp[c][step_total[c]] = 16 * n + longint'(code[5:0]);
              step_to[c][step_total[c]] = int'(code[8:6]);
              step_total[c]++;
            end
          end
          level = int'(code[8:6]);
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // workload
    //--------------------------------------------------------------------------
    static task automatic test_workload();
      load_case("workload");
      program_case();
      expect_vectors();
      fire_and_check("workload", 1);
      report_throughput();
    endtask

    //--------------------------------------------------------------------------
    // vectors
    //--------------------------------------------------------------------------
    static task automatic run_vector_case(string name, int index, bit hold_fire);
      load_case(name);
      program_case();
      expect_vectors();
      if (!hold_fire) begin
        fire_and_check(name, 1 + index % 3);
        return;
      end

      // Hold fire high past the end: only its rising edge counts
      launch_fire(0);
      stop_capture(longint'(expected_end() + 8));
      void'(compare_capture(name, 0, capture_stop));
      expect_idle = 1'b1;
      wait_not_busy(name);
      repeat (120) @(negedge clk);
      fire = 1'b0;
      repeat (20) @(negedge clk);
      read_expect(ADDR_STATUS, 1'b0, 1'b0, "fire held high");
      $display("fire held high across the end of %s: no second firing", name);
    endtask

    static task automatic test_vectors(int set);
      if (set == 0) begin
        run_vector_case("rand0", 0, 1'b0);
        run_vector_case("rand1", 1, 1'b0);
        run_vector_case("rand2", 2, 1'b0);
        run_vector_case("near_units", 0, 1'b0);
        run_vector_case("unit_edges", 1, 1'b0);
        run_vector_case("extremes", 3, 1'b1);
      end else begin
        run_vector_case("rand3", 0, 1'b0);
        run_vector_case("rand4", 1, 1'b0);
        run_vector_case("rand5", 2, 1'b0);
        run_vector_case("late_steps", 0, 1'b0);
        run_vector_case("extremes_mpw0", 3, 1'b1);
      end
    endtask

    //--------------------------------------------------------------------------
    // findings
    //--------------------------------------------------------------------------
    // Same slot, delay d and d + 8: identical codes 8 cycles later
    static task automatic check_shift_pairs(string name, int distance);
      int pairs;
      int mismatches;
      pairs = 0;
      for (int c = 0; c < channel_count; c++) begin
        for (int other = 0; other < channel_count; other++) begin
          if (other % SLOTS != c % SLOTS || case_apod[other] != case_apod[c] || case_delay[other] != case_delay[c] + distance)
            continue;
          pairs++;
          mismatches = 0;
          for (longint n = 0; n + distance < capture_stop; n++)
            if (captured[other][int'(n) + distance] != captured[c][int'(n)])
              mismatches++;
          if (mismatches != 0)
            fail($sformatf("%s: channel %0d (delay %0d) is not channel %0d (delay %0d) shifted by %0d cycles in %0d cycles",
                           name, other, case_delay[other], c, case_delay[c], distance, mismatches));
        end
      end
      $display("%s: %0d same-slot channel pairs %0d cycles apart compared", name, pairs, distance);
      if (pairs == 0)
        fail($sformatf("%s: no same-slot channel pair with delays %0d apart", name, distance));
    endtask

    // Equal apodization, delays d and d + distance: every edge (or the first) exactly distance cycles later
    static task automatic check_edge_pairs(string name, int distance, bit same_slot, bit first_only);
      int pairs;
      int count;
      bit same;
      pairs = 0;
      extract_steps();
      for (int c = 0; c < channel_count; c++) begin
        for (int other = 0; other < channel_count; other++) begin
          if ((same_slot && other % SLOTS != c % SLOTS) || case_apod[other] != case_apod[c]
              || case_delay[other] != case_delay[c] + distance)
            continue;
          pairs++;
          count = first_only ? 1 : step_total[c];
          same = step_total[c] > 0 && step_total[other] > 0 && (first_only || step_total[c] == step_total[other]);
          for (int i = 0; i < count && same; i++)
            same = step_to[c][i] == step_to[other][i] && step_stamp[other][i] == step_stamp[c][i] + 16 * distance;
          if (!same)
            fail($sformatf("%s: %s of channel %0d (delay %0d, %0d steps) not those of channel %0d (delay %0d, %0d steps) %0d cycles later",
                           name, first_only ? string'("first edge") : string'("edges"), other, case_delay[other], step_total[other], c,
                           case_delay[c], step_total[c], distance));
        end
      end
      $display("%s: %0d channel pairs with delays %0d apart compared %s", name, pairs, distance,
               first_only ? string'("at the first edge") : string'("edge by edge"));
      if (pairs == 0)
        fail($sformatf("%s: no channel pair with delays %0d apart", name, distance));
    endtask

    static task automatic test_findings();
      load_case("r1");
      program_case();
      expect_vectors();
      fire_and_check("r1", 1);
      check_shift_pairs("r1", 8);

      load_case("r3");
      program_case();
      expect_vectors();
      fire_and_check("r3", 2);
      check_edge_pairs("r3", 1, 1'b1, 1'b0);

      load_case("r1_zero");
      program_case();
      expect_vectors();
      fire_and_check("r1_zero", 1);

      load_case("case1");
      program_case();
      expect_vectors();
      fire_and_check("case1", 1);
      for (int distance = 1; distance < 4; distance++)
        check_edge_pairs("case1", distance, 1'b0, 1'b0);

      load_case("case2");
      program_case();
      expect_vectors();
      fire_and_check("case2", 3);
      check_edge_pairs("case2", 2, 1'b1, 1'b1);

      load_case("case5");
      program_case();
      expect_vectors();
      fire_and_check("case5", 1);
    endtask

    // Find the abort count that explains the capture, and compare every cycle with it
    static task automatic analyse_abort(string name, int window_low, int window_high, output int abort_count);
      int low;
      int high;
      int played;
      int delay;
      int first;
      int bound;
      int found;
      int mismatches;
      int issue;
      low = -1000000;
      high = 1000000;
      for (int c = 0; c < channel_count; c++) begin
        // A masked channel shows nothing of the abort
        if (shadow_mask[c])
          continue;
        delay = shadow_delay[c];
        first = first_code_cycle(c, delay);
        played = 0;
        for (int i = 0; i < interval_count; i++) begin
          if (first + 4 * i >= capture_stop || captured[c][first + 4 * i] == '0)
            break;
          played++;
        end
        if (played == 0) begin
          bound = issue_count(c, delay, -2);
          if (bound < high)
            high = bound;
        end else if (played == INTERVALS) begin
          bound = issue_count(c, delay, 255) + 1;
          if (bound > low)
            low = bound;
        end else if (played > ABORT_TAIL) begin
          bound = issue_count(c, delay, played - 7) + 1;
          if (bound > low)
            low = bound;
          bound = issue_count(c, delay, played - 6);
          if (bound < high)
            high = bound;
        end else
          fail($sformatf("%s: channel %0d started but played only %0d intervals", name, c, played));
      end

      // Try each count in the write's window that the interval counts allow
      found = 0;
      abort_count = 0;
      for (int t = low > window_low ? low : window_low; t <= (high < window_high ? high : window_high) && found == 0; t++) begin
        expect_model(1'b1, t);
        mismatches = 0;
        for (int c = 0; c < channel_count && mismatches == 0; c++)
          for (longint n = 0; n < capture_stop && mismatches == 0; n++)
            if (captured[c][int'(n)] != expected_at(c, n))
              mismatches++;
        if (mismatches == 0) begin
          found = 1;
          abort_count = t;
        end
      end
      if (found == 0) begin
        fail($sformatf("%s: no abort count in T = %0d to %0d explains the codes (interval counts allow T = %0d to %0d)", name,
                       window_low, window_high, low, high));
        expect_model(1'b1, low > window_low ? low : window_low);
        void'(compare_capture(name, 0, capture_stop));
        return;
      end
      // Compare the codes issued before the abort with the normal firing
      mismatches = 0;
      for (int c = 0; c < channel_count; c++) begin
        if (shadow_mask[c])
          continue;
        for (int i = 0; i < interval_count; i++) begin
          issue = issue_count(c, shadow_delay[c], i - 2);
          first = first_code_cycle(c, shadow_delay[c]) + 4 * i;
          if (issue < abort_count && first < capture_stop && captured[c][first] != normal_code[c][i])
            mismatches++;
        end
      end
      if (mismatches != 0)
        fail($sformatf("%s: %0d codes before the abort differ from the normal firing", name, mismatches));
      void'(compare_capture(name, 0, capture_stop));
    endtask

    static task automatic test_abort(int minpw, string name, int sweep_at);
      int waits [16];
      bit residue_seen [4];
      int abort_count;
      int residues;
      int latest;
      logic [31:0] masks [4];
      string label;

      // Random short delays, and one late channel in every slot that no abort lets start
      load_case(name);
      for (int c = 0; c < channel_count; c++)
        case_delay[c] = random_range(0, 47);
      for (int slot = 0; slot < SLOTS; slot++)
        case_delay[4 * (slot + 3) + slot] = 1500 + slot;
      case_minpw = minpw;
      case_vectors = 1'b0;
      program_case();

      // Abort while idle has no effect
      write_ok(ADDR_CTRL, 32'd3);
      read_ok(ADDR_CTRL, "abort while idle");

      // Normal firing as the reference
      expect_model(1'b0, 0);
      fire_and_check($sformatf("abort reference, MINPW %0d", minpw), 1);
      for (int c = 0; c < channel_count; c++)
        for (int i = 0; i < interval_count; i++)
          normal_code[c][i] = expect_code[c][i];

      // Abort early, at 12 consecutive cycles in mid-firing, and in the tails
      waits[0] = 1;
      waits[1] = 6;
      for (int i = 0; i < sweep_abort; i++)
        waits[2 + i] = sweep_at + i;
      waits[14] = 1040;
      waits[15] = 1058;
      for (int r = 0; r < 4; r++)
        residue_seen[r] = 1'b0;

      for (int iteration = 0; iteration < abort_iterations; iteration++) begin
        label = $sformatf("abort MINPW %0d, write at F+%0d", minpw, waits[iteration]);

        // Write abort a second time in some iterations; the first abort count must stand
        abort_firing(label, waits[iteration], iteration >= 2 && iteration < 8, abort_count);
        residue_seen[abort_count & 3] = 1'b1;
      end
      residues = 0;
      for (int r = 0; r < 4; r++)
        if (residue_seen[r])
          residues++;
      if (residues != 4)
        fail($sformatf("abort: the aborts reached only %0d of the 4 cycle offsets of an interval", residues));

      // Aborts with channels masked, all 32 in the first
      masks[0] = '1;
      masks[1] = 32'h0000_ffff;
      masks[2] = 32'h5a5a_a5a5;
      masks[3] = random_word();
      for (int iteration = 0; iteration < masked_aborts; iteration++) begin
        write_masks(masks[iteration]);
        label = $sformatf("abort MINPW %0d, mask 0x%08h, write at F+%0d", minpw, masks[iteration], waits[2 + 3 * iteration]);
        abort_firing(label, waits[2 + 3 * iteration], 1'b0, abort_count);
      end
      write_masks('0);

      // Firing after the aborts is whole again
      expect_model(1'b0, 0);
      fire_and_check("after the aborts", 1);

      // Long delays, up to 8191, on channels that an early abort never lets start
      for (int slot = 0; slot < SLOTS; slot++) begin
        write_ok(delay_address(5 * slot), 32'(8191 - 3 * slot));
        write_ok(delay_address(4 * (slot + 4) + slot), 32'(2048 + 1111 * slot));
      end
      expect_model(1'b0, 0);
      for (int c = 0; c < channel_count; c++)
        for (int i = 0; i < interval_count; i++)
          normal_code[c][i] = expect_code[c][i];
      latest = 0;
      for (int c = 0; c < channel_count; c++)
        if (first_code_cycle(c, shadow_delay[c]) > latest)
          latest = first_code_cycle(c, shadow_delay[c]);
      for (int iteration = 0; iteration < long_aborts; iteration++) begin
        label = $sformatf("abort MINPW %0d with delays up to 8191, write at F+%0d", minpw, 1 + 45 * iteration);
        abort_firing(label, 1 + 45 * iteration, iteration == 1, abort_count);

        // Stay idle past the first code that the longest delay would have given
        wait_after_fire(longint'(latest + 16));
        read_expect(ADDR_STATUS, 1'b0, 1'b0, label);
        $display("%s: idle up to F+%0d", label, cycle - fire_edge);
      end
      expect_model(1'b0, 0);
      fire_and_check("delays up to 8191 after the aborts", 1);
    endtask

    // Fire, write abort after a wait, and check the firing against the abort count that explains it
    static task automatic abort_firing(string label, int wait_cycles, bit second, output int abort_count);
      int window_low;
      int window_high;
      int started;
      launch_fire(1);
      wait_after_fire(wait_cycles);
      write_ok(ADDR_CTRL, 32'd3);
      window_low = int'(apb_select_cycle - fire_edge) - 17;
      window_high = int'(apb_ready_cycle - fire_edge) - 17 + 4;
      if (second)
        write_ok(ADDR_CTRL, 32'd3);
      status_window = 1'b0;
      wait_not_busy(label);
      status_window = 1'b1;
      stop_capture(cycle - fire_edge + 8);
      expect_idle = 1'b1;
      analyse_abort(label, window_low, window_high, abort_count);
      if (status_ready_n + 3 < longint'(expected_end()))
        fail($sformatf("%s: busy read 0 by F+%0d, before the last code at F+%0d", label, status_ready_n, expected_end() - 1));
      started = 0;
      for (int c = 0; c < channel_count; c++)
        if (expect_count[c] > 0)
          started++;
      $display("%s: abort acts at T = %0d (write selected at T = %0d), %0d channels started", label, abort_count,
               window_low, started);
      read_ok(ADDR_CTRL, label);
    endtask

    //--------------------------------------------------------------------------
    // mask
    //--------------------------------------------------------------------------
    // Count the nonzero cycles of a channel in the capture
    static function automatic int channel_codes(int channel);
      int count;
      count = 0;
      for (longint n = 0; n < capture_stop; n++)
        if (captured[channel][int'(n)] != '0)
          count++;
      return count;
    endfunction

    // Fire twice and probe busy with strobes and STATUS reads. A strobe 100 cycles after F must find busy and set
    // overrun. A strobe 4 cycles before the last code must set overrun too, and a STATUS read from the cycle after the
    // last code must show busy 0. The next strobe must then start a firing. Returns the three outcomes as bits.
    static task automatic busy_figures(string name, output logic [2:0] figures);
      logic [31:0] data;
      bit error;
      bit done;
      int last;
      longint select_n;
      launch_fire(1);
      last = expected_end();

      // Strobe in mid-firing
      wait_after_fire(99);
      pulse_fire(1);
      read_raw(ADDR_STATUS, data, error, done);
      figures[0] = !error && data[1:0] == 2'b11;
      if (data[1])
        write_ok(ADDR_STATUS, 32'h0000_0002);

      // Strobe 4 cycles before the end, then STATUS after it
      wait_after_fire(last - 6);
      pulse_fire(1);
      stop_capture(longint'(last));
      void'(compare_capture(name, 0, capture_stop));
      $display("%s: %0d codes of masked channels in %0d cycles", name, masked_codes(), capture_stop);
      wait_after_fire(last + 2);
      read_raw(ADDR_STATUS, data, error, done);
      select_n = apb_select_cycle - fire_edge;
      figures[1] = !error && data[1:0] == 2'b10;
      shadow_overrun = data[1];

      // Strobe after that read starts a second firing
      launch_fire(1);
      read_raw(ADDR_STATUS, data, error, done);
      figures[2] = !error && data[0];
      stop_capture(longint'(expected_end() + 8));
      void'(compare_capture({name, ", second firing"}, 0, capture_stop));
      expect_idle = 1'b1;
      wait_not_busy({name, ", second firing"});
      $display("%s: strobe at F+100 set overrun %0d, strobe at F+%0d set overrun with busy 0 from F+%0d %0d, next strobe started a firing %0d",
               name, figures[0], last - 4, select_n, figures[1], figures[2]);
      if (shadow_overrun)
        write_ok(ADDR_STATUS, 32'h0000_0002);
      read_expect(ADDR_STATUS, 1'b0, 1'b0, name);
    endtask

    static function automatic int masked_codes();
      int count;
      count = 0;
      for (int c = 0; c < channel_count; c++)
        if (shadow_mask[c])
          count += channel_codes(c);
      return count;
    endfunction

    static task automatic test_mask();
      int channels [4];
      logic [2:0] masked_figures;
      logic [2:0] plain_figures;
      string label;

      // Keep every channel masked in the first firing after power-up, so that the lane state is still as reset left it
      load_case("workload");
      program_case();
      write_masks('1);
      check_registers("every channel masked");
      expect_vectors();
      busy_figures("workload, every channel masked", masked_figures);

      // One channel masked at each end of both registers; each following firing is the first one of the channel
      // masked before, so its codes show a fresh start
      channels[0] = 0;
      channels[1] = 15;
      channels[2] = 16;
      channels[3] = 31;
      for (int i = 0; i < 4; i++) begin
        write_masks(32'd1 << channels[i]);
        expect_vectors();
        label = $sformatf("workload, channel %0d masked", channels[i]);
        fire_and_check(label, 1 + i % 3);
        $display("%s: %0d codes on channel %0d", label, channel_codes(channels[i]), channels[i]);
      end

      // Alternate channels masked, with the model's own vectors for the mask
      load_case("mask_alternate");
      program_registers();
      read_ok(ADDR_MASK0, "MASK0 of case mask_alternate");
      read_ok(ADDR_MASK1, "MASK1 of case mask_alternate");
      expect_vectors();
      fire_and_check("mask_alternate", 2);

      // Unmasked firing after the masked ones, with the same strobes as the all-masked firing
      load_case("workload");
      program_registers();
      expect_vectors();
      busy_figures("workload, no channel masked", plain_figures);
      if (masked_figures != plain_figures || plain_figures != 3'b111)
        fail($sformatf("mask: strobe outcomes %03b with every channel masked, %03b with none, 111 expected", masked_figures,
                       plain_figures));
      $display("mask: single channels, alternate channels and all channels masked, then a firing with none");
    endtask

    //--------------------------------------------------------------------------
    // apb
    //--------------------------------------------------------------------------
    static task automatic test_apb();
      logic [11:0] unmapped [12];
      int words [5];
      bit busy;
      logic [31:0] data;
      bit error;
      bit done;

      // Reset values
      shadow_core_reset();
      check_registers("reset value");

      // Read and write every register, with the unused bits set
      write_ok(ADDR_CTRL, 32'hffff_fffc);
      read_ok(ADDR_CTRL, "CTRL");
      write_ok(ADDR_CTRL, 32'hffff_ffff);
      read_ok(ADDR_CTRL, "CTRL with abort while idle");
      write_ok(ADDR_STEP, 32'hffff_ff5b);
      write_ok(ADDR_MINPW, 32'hffff_ffea);
      write_ok(ADDR_RBSEL, 32'hffff_fffd);
      for (int c = 0; c < channel_count; c++) begin
        write_ok(delay_address(c), random_word() | 32'hffff_0000);
        write_ok(apod_address(c), random_word() | 32'hffff_0000);
      end
      write_ok(ADDR_STATUS, 32'hffff_ffff);
      check_registers("read back");

      // Channel registers all ones or all zeros by one bit of the channel number, so that neighbours differ in every bit
      for (int number_bit = 0; number_bit < channel_bits; number_bit++) begin
        for (int c = 0; c < channel_count; c++) begin
          write_ok(delay_address(c), ((c >> number_bit) & 1) != 0 ? 32'h0000_1fff : 32'd0);
          write_ok(apod_address(c), ((c >> number_bit) & 1) != 0 ? 32'h0000_0fff : 32'd0);
        end
        check_registers($sformatf("channel registers by bit %0d of the channel number", number_bit));
      end

      // Walk a one and a zero through each mask register, with bits 31:16 set, and read both after every write
      for (int pass = 0; pass < 2; pass++) begin
        for (int position = 0; position < mask_positions; position++) begin
          write_ok(pass == 0 ? ADDR_MASK0 : ADDR_MASK1, 32'hffff_0000 | (32'd1 << position));
          read_ok(ADDR_MASK0, $sformatf("MASK0 after a walking one at bit %0d", position));
          read_ok(ADDR_MASK1, $sformatf("MASK1 after a walking one at bit %0d", position));
          write_ok(pass == 0 ? ADDR_MASK1 : ADDR_MASK0, 32'hffff_ffff ^ (32'd1 << position));
          read_ok(ADDR_MASK0, $sformatf("MASK0 after a walking zero at bit %0d", position));
          read_ok(ADDR_MASK1, $sformatf("MASK1 after a walking zero at bit %0d", position));
        end
      end
      write_ok(ADDR_MASK0, 32'h0000_0000);
      write_ok(ADDR_MASK1, 32'hffff_0000);
      check_registers("masks cleared");
      $display("apb: walking one and zero through MASK0 and MASK1");

      // Bits 1:0 of the address are ignored
      write_ok(ADDR_STEP | 12'h003, 32'h0000_0033);
      read_ok(ADDR_STEP | 12'h001, "STEP at byte address 0x009");
      write_ok(delay_address(17) | 12'h002, 32'h0000_1abc);
      read_ok(delay_address(17) | 12'h003, "DELAY[17] at a byte address");

      // Table words through every lane
      words[0] = 0;
      words[1] = 1;
      words[2] = 127;
      words[3] = 254;
      words[4] = 255;
      for (int i = 0; i < word_count; i++) begin
        write_ok(wave_address(words[i]), random_word() | 32'hffff_0000);
        write_ok(carrier_address(words[i]), random_word() | 32'hffff_0000);
      end
      for (int lane = 0; lane < lane_count; lane++) begin
        write_ok(ADDR_RBSEL, 32'(lane));
        for (int i = 0; i < word_count; i++) begin
          read_ok(wave_address(words[i]), $sformatf("WAVE[%0d] through lane %0d", words[i], lane));
          read_ok(carrier_address(words[i]), $sformatf("CARRIER[%0d] through lane %0d", words[i], lane));
        end
      end

      // Unmapped addresses end with PSLVERR and have no effect
      unmapped[0] = 12'h01c;
      unmapped[1] = 12'h024;
      unmapped[2] = 12'h020;
      unmapped[3] = 12'h040;
      unmapped[4] = 12'h0fc;
      unmapped[5] = 12'h180;
      unmapped[6] = 12'h1fc;
      unmapped[7] = 12'h280;
      unmapped[8] = 12'h300;
      unmapped[9] = 12'h3fc;
      unmapped[10] = 12'hc00;
      unmapped[11] = 12'hffc;
      for (int i = 0; i < unmapped_count; i++) begin
        write_expect(unmapped[i], random_word(), 1'b1, $sformatf("unmapped write 0x%03h", unmapped[i]));
        apb_transfer(1'b0, unmapped[i], 32'd0, data, error, done);
        if (!done || !error)
          fail($sformatf("unmapped read of 0x%03h did not end with PSLVERR", unmapped[i]));
      end
      check_registers("after unmapped accesses");
      for (int i = 0; i < word_count; i++) begin
        read_ok(wave_address(words[i]), "WAVE after unmapped accesses");
        read_ok(carrier_address(words[i]), "CARRIER after unmapped accesses");
      end
      $display("apb: reset values, read and write, byte address and unmapped addresses checked");

      // Firing with accesses while busy, and a channel masked in each tile
      load_case("r1");
      program_case();
      write_masks(32'h0180_0810);
      expect_vectors();
      launch_fire(1);
      wait_after_fire(40);
      read_status_during("apb busy", busy);
      if (!busy)
        fail("apb: STATUS busy 0 during a firing");

      // Register reads while busy are served
      read_ok(ADDR_CTRL, "CTRL while busy");
      read_ok(ADDR_STEP, "STEP while busy");
      read_ok(ADDR_MINPW, "MINPW while busy");
      read_ok(ADDR_RBSEL, "RBSEL while busy");
      read_ok(delay_address(0), "DELAY[0] while busy");
      read_ok(delay_address(31), "DELAY[31] while busy");
      read_ok(apod_address(7), "APOD[7] while busy");
      read_ok(ADDR_MASK0, "MASK0 while busy");
      read_ok(ADDR_MASK1, "MASK1 while busy");

      // Configuration writes while busy are refused and have no effect
      write_expect(ADDR_STEP, 32'(case_step ^ 8'h55), 1'b1, "STEP write while busy");
      write_expect(ADDR_MINPW, 32'(case_minpw ^ 6'h15), 1'b1, "MINPW write while busy");
      write_expect(delay_address(3), 32'(case_delay[3] + 1), 1'b1, "DELAY[3] write while busy");
      write_expect(apod_address(5), 32'(case_apod[5] ^ 12'h0f0), 1'b1, "APOD[5] write while busy");
      write_expect(ADDR_MASK0, 32'h0000_f7ef, 1'b1, "MASK0 write while busy");
      write_expect(ADDR_MASK1, 32'h0000_0000, 1'b1, "MASK1 write while busy");
      write_expect(wave_address(10), 32'(case_wave[10] ^ 16'h4000), 1'b1, "WAVE[10] write while busy");
      write_expect(carrier_address(20), 32'(case_carrier[20] ^ 14'h1000), 1'b1, "CARRIER[20] write while busy");

      // Table reads while busy are refused with PRDATA 0
      read_expect(wave_address(10), 1'b1, 1'b1, "WAVE[10] read while busy");
      read_expect(carrier_address(20), 1'b1, 1'b1, "CARRIER[20] read while busy");

      // RBSEL is no configuration register, so a write while busy is served
      write_expect(ADDR_RBSEL, 32'd3, 1'b0, "RBSEL write while busy");

      // Fire while busy sets overrun and changes nothing else
      pulse_fire(2);
      shadow_overrun = 1'b1;
      read_status_during("overrun", busy);

      // STATUS.overrun is W1C, and busy is read-only
      write_ok(ADDR_STATUS, 32'h0000_0001);
      read_status_during("STATUS after writing 1 to busy", busy);
      write_ok(ADDR_STATUS, 32'h0000_0000);
      read_status_during("STATUS after writing 0", busy);
      write_ok(ADDR_STATUS, 32'h0000_0002);
      read_status_during("STATUS after clearing overrun", busy);
      pulse_fire(1);
      shadow_overrun = 1'b1;
      read_status_during("second overrun", busy);

      // Clearing enable while busy lets the firing go on, and a strobe then sets no overrun
      write_ok(ADDR_CTRL, 32'd0);
      write_ok(ADDR_STATUS, 32'h0000_0002);
      pulse_fire(3);
      read_status_during("fire while busy and disabled", busy);

      // Table read in the first transfer after busy falls is served
      wait_not_busy("apb end of firing");
      read_ok(wave_address(10), "WAVE[10] read in the first transfer after busy falls");
      stop_capture(longint'(expected_end() + 8));
      void'(compare_capture("r1 with accesses while busy", 0, capture_stop));
      expect_idle = 1'b1;
      check_registers("after the refused writes");
      read_ok(carrier_address(20), "CARRIER[20] after the refused write");

      // Fire while disabled is ignored
      pulse_fire(3);
      repeat (300) @(negedge clk);
      read_expect(ADDR_STATUS, 1'b0, 1'b0, "fire while disabled");
      $display("apb: fire while disabled ignored");

      // Abort while idle is not kept for the next firing
      write_ok(ADDR_CTRL, 32'd3);
      read_ok(ADDR_CTRL, "CTRL after abort while idle");
      fire_and_check("r1 after abort while idle", 1);
    endtask

    //--------------------------------------------------------------------------
    // collide: fire while a configuration write is in flight
    //--------------------------------------------------------------------------
    static task automatic fire_during_write(logic [11:0] address, logic [31:0] data, int offset, output bit error);
      int count;
      logic [31:0] read_data;
      bit done;
      count = apb_select_count;
      fork
        apb_transfer(1'b1, address, data, read_data, error, done);
        begin
          wait (apb_select_count != count);
          repeat (offset) @(negedge clk);
          launch_fire(1);
        end
      join
      if (!done)
        fail("collide: write abandoned");
      else if (!error)
        shadow_write(address, data);
    endtask

    // Mask write as fire rises. Each write is aligned so that the core takes it a fixed number of clk edges after its
    // select, so each offset moves the strobe by one core cycle against the write, and the first OKAY offset is the
    // write performed in the cycle in which the strobe is accepted. The rule is that of DELAY, so the refused offsets
    // must be the same as in the DELAY sweep.
    static task automatic collide_mask(logic [11:0] address, logic [15:0] value);
      logic [31:0] old_mask;
      bit error;
      int okay_count;
      int refused_count;
      string outcomes;
      string label;
      old_mask = shadow_mask;
      okay_count = 0;
      refused_count = 0;
      outcomes = "";
      for (int offset = 0; offset < collide_offsets; offset++) begin
        align_select();
        fire_during_write(address, 32'(value), offset, error);
        label = $sformatf("fire %0d cycles into a %s write (%s)", offset, register_name(address), response_name(error));
        if (error) begin
          refused_count++;
          if (okay_count > 0)
            fail($sformatf("collide %s: PSLVERR at offset %0d after an OKAY at an earlier offset", register_name(address),
                           offset));
        end else
          okay_count++;
        outcomes = {outcomes, error ? " E" : " O"};
        expect_vectors();
        stop_capture(longint'(expected_end() + 8));
        void'(compare_capture(label, 0, capture_stop));
        expect_idle = 1'b1;
        wait_not_busy(label);
        read_ok(address, label);
        if (!error)
          write_masks(old_mask);
      end
      $display("collide %s: %0d writes done first (new mask), %0d refused (old mask), by offset (O OKAY, E PSLVERR):%s",
               register_name(address), okay_count, refused_count, outcomes);
      if (okay_count == 0 || refused_count == 0)
        fail($sformatf("collide %s: the offsets did not reach both outcomes", register_name(address)));
      if (refused_count != delay_refused)
        fail($sformatf("collide %s: %0d offsets refused, the DELAY write %0d", register_name(address), refused_count,
                       delay_refused));
    endtask

    static task automatic test_collide();
      int channel;
      int old_delay;
      int word;
      int old_word;
      int new_word;
      int candidates [4];
      int differ;
      bit error;
      int okay_count;
      int refused_count;
      string label;

      load_case("r1");
      program_case();

      // DELAY write: d + 4 keeps the phase, so the new firing is the vectors 4 cycles later. The writes are aligned
      // as in the mask sweeps below, which must refuse at the same offsets.
      channel = 5;
      old_delay = case_delay[channel];
      okay_count = 0;
      refused_count = 0;
      for (int offset = 0; offset < collide_offsets; offset++) begin
        align_select();
        fire_during_write(delay_address(channel), 32'(old_delay + 4), offset, error);
        label = $sformatf("fire %0d cycles into a DELAY write (%s)", offset, response_name(error));
        if (error)
          refused_count++;
        else
          okay_count++;
        expect_vectors();
        stop_capture(longint'(expected_end() + 8));
        void'(compare_capture(label, 0, capture_stop));
        expect_idle = 1'b1;
        wait_not_busy(label);
        read_ok(delay_address(channel), label);
        if (!error)
          write_ok(delay_address(channel), 32'(old_delay));
      end
      $display("collide DELAY: %0d writes done first (new delay), %0d refused (old delay)", okay_count, refused_count);
      if (okay_count == 0 || refused_count == 0)
        fail("collide DELAY: the offsets did not reach both outcomes");
      delay_refused = refused_count;

      // WAVE write: the new word must change the codes
      word = 6;
      old_word = case_wave[word];
      candidates[0] = old_word >= 0 ? -32768 : 32767;
      candidates[1] = -old_word;
      candidates[2] = old_word ^ 16384;
      candidates[3] = 0;
      new_word = old_word;
      for (int i = 0; i < 4 && new_word == old_word; i++) begin
        if (candidates[i] == old_word || candidates[i] > 32767 || candidates[i] < -32768)
          continue;
        model_from_case();
        model_wave[word] = candidates[i];
        run_model(1'b0, 0);
        differ = 0;
        for (int c = 0; c < channel_count; c++)
          for (int j = 0; j < interval_count; j++)
            if (model_code[c][j] != case_code[c][j])
              differ++;
        if (differ > 0)
          new_word = candidates[i];
      end
      if (new_word == old_word)
        fail("collide: no WAVE word value changes the codes of case r1");

      okay_count = 0;
      refused_count = 0;
      for (int offset = 0; offset < collide_offsets; offset++) begin
        fire_during_write(wave_address(word), 32'(new_word), offset, error);
        label = $sformatf("fire %0d cycles into a WAVE write (%s)", offset, response_name(error));
        if (error) begin
          refused_count++;
          expect_vectors();
        end else begin
          okay_count++;
          expect_model(1'b0, 0);
        end
        stop_capture(longint'(expected_end() + 8));
        void'(compare_capture(label, 0, capture_stop));
        expect_idle = 1'b1;
        wait_not_busy(label);
        write_ok(ADDR_RBSEL, 32'(offset % LANES));
        read_ok(wave_address(word), label);
        if (!error)
          write_ok(wave_address(word), 32'(old_word));
      end
      $display("collide WAVE: %0d writes done first (new word), %0d refused (old word)", okay_count, refused_count);
      if (okay_count == 0 || refused_count == 0)
        fail("collide WAVE: the offsets did not reach both outcomes");

      // CTRL.enable cleared as fire rises: the strobe is taken whole or ignored
      okay_count = 0;
      refused_count = 0;
      for (int offset = 0; offset < collide_offsets; offset++) begin
        write_ok(ADDR_CTRL, 32'd1);
        expect_vectors();
        fire_during_write(ADDR_CTRL, 32'd0, offset, error);
        if (error)
          fail("collide: CTRL write refused");
        stop_capture(longint'(expected_end() + 8));
        differ = 0;
        for (int c = 0; c < channel_count; c++)
          for (longint n = 0; n < capture_stop; n++)
            if (captured[c][int'(n)] != '0)
              differ++;
        label = $sformatf("fire %0d cycles into a write that clears enable (%s)", offset,
                          differ > 0 ? string'("taken") : string'("ignored"));
        if (differ > 0) begin
          okay_count++;
          void'(compare_capture(label, 0, capture_stop));
        end else
          refused_count++;
        expect_idle = 1'b1;
        read_expect(ADDR_STATUS, 1'b0, 1'b0, label);
        read_ok(ADDR_CTRL, label);
      end
      $display("collide CTRL: %0d strobes taken, %0d ignored", okay_count, refused_count);
      if (okay_count == 0 || refused_count == 0)
        fail("collide CTRL: the offsets did not reach both outcomes");

      // Mask writes, one register at a time
      write_ok(ADDR_CTRL, 32'd1);
      collide_mask(ADDR_MASK0, 16'h8421);
      collide_mask(ADDR_MASK1, 16'h1248);
    endtask

    //--------------------------------------------------------------------------
    // resets
    //--------------------------------------------------------------------------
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

    // First cycle after F in which every channel shows a code, or -1 if there is none
    static function automatic int all_active_from();
      int from;
      int to;
      int first;
      from = 0;
      to = CAPTURE_CYCLES;
      for (int c = 0; c < channel_count; c++) begin
        first = first_code_cycle(c, expect_delay[c]);
        if (first > from)
          from = first;
        if (first + 4 * expect_count[c] < to)
          to = first + 4 * expect_count[c];
      end
      return from + 16 < to ? from : -1;
    endfunction

    // rst_n at consecutive core cycles while every channel is active, at the minimum length and longer;
    // tx_code stays 0 from the assertion, and the next firing is whole
    static task automatic reset_while_active();
      int from;
      int point;
      real phase_ns;
      real extra_ns;
      string label;
      for (int offset = 0; offset < active_offsets; offset++) begin
        program_registers();
        expect_vectors();
        from = all_active_from();
        if (from < 0) begin
          fail($sformatf("bench error: case %s never has every channel active", case_name));
          return;
        end
        point = from + 4 + offset;
        phase_ns = real'(random_range(1, 9)) / 10.0 * clk_period_ns;
        extra_ns = offset < active_offsets / 2 ? 0.0 : real'(random_range(1, 40)) / 10.0 * clk_period_ns;
        label = $sformatf("rst_n at F+%0d+%0.2f ns with every channel active, %0.1f ns over the minimum", point, phase_ns,
                          extra_ns);
        launch_fire(1);
        wait_after_fire(point);
        #(phase_ns);
        pulse_resets(1'b1, 1'b0, extra_ns, 0.0);
        check_cut_firing(label);
        repeat (random_range(0, 40)) @(negedge clk);
        access_after_reset(label, 1'b1, offset % 3 == 0 ? ADDR_STEP : (offset % 3 == 1 ? ADDR_MASK0 : ADDR_MASK1));
        check_core_reset_state(label, 1'b0);
        program_registers();
        expect_vectors();
        fire_and_check($sformatf("%s after the reset at F+%0d", case_name, point), 1);
      end
      $display("resets: rst_n in %0d consecutive cycles with every channel active, each followed by a whole firing",
               active_offsets);
    endtask

    // Hold clk low from its next falling edge until clk_stopped is cleared
    static task automatic stop_clock();
      @(negedge clk);
      clk_stopped = 1'b1;
      #(0.25 * clk_period_ns);
    endtask

    // scan_mode with scan_en at 0: with rst_n high it resets nothing, and rst_n then acts without its synchronizers
    static task automatic scan_mode_resets();
      int point;
      logic [607:0] held_code;
      string label;

      // Raise and lower scan_mode with clk stopped in mid-firing, then let the firing end
      expect_vectors();
      point = all_active_from() + 4 + random_range(0, 3);
      label = $sformatf("scan_mode raised with clk stopped at F+%0d", point);
      launch_fire(1);
      wait_after_fire(point);
      stop_clock();
      held_code = tx_code;
      if (held_code == '0)
        fail($sformatf("bench error: tx_code is 0 at F+%0d with every channel active", point));
      scan_mode = 1'b1;
      #(3.0 * clk_period_ns);
      if (tx_code != held_code)
        fail({label, ": tx_code changed while scan_mode was high"});
      scan_mode = 1'b0;
      #(1.0 * clk_period_ns);
      if (tx_code != held_code)
        fail({label, ": tx_code changed when scan_mode fell"});
      clk_stopped = 1'b0;
      stop_capture(longint'(expected_end() + 8));
      void'(compare_capture(label, 0, capture_stop));
      expect_idle = 1'b1;
      wait_not_busy(label);

      // Reset in scan mode in mid-firing: tx_code clears at once with clk stopped
      expect_vectors();
      label = $sformatf("rst_n in scan mode at F+%0d", point);
      launch_fire(1);
      wait_after_fire(point);
      stop_clock();
      if (tx_code == '0)
        fail($sformatf("bench error: tx_code is 0 at F+%0d with every channel active", point));
      scan_mode = 1'b1;
      #(1.0 * clk_period_ns);
      core_reset_time = $realtime;
      rst_n = 1'b0;
      core_reset_cycle = cycle;
      shadow_core_reset();
      capturing = 1'b0;
      expect_idle = 1'b1;
      idle_faults = 0;
      #(0.1);
      if (tx_code != '0)
        fail({label, ": tx_code is not 0 with rst_n low and clk stopped"});

      // Give two clk edges in reset, since the synchronous form needs an edge, then release with clk stopped
      clk_stopped = 1'b0;
      repeat (2) @(posedge clk);
      stop_clock();
      rst_n = 1'b1;
      reset_release_cycle = cycle;
      #(1.0 * clk_period_ns);
      if (tx_code != '0)
        fail({label, ": tx_code is not 0 after the release with clk stopped"});

      // Every clock gate is open in scan mode, so each output register reloads in every cycle and must show 0
      clk_stopped = 1'b0;
      repeat (40) @(negedge clk);
      scan_mode = 1'b0;
      repeat (8) @(negedge clk);
      if (idle_faults == 0)
        $display("%s: tx_code 0 from the reset through 40 cycles in scan mode and 8 after it", label);
      check_core_reset_state({label, ", registers afterwards"}, 1'b1);

      // Reset again in functional mode
      pulse_resets(1'b1, 1'b0, 0.0, 0.0);
      access_after_reset("rst_n after scan mode", 1'b1);
      check_core_reset_state("after rst_n following scan mode", 1'b0);
    endtask

    // Masks across each reset alone at its minimum length, with an access to a mask register in the first pclk cycle
    // after each reset
    static task automatic mask_resets();
      logic [31:0] kept;

      // rst_n in mid-firing clears both masks
      write_masks(random_word() | 32'h0101_8080);
      kept = shadow_mask;
      expect_vectors();
      launch_fire(1);
      wait_after_fire(350);
      pulse_resets(1'b1, 1'b0, 0.0, 0.0);
      check_cut_firing($sformatf("rst_n with mask 0x%08h", kept));
      access_after_reset("rst_n with the masks set", 1'b0, ADDR_STEP, ADDR_MASK0);
      read_ok(ADDR_MASK0, "MASK0 after rst_n");
      read_ok(ADDR_MASK1, "MASK1 after rst_n");
      check_core_reset_state("after rst_n with the masks set", 1'b0);

      program_registers();
      write_masks(random_word() | 32'h8080_0101);
      kept = shadow_mask;
      expect_vectors();
      launch_fire(1);
      wait_after_fire(520);
      pulse_resets(1'b1, 1'b0, 0.0, 0.0);
      check_cut_firing($sformatf("rst_n with mask 0x%08h", kept));
      access_after_reset("rst_n with the masks set, MASK1 written first", 1'b1, ADDR_MASK1);
      read_ok(ADDR_MASK0, "MASK0 after rst_n and a MASK1 write");
      check_core_reset_state("after rst_n with the masks set, MASK1 written first", 1'b0);

      // preset_n in mid-firing keeps both masks, and the firing runs on with them
      program_registers();
      write_masks(random_word() | 32'h0404_2020);
      kept = shadow_mask;
      expect_vectors();
      launch_fire(1);
      wait_after_fire(300);
      pulse_resets(1'b0, 1'b1, 0.0, 0.0);
      access_after_reset("preset_n with the masks set", 1'b0, ADDR_STEP, ADDR_MASK1);
      read_ok(ADDR_MASK0, "MASK0 after preset_n during a firing");
      stop_capture(longint'(expected_end() + 8));
      void'(compare_capture($sformatf("r1 with mask 0x%08h through preset_n", kept), 0, capture_stop));
      expect_idle = 1'b1;
      wait_not_busy("preset_n with the masks set");

      // preset_n while idle, MASK0 written first; the next firing takes MASK0 as written and MASK1 as kept. Wait for
      // a falling clk edge first, to avoid a race with the PREADY of the last read.
      repeat (3) @(negedge clk);
      pulse_resets(1'b0, 1'b1, 0.0, 0.0);
      access_after_reset("preset_n while idle with the masks set", 1'b1, ADDR_MASK0);
      read_ok(ADDR_MASK1, "MASK1 after preset_n while idle");
      expect_vectors();
      fire_and_check($sformatf("r1 with mask 0x%08h after preset_n", shadow_mask), 1);
      write_masks('0);
      $display("resets: masks cleared by rst_n and kept by preset_n, each at its minimum length");
    endtask

    static task automatic test_resets();
      logic [31:0] value;
      bit agree;
      int old_word;
      int new_word;
      int old_rbsel;

      load_case("r1");
      program_case();

      // rst_n alone during a firing and a register write
      expect_vectors();
      launch_fire(1);
      wait_after_fire(300);
      transfer_with_reset(1'b1, ADDR_RBSEL, 32'd5, 3, 1'b1, 1'b0, 0.0);
      $display("resets: RBSEL write cut by rst_n ends with %s", response_name(race_error));
      if (!race_done)
        fail("resets: write abandoned by rst_n alone");
      check_cut_firing("rst_n during a firing");
      access_after_reset("rst_n during a firing", 1'b1);
      check_core_reset_state("after rst_n during a firing", 1'b1);
      program_registers();
      expect_vectors();
      fire_and_check("r1 after rst_n during a firing", 1);

      // rst_n alone during a firing and a register read
      launch_fire(1);
      wait_after_fire(200);
      transfer_with_reset(1'b0, ADDR_STEP, 32'd0, 2, 1'b1, 1'b0, 0.0);
      if (!race_done)
        fail("resets: read abandoned by rst_n alone");
      else if (!race_error && race_data != 32'(case_step))
        fail($sformatf("resets: STEP read cut by rst_n gave OKAY with 0x%08h, expected 0x%08h", race_data, case_step));
      $display("resets: STEP read cut by rst_n ends with %s", response_name(race_error));
      check_cut_firing("rst_n during a read");
      access_after_reset("rst_n during a read", 1'b0);
      check_core_reset_state("after rst_n during a read", 1'b0);
      program_registers();

      // preset_n alone during a firing and a register write: the firing runs on
      expect_vectors();
      old_rbsel = shadow_rbsel;
      launch_fire(1);
      wait_after_fire(250);
      transfer_with_reset(1'b1, ADDR_RBSEL, 32'd6, 2, 1'b0, 1'b1, 0.0);
      $display("resets: RBSEL write cut by preset_n %s", race_done ? string'("completed") : string'("abandoned"));
      if (race_done && !race_error)
        shadow_write(ADDR_RBSEL, 32'd6);
      access_after_reset("preset_n during a firing", 1'b0);
      read_ok(ADDR_CTRL, "CTRL after preset_n during a firing");
      read_ok(ADDR_STEP, "STEP after preset_n during a firing");
      read_ok(ADDR_MINPW, "MINPW after preset_n during a firing");
      read_ok(delay_address(11), "DELAY[11] after preset_n during a firing");
      apb_transfer(1'b0, ADDR_RBSEL, 32'd0, value, agree, race_done);
      if (value != 32'(old_rbsel) && value != 32'd6)
        fail($sformatf("resets: RBSEL reads %0d after preset_n, expected %0d or 6", value, old_rbsel));
      shadow_rbsel = int'(value);
      stop_capture(longint'(expected_end() + 8));
      void'(compare_capture("r1 with preset_n during the firing", 0, capture_stop));
      expect_idle = 1'b1;
      wait_not_busy("preset_n during a firing");

      // preset_n during an idle table write: all lanes get the word or none
      old_word = shadow_wave[9];
      new_word = old_word ^ 16'h2c5a;
      transfer_with_reset(1'b1, wave_address(9), 32'(new_word), 3, 1'b0, 1'b1, 0.0);
      if (race_done && race_error)
        fail("resets: idle table write ended with PSLVERR before preset_n");
      access_after_reset("preset_n during a table write", 1'b1);
      check_registers("core registers after preset_n during a table write");
      read_word_all_lanes(wave_address(9), value, agree);
      if (agree && sign16(value) != old_word && sign16(value) != sign16(32'(new_word)))
        fail($sformatf("resets: WAVE[9] reads 0x%04h after preset_n, expected 0x%04h or 0x%04h", value, old_word & 16'hffff,
                       new_word & 16'hffff));
      $display("resets: table write cut by preset_n %s the word", sign16(value) == old_word ? string'("left") : string'("wrote"));
      write_ok(wave_address(9), 32'(old_word));
      program_registers();

      // Both resets together at their minimum length, during a firing and a transfer
      expect_vectors();
      launch_fire(1);
      wait_after_fire(400);
      transfer_with_reset(1'b1, ADDR_RBSEL, 32'd2, 1, 1'b1, 1'b1, 0.0);
      check_cut_firing("both resets during a firing");
      access_after_reset("both resets", 1'b1);
      check_core_reset_state("after both resets", 1'b1);
      program_registers();

      // Both resets, preset_n released well before rst_n, then the other order
      launch_fire(1);
      wait_after_fire(500);
      fork
        pulse_resets(1'b1, 1'b0, 60.0, 0.0);
        pulse_resets(1'b0, 1'b1, 0.0, 0.0);
      join
      check_cut_firing("both resets, rst_n longer");
      access_after_reset("both resets, rst_n longer", 1'b1);
      check_core_reset_state("after both resets, rst_n longer", 1'b0);
      program_registers();
      launch_fire(1);
      wait_after_fire(600);
      fork
        pulse_resets(1'b1, 1'b0, 0.0, 0.0);
        pulse_resets(1'b0, 1'b1, 0.0, 70.0);
      join
      check_cut_firing("both resets, preset_n longer");
      access_after_reset("both resets, preset_n longer", 1'b1);
      check_core_reset_state("after both resets, preset_n longer", 1'b0);

      // Transfers while rst_n is low are refused and have no effect
      core_reset_time = $realtime;
      rst_n = 1'b0;
      shadow_core_reset();
      fork
        #(60.0 * pclk_period_ns) rst_n = 1'b1;
        begin
          repeat (6) @(posedge pclk);
          write_expect(ADDR_STEP, 32'd9, 1'b1, "STEP write in core reset");
          write_expect(wave_address(3), 32'(shadow_wave[3] ^ 16'h0ff0), 1'b1, "WAVE write in core reset");
          read_expect(ADDR_CTRL, 1'b1, 1'b0, "CTRL read in core reset");
        end
      join
      access_after_reset("long rst_n", 1'b1);
      write_ok(ADDR_RBSEL, 32'd4);
      read_ok(wave_address(3), "WAVE[3] after the refused write");
      check_core_reset_state("after a long rst_n", 1'b1);

      // Transmit masks across each reset
      program_registers();
      mask_resets();

      // rst_n while every channel is active
      reset_while_active();

      // scan_mode in mid-firing, alone and with rst_n
      scan_mode_resets();

      // Tables are intact: reload the registers only and fire again
      check_tables_by_firing("r1 after every reset");
    endtask

    //--------------------------------------------------------------------------
    // reset sweep: a reset in every clk cycle of a transfer
    //--------------------------------------------------------------------------
    // rst_n at each core cycle of a table read, from its select edge to 2 cycles after its PREADY
    static task automatic table_read_sweep(bit carrier);
      logic [11:0] address;
      logic [31:0] expected;
      logic [31:0] value;
      bit agree;
      int word;
      int span;
      int outcomes [2];
      string what;
      string label;
      what = carrier ? "CARRIER" : "WAVE";

      // Measure an undisturbed read
      address = carrier ? carrier_address(200) : wave_address(200);
      read_ok(address, {what, " read before the sweep"});
      span = int'(apb_ready_cycle - apb_select_cycle) + 3;
      outcomes[0] = 0;
      outcomes[1] = 0;
      for (int offset = 0; offset < span; offset++) begin
        word = (carrier ? 140 : 40) + offset;
        address = carrier ? carrier_address(word) : wave_address(word);
        write_ok(ADDR_RBSEL, 32'(offset % LANES));
        expected = shadow_read(address, 1'b0);
        label = $sformatf("rst_n %0d cycles into a %s[%0d] read", offset, what, word);
        transfer_with_reset(1'b0, address, 32'd0, offset, 1'b1, 1'b0, 0.0);
        if (!race_done)
          fail({label, ": read abandoned by rst_n alone"});
        else if (!race_error && race_data != expected)
          fail($sformatf("%s: ended OKAY with 0x%08h, expected 0x%08h", label, race_data, expected));
        else if (race_error && race_data != 32'd0)
          fail($sformatf("%s: ended with PSLVERR and PRDATA 0x%08h", label, race_data));
        outcomes[race_error ? 1 : 0]++;

        // Next accesses, the word and its neighbours
        access_after_reset(label, 1'b1);
        read_word_all_lanes(address, value, agree);
        if (agree && value != expected)
          fail($sformatf("%s: the word reads 0x%08h afterwards, expected 0x%08h", label, value, expected));
        read_ok(address - 12'd4, {label, ", word below"});
        read_ok(address + 12'd4, {label, ", word above"});
        check_core_reset_state(label, 1'b0);
      end
      $display("reset sweep, rst_n in a %s read at %0d offsets: %0d OKAY, %0d PSLVERR", what, span, outcomes[0], outcomes[1]);
      if (outcomes[0] == 0 || outcomes[1] == 0)
        fail($sformatf("reset sweep: the %s read offsets did not reach both outcomes", what));
    endtask

    // Return one pclk cycle before a select edge whose request edge, two pclk cycles after it, falls half-way
    // between clk edges. The core then takes the request a fixed number of clk edges after the select.
    static task automatic align_select();
      real request;
      real phase;
      forever begin
        @(posedge pclk);
        request = $realtime + 3.0 * pclk_period_ns - clk_edge_time;
        phase = request - clk_period_ns * $floor(request / clk_period_ns);
        if (phase > 0.3 * clk_period_ns && phase < 0.7 * clk_period_ns)
          break;
      end
    endtask

    // rst_n at each core cycle of a table write, from its select edge on. An OKAY write must have landed, and a
    // refused one leaves the old or the new word, the same in every lane; the neighbours and the other table's
    // word keep their values.
    static task automatic table_write_sweep(bit carrier);
      logic [11:0] address;
      logic [11:0] other_address;
      logic [31:0] value;
      bit agree;
      int word;
      int old_word;
      int new_word;
      int outcomes [3];
      string what;
      string label;
      what = carrier ? "CARRIER" : "WAVE";
      for (int i = 0; i < 3; i++)
        outcomes[i] = 0;
      for (int offset = 0; offset < sweep_offsets; offset++) begin
        word = (carrier ? 60 : 20) + offset;
        address = carrier ? carrier_address(word) : wave_address(word);
        other_address = carrier ? wave_address(word) : carrier_address(word);
        if (carrier) begin
          old_word = shadow_carrier[word];
          new_word = old_word ^ 14'h1a5a;
        end else begin
          old_word = shadow_wave[word];
          new_word = sign16(32'(old_word ^ 16'h5a5a));
        end
        label = $sformatf("rst_n %0d cycles into a %s[%0d] write", offset, what, word);
        align_select();
        transfer_with_reset(1'b1, address, 32'(new_word), offset, 1'b1, 1'b0, 0.0);
        access_after_reset(label, 1'b1);
        read_word_all_lanes(address, value, agree);
        if (!carrier)
          value = 32'(sign16(value));
        if (!race_done)
          fail({label, ": write abandoned by rst_n alone"});
        else if (!race_error && int'(value) != new_word)
          fail($sformatf("%s: ended OKAY but the word reads 0x%04h, expected 0x%04h", label, value[15:0],
                         new_word & 16'hffff));
        else if (race_error && int'(value) != new_word && int'(value) != old_word)
          fail($sformatf("%s: ended with PSLVERR and the word reads 0x%04h, expected 0x%04h or 0x%04h", label,
                         value[15:0], old_word & 16'hffff, new_word & 16'hffff));
        outcomes[race_error ? (int'(value) == new_word ? 1 : 2) : 0]++;
        sweep_outcome[offset] = race_error ? (int'(value) == new_word ? 1 : 2) : 0;
        if (int'(value) == new_word) begin
          if (carrier)
            shadow_carrier[word] = new_word;
          else
            shadow_wave[word] = new_word;
        end

        // Neighbours and the other table
        write_ok(ADDR_RBSEL, 32'(offset % LANES));
        read_ok(address - 12'd4, {label, ", word below"});
        read_ok(address + 12'd4, {label, ", word above"});
        read_ok(other_address, {label, ", other table"});
        write_ok(address, 32'(old_word));
      end
      $display("reset sweep, rst_n in a %s write: %0d OKAY, %0d PSLVERR with the word written, %0d PSLVERR without", what,
               outcomes[0], outcomes[1], outcomes[2]);
      $write("reset sweep, rst_n in a %s write by offset (0 OKAY, 1 PSLVERR written, 2 PSLVERR not written):", what);
      for (int offset = 0; offset < sweep_offsets; offset++)
        $write(" %0d", sweep_outcome[offset]);
      $display("");

      // Both refused outcomes show that a reset met the write on each side of the cycle in which it reaches the SRAMs
      if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
        fail($sformatf("reset sweep: the %s write offsets did not reach all three outcomes", what));
    endtask

    static task automatic test_reset_sweep();
      logic [31:0] value;
      bit agree;
      int word;
      int old_word;
      int new_word;
      int old_delay;
      int outcomes [3];

      load_case("r1");
      program_case();

      // rst_n at each core cycle of a WAVE and a CARRIER write
      table_write_sweep(1'b0);
      table_write_sweep(1'b1);

      // rst_n at each core cycle of a register read
      for (int i = 0; i < 3; i++)
        outcomes[i] = 0;
      for (int offset = 0; offset < sweep_offsets; offset++) begin
        write_ok(ADDR_STEP, 32'(64 + offset));
        transfer_with_reset(1'b0, ADDR_STEP, 32'd0, offset, 1'b1, 1'b0, 0.0);
        if (!race_done)
          fail("reset sweep: register read abandoned by rst_n alone");
        else if (!race_error && race_data != 32'(64 + offset))
          fail($sformatf("reset sweep: STEP read at offset %0d ended OKAY with 0x%08h, expected 0x%08h", offset, race_data,
                         64 + offset));
        outcomes[race_error ? 1 : 0]++;
        access_after_reset($sformatf("rst_n %0d cycles into a register read", offset), 1'b0);
        check_core_reset_state("reset sweep", 1'b0);
      end
      $display("reset sweep, rst_n in a register read: %0d OKAY, %0d PSLVERR", outcomes[0], outcomes[1]);

      // rst_n at each core cycle of a WAVE and a CARRIER read
      table_read_sweep(1'b0);
      table_read_sweep(1'b1);

      // preset_n at each core cycle of a table write: the core writes every lane or none
      for (int i = 0; i < 3; i++)
        outcomes[i] = 0;
      for (int offset = 0; offset < sweep_offsets; offset++) begin
        word = 100 + offset;
        old_word = shadow_wave[word];
        new_word = sign16(32'(old_word ^ 16'h3c3c));
        transfer_with_reset(1'b1, wave_address(word), 32'(new_word), offset, 1'b0, 1'b1, 0.0);
        access_after_reset($sformatf("preset_n %0d cycles into a table write", offset), 1'b1);
        check_registers($sformatf("core registers after preset_n %0d cycles into a table write", offset));
        read_word_all_lanes(wave_address(word), value, agree);
        if (race_done && race_error)
          fail($sformatf("reset sweep: idle table write at offset %0d ended with PSLVERR", offset));
        else if (race_done && sign16(value) != new_word)
          fail($sformatf("reset sweep: table write at offset %0d ended OKAY before preset_n but WAVE[%0d] reads 0x%04h",
                         offset, word, value));
        else if (sign16(value) != new_word && sign16(value) != old_word)
          fail($sformatf("reset sweep: WAVE[%0d] reads 0x%04h after preset_n, expected 0x%04h or 0x%04h", word, value,
                         old_word & 16'hffff, new_word & 16'hffff));
        outcomes[!race_done ? (sign16(value) == new_word ? 1 : 2) : 0]++;
        write_ok(wave_address(word), 32'(old_word));
      end
      $display("reset sweep, preset_n in a table write: %0d completed, %0d abandoned with the word written, %0d abandoned without",
               outcomes[0], outcomes[1], outcomes[2]);

      // preset_n at each core cycle of a DELAY write
      for (int offset = 0; offset < sweep_offsets; offset++) begin
        old_delay = shadow_delay[offset];
        transfer_with_reset(1'b1, delay_address(offset), 32'(old_delay ^ 13'h0a5a), offset, 1'b0, 1'b1, 0.0);
        if (race_done && race_error)
          fail($sformatf("reset sweep: idle DELAY write at offset %0d ended with PSLVERR", offset));
        outcomes[0] = race_done ? 1 : 0;
        access_after_reset($sformatf("preset_n %0d cycles into a DELAY write", offset), 1'b1);
        apb_transfer(1'b0, delay_address(offset), 32'd0, value, agree, race_done);
        if (outcomes[0] == 1 && value != 32'(old_delay ^ 13'h0a5a))
          fail($sformatf("reset sweep: DELAY[%0d] write ended OKAY before preset_n but reads %0d", offset, value));
        else if (value != 32'(old_delay) && value != 32'(old_delay ^ 13'h0a5a))
          fail($sformatf("reset sweep: DELAY[%0d] reads %0d after preset_n, expected %0d or %0d", offset, value, old_delay,
                         old_delay ^ 13'h0a5a));
        shadow_delay[offset] = int'(value);
      end

      // Tables are intact: reload the registers only and fire again
      check_tables_by_firing("r1 after the reset sweep");
    endtask

    static function automatic string response_name(bit error);
      if (error)
        return "PSLVERR";
      return "OKAY";
    endfunction

    // Log a transfer that a reset cut
    static function automatic void report_cut(bit write, logic [11:0] address, bit error, bit done);
      $display("random: %s of 0x%03h cut by the reset ends %s", write ? string'("write") : string'("read"), address,
               !done ? string'("abandoned or not started") : (error ? string'("with PSLVERR") : string'("with OKAY")));
    endfunction

    // Accesses whose outcome is fixed while busy
    static task automatic busy_traffic(longint busy_until, int start_epoch);
      logic [31:0] data;
      bit error;
      bit done;
      int choice;
      int epoch;
      int index;
      logic [11:0] address;
      logic [31:0] expected;
      while (!traffic_stop && reset_epoch == start_epoch) begin
        if (cycle - fire_edge > busy_until) begin
          @(posedge pclk);
          continue;
        end
        choice = random_range(0, 6);
        index = random_range(0, 31);
        epoch = reset_epoch;
        case (choice)
          0: address = delay_address(index);
          1: address = apod_address(index);
          2: address = ADDR_STEP;
          3: address = ADDR_RBSEL;
          4: address = wave_address(index * 7);
          5: address = carrier_address(index * 5);
          default: address = index[0] ? ADDR_MASK1 : ADDR_MASK0;
        endcase
        expected = shadow_read(address, 1'b1);
        if (choice == 3) begin
          apb_transfer(1'b1, ADDR_RBSEL, 32'(index & 7), data, error, done, epoch);
          if (reset_epoch != epoch) begin
            report_cut(1'b1, ADDR_RBSEL, error, done);
            continue;
          end
          if (!done || error)
            fail("random: RBSEL write while busy refused");
          else
            shadow_write(ADDR_RBSEL, 32'(index & 7));
        end else if (random_range(0, 1) == 0) begin
          apb_transfer(1'b0, address, 32'd0, data, error, done, epoch);
          if (reset_epoch != epoch) begin
            report_cut(1'b0, address, error, done);
            if (done && !error && data != expected)
              fail($sformatf("random: read of 0x%03h cut by a reset gave OKAY with 0x%08h, expected 0x%08h", address, data,
                             expected));
            continue;
          end
          if (is_table(address) && (!error || data != 32'd0))
            fail($sformatf("random: table read of 0x%03h while busy not refused", address));
          if (!is_table(address) && (error || data != expected))
            fail($sformatf("random: read of 0x%03h while busy gave %s 0x%08h, expected 0x%08h", address,
                           response_name(error), data, expected));
        end else begin
          apb_transfer(1'b1, address, random_word(), data, error, done, epoch);
          if (reset_epoch != epoch)
            report_cut(1'b1, address, error, done);
          else if (!error)
            fail($sformatf("random: configuration write of 0x%03h while busy not refused", address));
        end
      end
    endtask

    // Random mask: none, all, one half or random bits
    static function automatic logic [31:0] random_mask();
      case (random_range(0, 5))
        0: return '0;
        1: return '1;
        2: return 32'h0000_ffff;
        3: return 32'hffff_0000;
        default: return random_word();
      endcase
    endfunction

    static task automatic test_random_resets(string name);
      int point;
      int kind;
      real extra_ns;
      longint last;
      bit core;
      bit apb;
      string label;

      load_case(name);
      program_case();
      for (int iteration = 0; iteration < random_iterations; iteration++) begin
        // Random registers, so that the bench model gives the codes
        write_ok(ADDR_STEP, random_word());
        write_ok(ADDR_MINPW, random_word());
        for (int c = 0; c < channel_count; c++) begin
          write_ok(delay_address(c), 32'(random_range(0, 63)));
          write_ok(apod_address(c), random_word());
        end
        write_masks(random_mask());
        write_ok(ADDR_CTRL, 32'd1);
        expect_model(1'b0, 0);
        last = longint'(expected_end());

        // Fire, keep APB busy, and reset at a random point
        kind = random_range(0, 2);
        core = kind != 1;
        apb = kind != 0;
        point = random_range(5, int'(last) - 5);
        extra_ns = real'(random_range(0, 300)) / 10.0;
        label = $sformatf("random %0d: mask 0x%08h, %s at F+%0d", iteration, shadow_mask,
                          kind == 0 ? string'("rst_n") : (kind == 1 ? string'("preset_n") : string'("both resets")), point);
        launch_fire(random_range(1, 3));
        traffic_stop = 1'b0;
        fork
          busy_traffic(last - 40, reset_epoch);
          begin
            wait_after_fire(point);
            #(real'(random_range(0, 70)) / 10.0);
            reset_epoch++;
            pulse_resets(core, apb, extra_ns, real'(random_range(0, 300)) / 10.0);
            traffic_stop = 1'b1;
          end
        join
        $display("%s", label);

        // Check the outcome
        if (core) begin
          check_cut_firing(label);
          access_after_reset(label, 1'b1);
          check_core_reset_state(label, 1'b0);
        end else begin
          access_after_reset(label, 1'b0);
          apb_transfer(1'b0, ADDR_RBSEL, 32'd0, race_data, race_error, race_done);
          shadow_rbsel = int'(race_data);
          stop_capture(last + 8);
          void'(compare_capture(label, 0, capture_stop));
          expect_idle = 1'b1;
          wait_not_busy(label);
        end
      end

      // Tables are intact: reload the registers only and fire again
      check_tables_by_firing({name, " after the random resets"});

      // rst_n while every channel is active
      reset_while_active();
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

  // Hold PRDATA and PSLVERR from one completed transfer to the next, in the middle of every pclk cycle.
  // PRDATA is 0 for a write, for a refused transfer and after preset_n.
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
    int fresh;
    int active;
    n = cycle - fire_edge;
    fresh = 0;
    active = 0;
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
      for (int c = 0; c < channel_count; c++) begin
        if (bench::pulse_check(c, tx_code[19 * c +: 19]))
          fresh++;
        if (pulse_active[c])
          active++;
      end
    end
    if (capturing && n >= 0 && n < CAPTURE_CYCLES) begin
      for (int c = 0; c < channel_count; c++)
        captured[c][int'(n)] = tx_code[19 * c +: 19];
      fresh_codes[int'(n)] = fresh;
      all_active[int'(n)] = active == CHANNELS;
    end
  end

  //--------------------------------------------------------------------------
  // Run control
  //--------------------------------------------------------------------------
  // Watchdog limit of each test in clk cycles
  function automatic longint test_budget(string name);
    case (name)
      "workload": return 60000;
      "vectors": return 200000;
      "findings": return 120000;
      "mask": return 60000;
      "abort": return 120000;
      "apb": return 100000;
      "collide": return 150000;
      "resets": return 150000;
      "random_resets": return 200000;
      default: return 1000;
    endcase
  endfunction

  initial begin : main
    int set;
    int minpw;
    int first;
    longint budget;
    string name;
    string tests [$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.407;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);

    // Start the clocks, with pclk off every multiple of the clk period and its phase moved by the seed
    pclk_phase_ns = 1.3 + real'((seed * 7919) % 1500) / 100.0;
    fork
      forever begin
        #(clk_period_ns / 2.0);
        if (clk || !clk_stopped)
          clk = ~clk;
      end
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
    $display("run %s: clk %0.3f ns, pclk %0.1f ns from %0.2f ns, seed %0d", test_name, clk_period_ns, pclk_period_ns,
             pclk_phase_ns, seed);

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

    // Split +test at commas, so that one run can hold several tests
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    budget = 0;
    foreach (tests[index])
      budget += test_budget(tests[index]);
    watchdog_cycles = budget;

    foreach (tests[index]) begin
      case (tests[index])
        "workload": begin
          bench::test_workload();
        end
        "vectors": begin
          if (!$value$plusargs("set=%d", set))
            set = 0;
          bench::test_vectors(set);
        end
        "findings": begin
          bench::test_findings();
        end
        "mask": begin
          bench::test_mask();
        end
        "abort": begin
          if (!$value$plusargs("minpw=%d", minpw))
            minpw = 40;
          if (!$value$plusargs("case=%s", name))
            name = "rand0";
          if (!$value$plusargs("abort_at=%d", set))
            set = 250;
          bench::test_abort(minpw, name, set);
        end
        "apb": begin
          bench::test_apb();
        end
        "collide": begin
          bench::test_collide();
        end
        "resets": begin
          if (!$value$plusargs("part=%s", name))
            name = "traffic";
          if (name == "sweep")
            bench::test_reset_sweep();
          else
            bench::test_resets();
        end
        "random_resets": begin
          if (!$value$plusargs("case=%s", name))
            name = "rand0";
          bench::test_random_resets(name);
        end
        default:
          bench::fail($sformatf("unknown test '%s'", tests[index]));
      endcase
    end
    bench::finish_run();
  end

endmodule
