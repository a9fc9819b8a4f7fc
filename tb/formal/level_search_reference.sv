// Level search of one stage, as reference

module level_search_reference (
  input  logic [6:0] segment_start [3],
  input  logic [6:0] segment_end [3],
  input  logic [7:0] segment_start_pulse [3],
  input  logic [7:0] segment_start_double [3],
  input  logic [2:0] segment_level [3],
  input  logic [2:0] level,
  input  logic [7:0] ready,
  input  logic [7:0] ready_pulse,
  input  logic [7:0] ready_double,
  output logic       found_first,
  output logic [5:0] time_first,
  output logic [2:0] level_first,
  output logic [6:0] ready_first,
  output logic [7:0] ready_first_pulse,
  output logic       found_second,
  output logic [5:0] time_second,
  output logic [2:0] level_second,
  output logic [6:0] ready_second
);

  localparam int SEGMENTS = 3;

  logic [SEGMENTS-1:0] used;
  logic [SEGMENTS-1:0] hit_first;
  logic [7:0] moment_first [SEGMENTS];
  logic [2:0] level_after [SEGMENTS];
  logic [7:0] ready_after [SEGMENTS];
  logic [7:0] pulse_after [SEGMENTS];
  logic [SEGMENTS-1:0] hit_second [SEGMENTS];
  logic [7:0] moment_second [SEGMENTS][SEGMENTS];
  logic [7:0] ready_final [SEGMENTS][SEGMENTS];
  logic [2:0] level_final [SEGMENTS][SEGMENTS];
  logic branch_found [SEGMENTS];
  logic [7:0] branch_moment [SEGMENTS];
  logic [2:0] branch_level [SEGMENTS];
  logic [7:0] branch_ready [SEGMENTS];

  function automatic logic [7:0] later(input logic [7:0] one, input logic [7:0] other);
    return (one > other) ? one : other;
  endfunction

  function automatic logic [7:0] latest(input logic [7:0] one, input logic [7:0] other, input logic [7:0] third);
    logic one_other;
    logic one_third;
    logic other_third;
    one_other = one > other;
    one_third = one > third;
    other_third = other > third;
    if (one_other && one_third) begin
      return one;
    end else if (!one_other && other_third) begin
      return other;
    end else begin
      return third;
    end
  endfunction

  function automatic logic [2:0] toward(input logic [2:0] current, input logic [2:0] goal);
    return (goal > current) ? current + 3'd1 : current - 3'd1;
  endfunction

  // Evaluate every segment as the place of the first step, and the second step after each, side by
  // side, so that the second search does not wait for the first. A time after a step of width P is
  // the latest of the segment start plus P and the ready time plus P.
  for (genvar first = 0; first < SEGMENTS; first++) begin : g_first
    assign used[first] = segment_end[first] > segment_start[first];
    assign hit_first[first] = used[first] && segment_level[first] != level && {1'b0, segment_end[first]} > ready;
    assign moment_first[first] = later({1'b0, segment_start[first]}, ready);
    assign level_after[first] = toward(level, segment_level[first]);
    assign ready_after[first] = later(segment_start_pulse[first], ready_pulse);
    assign pulse_after[first] = later(segment_start_double[first], ready_double);

    for (genvar second = 0; second < SEGMENTS; second++) begin : g_second
      if (second >= first) begin : g_later
        assign hit_second[first][second] = used[second] && segment_level[second] != level_after[first]
          && {1'b0, segment_end[second]} > segment_start_pulse[first] && {1'b0, segment_end[second]} > ready_pulse;
        assign moment_second[first][second] = latest({1'b0, segment_start[second]}, segment_start_pulse[first], ready_pulse);
        assign ready_final[first][second] = latest(segment_start_pulse[second], segment_start_double[first], ready_double);
        assign level_final[first][second] = toward(level_after[first], segment_level[second]);
      end else begin : g_earlier
        assign hit_second[first][second] = 1'b0;
        assign moment_second[first][second] = '0;
        assign ready_final[first][second] = '0;
        assign level_final[first][second] = '0;
      end
    end

    // second step after a first step in this segment
    always_comb begin
      branch_found[first] = 1'b0;
      branch_moment[first] = '0;
      branch_level[first] = '0;
      branch_ready[first] = '0;
      for (int candidate = SEGMENTS - 1; candidate >= 0; candidate--) begin
        if (hit_second[first][candidate]) begin
          branch_found[first] = 1'b1;
          branch_moment[first] = moment_second[first][candidate];
          branch_level[first] = level_final[first][candidate];
          branch_ready[first] = ready_final[first][candidate];
        end
      end
    end
  end

  // Pick the first segment that needs a step. A step lies at or before unit 63, so the ready time
  // after it fits in seven bits.
  always_comb begin
    found_first = 1'b0;
    time_first = '0;
    level_first = '0;
    ready_first = '0;
    ready_first_pulse = '0;
    found_second = 1'b0;
    time_second = '0;
    level_second = '0;
    ready_second = '0;
    for (int candidate = SEGMENTS - 1; candidate >= 0; candidate--) begin
      if (hit_first[candidate]) begin
        found_first = 1'b1;
        time_first = moment_first[candidate][5:0];
        level_first = level_after[candidate];
        ready_first = ready_after[candidate][6:0];
        ready_first_pulse = pulse_after[candidate];
        found_second = branch_found[candidate];
        time_second = branch_moment[candidate][5:0];
        level_second = branch_level[candidate];
        ready_second = branch_ready[candidate][6:0];
      end
    end
  end

endmodule
