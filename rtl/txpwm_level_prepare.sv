// Level selector steps on held crossings

module txpwm_level_prepare
  import txpwm_pkg::*;
(
  input  logic                  clk,
  input  logic [MINPW_BITS-1:0] min_pulse [2],
  input  logic [SLOT_BITS-1:0]  phase,
  input  logic [2:0]            level,
  input  logic [5:0]            ready,
  input  logic [2:0]            target,
  input  logic                  late_first_valid,
  input  logic [5:0]            late_first_time,
  input  logic [2:0]            late_first_level,
  input  logic                  late_second_valid,
  input  logic [5:0]            late_second_time,
  input  logic [2:0]            late_second_level,
  output logic [2:0]            search_level,
  output logic [6:0]            search_ready,
  output logic [7:0]            search_ready_pulse,
  output logic [7:0]            search_ready_double,
  output logic [2:0]            search_level_next,
  output logic [6:0]            search_ready_next,
  output logic [7:0]            search_ready_pulse_next,
  output logic                  held_first [5],
  output logic [5:0]            held_first_time,
  output logic [2:0]            held_first_level,
  output logic [6:0]            held_first_ready,
  output logic                  held_second [2],
  output logic [5:0]            held_second_time,
  output logic [2:0]            held_second_level,
  output logic [6:0]            held_second_ready
);

  logic [7:0] pulse;
  logic [7:0] double;
  logic [7:0] held_pulse;
  logic [7:0] held_double;
  logic [5:0] phase_boundary;
  logic [6:0] end_second;
  logic [6:0] end_first;

  logic [6:0] compare_start [3];
  logic [6:0] compare_end [3];
  logic [7:0] compare_start_pulse [3];
  logic [2:0] compare_level [3];
  logic [7:0] ready_pulse;
  logic [2:0] hit_first;
  logic [2:0] start_late;
  logic [2:0] hit_second [3];
  logic [2:0] start_late_second [3];

  // comparisons, target before the boundary and the channel's start, registered for stage 5
  logic [6:0][2:0] hit_first_q;
  logic [2:0][2:0] start_late_q;
  logic [1:0][5:0] hit_second_q;
  logic [2:0] start_late_second_q [3];
  logic [6:0] end_first_q;
  logic [6:0] end_second_q;
  logic [7:0] pulse_first_q;
  logic [7:0] pulse_second_q;
  logic [7:0] double_first_q;
  logic [7:0] double_second_q;
  logic [2:0] target_q;
  logic [2:0] late_first_level_q;
  logic [2:0] late_second_level_q;
  logic [2:0] level_q;
  logic [5:0] ready_q;
  logic [7:0] ready_pulse_q;
  logic [7:0] ready_double_q;

  logic [6:0] segment_start [3];
  logic [7:0] segment_start_pulse [3];
  logic [7:0] segment_start_double [3];
  logic [2:0] segment_level [3];

  logic found_first;
  logic [5:0] time_first;
  logic [2:0] level_first;
  logic [6:0] ready_first;
  logic [7:0] ready_first_pulse;
  logic found_second;
  logic [5:0] time_second;
  logic [2:0] level_second;
  logic [6:0] ready_second;

  // use one pulse width copy for the ready time, one for the held crossings
  assign pulse = 8'(min_pulse[0]);
  assign double = {1'b0, min_pulse[0], 1'b0};
  assign held_pulse = 8'(min_pulse[1]);
  assign held_double = {1'b0, min_pulse[1], 1'b0};

  // Stage 4: lay out the target before the boundary, where an absent crossing gives an empty segment
  assign phase_boundary = 6'(phase) << (6 - SLOT_BITS);
  assign end_second = late_second_valid ? {1'b0, late_second_time} : {1'b0, phase_boundary};
  assign end_first = late_first_valid ? {1'b0, late_first_time} : end_second;

  // Compare the segments of the target before the boundary against the ready times in stage 4, so that stage 5
  // only picks the steps
  assign compare_start[0] = 7'd0;
  assign compare_start[1] = end_first;
  assign compare_start[2] = end_second;
  assign compare_end[0] = end_first;
  assign compare_end[1] = end_second;
  assign compare_end[2] = {1'b0, phase_boundary};
  assign compare_start_pulse[0] = pulse;
  assign compare_start_pulse[1] = 8'(late_first_time) + held_pulse;
  assign compare_start_pulse[2] = 8'(late_second_time) + held_pulse;
  assign compare_level[0] = target;
  assign compare_level[1] = late_first_level;
  assign compare_level[2] = late_second_level;
  assign ready_pulse = 8'(ready) + pulse;

  txpwm_level_compare u_compare (
    .segment_start      (compare_start),
    .segment_end        (compare_end),
    .segment_start_pulse(compare_start_pulse),
    .segment_level      (compare_level),
    .level              (level),
    .ready              (8'(ready)),
    .ready_pulse        (ready_pulse),
    .hit_first          (hit_first),
    .start_late         (start_late),
    .hit_second         (hit_second),
    .start_late_second  (start_late_second)
  );

  // Keep a copy of the comparisons for each group of results that they pick
  (* keep *)
  always_ff @(posedge clk) begin
    hit_first_q <= {7{hit_first}};
    start_late_q <= {3{start_late}};
    hit_second_q <= {2{hit_second[2][2], hit_second[1][2:1], hit_second[0]}};
  end

  // Segment starts after one and two pulse widths, which matter only where a segment is not empty
  always_ff @(posedge clk) begin
    start_late_second_q <= start_late_second;
    end_first_q <= end_first;
    end_second_q <= end_second;
    pulse_first_q <= compare_start_pulse[1];
    pulse_second_q <= compare_start_pulse[2];
    double_first_q <= 8'(late_first_time) + held_double;
    double_second_q <= 8'(late_second_time) + held_double;
    target_q <= target;
    late_first_level_q <= late_first_level;
    late_second_level_q <= late_second_level;
    level_q <= level;
    ready_q <= ready;
    ready_pulse_q <= ready_pulse;
    ready_double_q <= 8'(ready) + double;
  end

  // Stage 5: pick the steps that fall before the boundary
  assign segment_start[0] = 7'd0;
  assign segment_start[1] = end_first_q;
  assign segment_start[2] = end_second_q;
  assign segment_level[0] = target_q;
  assign segment_level[1] = late_first_level_q;
  assign segment_level[2] = late_second_level_q;
  assign segment_start_pulse[0] = pulse;
  assign segment_start_pulse[1] = pulse_first_q;
  assign segment_start_pulse[2] = pulse_second_q;
  assign segment_start_double[0] = double;
  assign segment_start_double[1] = double_first_q;
  assign segment_start_double[2] = double_second_q;

  txpwm_level_search u_search (
    .hit_first           (hit_first_q),
    .start_late          (start_late_q),
    .hit_second          (hit_second_q),
    .start_late_second   (start_late_second_q),
    .segment_start       (segment_start),
    .segment_start_pulse (segment_start_pulse),
    .segment_start_double(segment_start_double),
    .segment_level       (segment_level),
    .level               (level_q),
    .ready               (8'(ready_q)),
    .ready_pulse         (ready_pulse_q),
    .ready_double        (ready_double_q),
    .found_first         (found_first),
    .time_first          (time_first),
    .level_first         (level_first),
    .ready_first         (ready_first),
    .ready_first_pulse   (ready_first_pulse),
    .found_second        (found_second),
    .time_second         (time_second),
    .level_second        (level_second),
    .ready_second        (ready_second)
  );

  // Hand the held steps to stage 6, and the level and ready time that its search starts from: after a held
  // step, or else those of the channel. The search after a held step makes one step only, so its ready time
  // after two pulse widths is never used.
  assign search_level_next = found_first ? level_first : level_q;
  assign search_ready_next = found_first ? ready_first : 7'(ready_q);
  assign search_ready_pulse_next = found_first ? ready_first_pulse : ready_pulse_q;

  always_ff @(posedge clk) begin
    search_level <= search_level_next;
    search_ready <= search_ready_next;
    search_ready_pulse <= search_ready_pulse_next;
    search_ready_double <= ready_double_q;
    held_first_time <= time_first;
    held_first_level <= level_first;
    held_first_ready <= ready_first;
    held_second_time <= time_second;
    held_second_level <= level_second;
    held_second_ready <= ready_second;
  end

  // Keep copies of the widely used results, each for its own group of loads
  (* keep *)
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 5; copy++) begin
      held_first[copy] <= found_first;
    end
    for (int copy = 0; copy < 2; copy++) begin
      held_second[copy] <= found_second;
    end
  end

endmodule
