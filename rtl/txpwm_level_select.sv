// Level selector

module txpwm_level_select
  import txpwm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,
  input  logic [MINPW_BITS-1:0]      min_pulse,
  input  logic [SLOT_BITS-1:0]       phase,
  input  logic [2:0]                 level_start,
  input  logic                       rising,
  input  logic [1:0]                 crossings,
  input  logic [5:0]                 fraction_a,
  input  logic [5:0]                 fraction_b,
  input  logic                       valid,
  input  logic [SLOTS-1:0]           code_load,
  input  logic [2:0]                 search_level,
  input  logic [6:0]                 search_ready,
  input  logic [7:0]                 search_ready_pulse,
  input  logic [7:0]                 search_ready_double,
  input  logic [2:0]                 search_level_next,
  input  logic [6:0]                 search_ready_next,
  input  logic [7:0]                 search_ready_pulse_next,
  input  logic                       held_first [5],
  input  logic [5:0]                 held_first_time,
  input  logic [2:0]                 held_first_level,
  input  logic [6:0]                 held_first_ready,
  input  logic                       held_second [2],
  input  logic [5:0]                 held_second_time,
  input  logic [2:0]                 held_second_level,
  input  logic [6:0]                 held_second_ready,
  output logic [2:0]                 next_level,
  output logic [5:0]                 next_ready,
  output logic [2:0]                 next_target,
  output logic                       next_late_first_valid,
  output logic [5:0]                 next_late_first_time,
  output logic [2:0]                 next_late_first_level,
  output logic                       next_late_second_valid,
  output logic [5:0]                 next_late_second_time,
  output logic [2:0]                 next_late_second_level,
  output logic [CODE_BITS*SLOTS-1:0] code
);

  logic [SLOT_BITS-1:0] phase_q;
  logic [5:0] boundary;
  logic [7:0] boundary_pulse;
  logic [7:0] boundary_double;
  logic [6:0] sum_a;
  logic [6:0] sum_b;
  logic [2:0] level_a;
  logic [2:0] level_b;
  logic has_a;
  logic has_b;
  logic early_a;
  logic early_b;
  logic late_a;
  logic late_b;
  logic [6:0] end_a;
  logic [6:0] end_b;
  logic [7:0] pulse_a;
  logic [7:0] pulse_b;
  logic [6:0] compare_start [3];
  logic [6:0] compare_end [3];
  logic [7:0] compare_start_pulse [3];
  logic [2:0] compare_level [3];
  logic [2:0] hit_first;
  logic [2:0] start_late;
  logic [2:0] hit_second [3];
  logic [2:0] start_late_second [3];

  // crossing layout, its comparisons and the next target, registered for stage 6
  logic [5:0][2:0] hit_first_q;
  logic [2:0][2:0] start_late_q;
  logic [1:0][5:0] hit_second_q;
  logic [2:0] start_late_second_q [3];
  logic [5:0] start_q;
  logic [7:0] start_pulse_q;
  logic [7:0] start_double_q;
  logic [6:0] end_a_q;
  logic [6:0] end_b_q;
  logic [7:0] pulse_a_q;
  logic [7:0] pulse_b_q;
  logic [7:0] double_a_q;
  logic [7:0] double_b_q;
  logic [2:0] level_start_q;
  logic [2:0] level_a_q;
  logic [2:0] level_b_q;
  logic [2:0] target_q;
  logic late_first_valid_q;
  logic [5:0] late_first_time_q;
  logic late_second_valid_q;
  logic [5:0] late_second_time_q;
  logic [2:0] late_second_level_q;

  logic [6:0] segment_start [3];
  logic [7:0] segment_start_pulse [3];
  logic [7:0] segment_start_double [3];
  logic [2:0] segment_level [3];

  logic new_first;
  logic [5:0] new_first_time;
  logic [2:0] new_first_level;
  logic [6:0] new_first_ready;
  logic new_second;
  logic [5:0] new_second_time;
  logic [2:0] new_second_level;
  logic [6:0] new_second_ready;

  logic found_first;
  logic [5:0] time_first;
  logic [2:0] level_first;
  logic [6:0] ready_first;
  logic found_second;
  logic [5:0] time_second;
  logic [2:0] level_second;
  logic [6:0] ready_second;
  logic [6:0] ready_final;
  logic [CODE_BITS-1:0] code_next;

  // Take the phase tag into stage 5 with an own copy, kept apart from the tag that the state read uses
  (* keep *)
  always_ff @(posedge clk) begin
    phase_q <= phase;
  end

  // Stage 5, beside the last divider step: place the crossings against the boundary, and the boundary
  // after one and two pulse widths, which is ready long before the last quotient bit
  assign boundary = 6'(phase_q) << (6 - SLOT_BITS);
  assign boundary_pulse = 8'(boundary) + 8'(min_pulse);
  assign boundary_double = 8'(boundary) + {1'b0, min_pulse, 1'b0};
  assign sum_a = {1'b0, fraction_a} + {1'b0, boundary};
  assign sum_b = {1'b0, fraction_b} + {1'b0, boundary};
  assign level_a = rising ? level_start + 3'd1 : level_start - 3'd1;
  assign level_b = rising ? level_start + 3'd2 : level_start - 3'd2;
  assign has_a = crossings != 2'd0;
  assign has_b = crossings == 2'd2;
  assign early_a = has_a && !sum_a[6];
  assign early_b = has_b && !sum_b[6];
  assign late_a = has_a && sum_a[6];
  assign late_b = has_b && sum_b[6];

  // Lay out the target from the boundary on, where an absent crossing gives an empty segment
  assign end_b = early_b ? sum_b : 7'd64;
  assign end_a = early_a ? sum_a : end_b;
  assign pulse_a = 8'(fraction_a) + boundary_pulse;
  assign pulse_b = 8'(fraction_b) + boundary_pulse;

  // Compare the segments from the boundary on against the level and ready times that the search starts from,
  // so that stage 6 only picks the steps
  assign compare_start[0] = {1'b0, boundary};
  assign compare_start[1] = end_a;
  assign compare_start[2] = end_b;
  assign compare_end[0] = end_a;
  assign compare_end[1] = end_b;
  assign compare_end[2] = 7'd64;
  assign compare_start_pulse[0] = boundary_pulse;
  assign compare_start_pulse[1] = pulse_a;
  assign compare_start_pulse[2] = pulse_b;
  assign compare_level[0] = level_start;
  assign compare_level[1] = level_a;
  assign compare_level[2] = level_b;

  txpwm_level_compare u_compare (
    .segment_start      (compare_start),
    .segment_end        (compare_end),
    .segment_start_pulse(compare_start_pulse),
    .segment_level      (compare_level),
    .level              (search_level_next),
    .ready              ({1'b0, search_ready_next}),
    .ready_pulse        (search_ready_pulse_next),
    .hit_first          (hit_first),
    .start_late         (start_late),
    .hit_second         (hit_second),
    .start_late_second  (start_late_second)
  );

  // Keep a copy of the comparisons for each group of results that they pick. The ready time after a pulse is
  // not used here, so its group shares the copy of the ready time.
  (* keep *)
  always_ff @(posedge clk) begin
    hit_first_q <= {6{hit_first}};
    start_late_q <= {3{start_late}};
    hit_second_q <= {2{hit_second[2][2], hit_second[1][2:1], hit_second[0]}};
  end

  always_ff @(posedge clk) begin
    start_late_second_q <= start_late_second;
    start_q <= boundary;
    start_pulse_q <= boundary_pulse;
    start_double_q <= boundary_double;
    end_a_q <= end_a;
    end_b_q <= end_b;
    pulse_a_q <= pulse_a;
    pulse_b_q <= pulse_b;
    double_a_q <= 8'(fraction_a) + boundary_double;
    double_b_q <= 8'(fraction_b) + boundary_double;
    level_start_q <= level_start;
    level_a_q <= level_a;
    level_b_q <= level_b;
    target_q <= early_b ? level_b : (early_a ? level_a : level_start);
    late_first_valid_q <= late_a && has_b;
    late_first_time_q <= sum_a[5:0];
    late_second_valid_q <= has_b ? late_b : late_a;
    late_second_time_q <= has_b ? sum_b[5:0] : sum_a[5:0];
    late_second_level_q <= has_b ? level_b : level_a;
  end

  // Stage 6: segments from the boundary on, with their starts after one and two pulse widths, which matter
  // only where a segment is not empty
  assign segment_start[0] = {1'b0, start_q};
  assign segment_start[1] = end_a_q;
  assign segment_start[2] = end_b_q;
  assign segment_level[0] = level_start_q;
  assign segment_level[1] = level_a_q;
  assign segment_level[2] = level_b_q;
  assign segment_start_pulse[0] = start_pulse_q;
  assign segment_start_pulse[1] = pulse_a_q;
  assign segment_start_pulse[2] = pulse_b_q;
  assign segment_start_double[0] = start_double_q;
  assign segment_start_double[1] = double_a_q;
  assign segment_start_double[2] = double_b_q;

  // Pick the steps after the boundary, from the channel's start or after a held step. After a held step
  // only the first step found here is taken.
  txpwm_level_search u_search (
    .hit_first           ({hit_first_q[5:3], hit_first_q[2], hit_first_q[2:0]}),
    .start_late          (start_late_q),
    .hit_second          (hit_second_q),
    .start_late_second   (start_late_second_q),
    .segment_start       (segment_start),
    .segment_start_pulse (segment_start_pulse),
    .segment_start_double(segment_start_double),
    .segment_level       (segment_level),
    .level               (search_level),
    .ready               ({1'b0, search_ready}),
    .ready_pulse         (search_ready_pulse),
    .ready_double        (search_ready_double),
    .found_first         (new_first),
    .time_first          (new_first_time),
    .level_first         (new_first_level),
    .ready_first         (new_first_ready),
    .ready_first_pulse   (),
    .found_second        (new_second),
    .time_second         (new_second_time),
    .level_second        (new_second_level),
    .ready_second        (new_second_ready)
  );

  // combine the steps before and after the boundary
  assign found_first = held_first[0] || new_first;
  assign level_first = held_first[4] ? held_first_level : new_first_level;
  assign time_first = held_first[1] ? held_first_time : new_first_time;
  assign ready_first = held_first[2] ? held_first_ready : new_first_ready;

  assign found_second = held_second[0] || (held_first[3] ? new_first : new_second);
  assign time_second = held_second[0] ? held_second_time : (held_first[3] ? new_first_time : new_second_time);
  assign level_second = held_second[1] ? held_second_level : (held_first[3] ? new_first_level : new_second_level);
  assign ready_second = held_second[1] ? held_second_ready : (held_first[3] ? new_first_ready : new_second_ready);

  // form the code
  always_comb begin
    code_next = {1'b1, search_level, 6'd0, search_level, 6'd0};
    if (found_first) begin
      code_next = {1'b1, level_first, time_first, level_first, time_first};
    end
    if (found_second) begin
      code_next[8:0] = {level_second, time_second};
    end
    if (!valid) begin
      code_next = '0;
    end
  end

  // Ready times never pass 126, so bit 6 alone tells a step that reaches into the next interval
  assign ready_final = found_second ? ready_second : (found_first ? ready_first : 7'd0);

  // form the next state
  assign next_level = found_second ? level_second : (found_first ? level_first : search_level);
  assign next_ready = ready_final[6] ? ready_final[5:0] : 6'd0;
  assign next_target = target_q;
  assign next_late_first_valid = late_first_valid_q;
  assign next_late_first_time = late_first_time_q;
  assign next_late_first_level = level_a_q;
  assign next_late_second_valid = late_second_valid_q;
  assign next_late_second_time = late_second_time_q;
  assign next_late_second_level = late_second_level_q;

  // output registers
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_channel
    logic code_clk;
    logic [CODE_BITS-1:0] channel_code;

    txpwm_clock_gate u_gate (
      .clk      (clk),
      .enable   (code_load[slot]),
      .scan_mode(scan_mode),
      .gated_clk(code_clk)
    );

    always_ff @(posedge code_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_code <= '0;
      end else begin
        channel_code <= code_next;
      end
    end

    assign code[CODE_BITS*slot +: CODE_BITS] = channel_code;
  end

endmodule
