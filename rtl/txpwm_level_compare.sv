// Level selector step conditions

module txpwm_level_compare (
  input  logic [6:0] segment_start [3],
  input  logic [6:0] segment_end [3],
  input  logic [7:0] segment_start_pulse [3],
  input  logic [2:0] segment_level [3],
  input  logic [2:0] level,
  input  logic [7:0] ready,
  input  logic [7:0] ready_pulse,
  output logic [2:0] hit_first,
  output logic [2:0] start_late,
  output logic [2:0] hit_second [3],
  output logic [2:0] start_late_second [3]
);

  localparam int SEGMENTS = 3;

  logic [SEGMENTS-1:0] used;
  logic [2:0] level_after [SEGMENTS];

  function automatic logic [2:0] toward(input logic [2:0] current, input logic [2:0] goal);
    return (goal > current) ? current + 3'd1 : current - 3'd1;
  endfunction

  // Compare every segment against the ready time of the channel, and against the ready time after a first step
  // in each earlier or the same segment. A segment start after P is its start plus P wherever the segment is
  // used, so one comparison of the starts decides the ready times after one and after two pulse widths.
  for (genvar first = 0; first < SEGMENTS; first++) begin : g_first
    assign used[first] = segment_end[first] > segment_start[first];
    assign hit_first[first] = used[first] && segment_level[first] != level && {1'b0, segment_end[first]} > ready;
    assign start_late[first] = {1'b0, segment_start[first]} > ready;
    assign level_after[first] = toward(level, segment_level[first]);

    for (genvar second = 0; second < SEGMENTS; second++) begin : g_second
      if (second >= first) begin : g_later
        assign hit_second[first][second] = used[second] && segment_level[second] != level_after[first]
          && {1'b0, segment_end[second]} > segment_start_pulse[first] && {1'b0, segment_end[second]} > ready_pulse;
      end else begin : g_earlier
        assign hit_second[first][second] = 1'b0;
      end

      // A second step in the segment of the first one starts at the ready time after the first
      if (second > first) begin : g_after
        assign start_late_second[first][second] = {1'b0, segment_start[second]} > segment_start_pulse[first]
          && {1'b0, segment_start[second]} > ready_pulse;
      end else begin : g_same
        assign start_late_second[first][second] = 1'b0;
      end
    end
  end

endmodule
