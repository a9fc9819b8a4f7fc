// Level selector steps over three target segments

module txpwm_level_search (
  input  logic [6:0][2:0]      hit_first,
  input  logic [2:0][2:0]      start_late,
  input  logic [1:0][5:0]      hit_second,
  input  logic [2:0] start_late_second [3],
  input  logic [6:0] segment_start [3],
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

  logic [7:0] moment_first [SEGMENTS];
  logic [2:0] level_after [SEGMENTS];
  logic [7:0] ready_after [SEGMENTS];
  logic [7:0] pulse_after [SEGMENTS];
  logic [7:0] moment_second [SEGMENTS][SEGMENTS];
  logic [7:0] ready_final [SEGMENTS][SEGMENTS];
  logic [2:0] level_final [SEGMENTS][SEGMENTS];
  logic branch_found [SEGMENTS];
  logic [7:0] branch_moment [SEGMENTS];
  logic [2:0] branch_level [SEGMENTS];
  logic [7:0] branch_ready [SEGMENTS];
  logic [1:0][2:0][2:0] branch_hit;

  function automatic logic [2:0] toward(input logic [2:0] current, input logic [2:0] goal);
    return (goal > current) ? current + 3'd1 : current - 3'd1;
  endfunction

  // The comparisons come in equal copies, each of which selects one group of results, since one register
  // could not drive them all within the fanout limit of the tile. The groups of hit_first are found_first with
  // level_first, time_first, ready_first, ready_first_pulse, found_second with level_second, time_second and
  // ready_second. Those of start_late are the step time, the ready time and the ready time after a pulse, and
  // those of hit_second the branch's step with its time and level, and its ready time. hit_second holds the
  // comparisons of the segments at or after that of the first step: bits 2:0 after a first step in segment 0,
  // bits 4:3 for segments 2 and 1 after one in segment 1, and bit 5 for segment 2 after one in segment 2.

  // unpack the second-step comparisons
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    assign branch_hit[copy][0] = hit_second[copy][2:0];
    assign branch_hit[copy][1] = {hit_second[copy][4:3], 1'b0};
    assign branch_hit[copy][2] = {hit_second[copy][5], 2'b00};
  end

  // Take the step times and ready times from the comparisons of the stage before. A time after a step of width
  // P is the later of the segment start plus P and the ready time plus P.
  for (genvar first = 0; first < SEGMENTS; first++) begin : g_first
    assign moment_first[first] = start_late[0][first] ? {1'b0, segment_start[first]} : ready;
    assign level_after[first] = toward(level, segment_level[first]);
    assign ready_after[first] = start_late[1][first] ? segment_start_pulse[first] : ready_pulse;
    assign pulse_after[first] = start_late[2][first] ? segment_start_double[first] : ready_double;

    for (genvar second = 0; second < SEGMENTS; second++) begin : g_second
      if (second >= first) begin : g_later
        assign moment_second[first][second] = start_late_second[first][second] ? {1'b0, segment_start[second]}
          : ready_after[first];
        assign ready_final[first][second] = start_late_second[first][second] ? segment_start_pulse[second]
          : pulse_after[first];
        assign level_final[first][second] = toward(level_after[first], segment_level[second]);
      end else begin : g_earlier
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
        if (branch_hit[0][first][candidate]) begin
          branch_found[first] = 1'b1;
          branch_moment[first] = moment_second[first][candidate];
          branch_level[first] = level_final[first][candidate];
        end
        if (branch_hit[1][first][candidate]) begin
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
      if (hit_first[0][candidate]) begin
        found_first = 1'b1;
        level_first = level_after[candidate];
      end
      if (hit_first[1][candidate]) begin
        time_first = moment_first[candidate][5:0];
      end
      if (hit_first[2][candidate]) begin
        ready_first = ready_after[candidate][6:0];
      end
      if (hit_first[3][candidate]) begin
        ready_first_pulse = pulse_after[candidate];
      end
      if (hit_first[4][candidate]) begin
        found_second = branch_found[candidate];
        level_second = branch_level[candidate];
      end
      if (hit_first[5][candidate]) begin
        time_second = branch_moment[candidate][5:0];
      end
      if (hit_first[6][candidate]) begin
        ready_second = branch_ready[candidate][6:0];
      end
    end
  end

endmodule
