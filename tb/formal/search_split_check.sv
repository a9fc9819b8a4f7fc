// Split level search check

module search_split_check (
  input  logic [6:0] segment_start [3],
  input  logic [6:0] segment_end [3],
  input  logic [2:0] segment_level [3],
  input  logic [5:0] pulse,
  input  logic [2:0] level,
  input  logic [6:0] ready,
  input  logic [7:0] ready_double,
  input  logic       held,
  input  logic [7:0] free_pulse [3],
  input  logic [7:0] free_double [3]
);

  logic [7:0] segment_start_pulse [3];
  logic [7:0] segment_start_double [3];
  logic [7:0] ready_pulse;
  logic [2:0] hit_first;
  logic [2:0] start_late;
  logic [2:0] hit_second [3];
  logic [2:0] start_late_second [3];
  logic       found_first [2];
  logic [5:0] time_first [2];
  logic [2:0] level_first [2];
  logic [6:0] ready_first [2];
  logic [7:0] ready_first_pulse [2];
  logic       found_second [2];
  logic [5:0] time_second [2];
  logic [2:0] level_second [2];
  logic [6:0] ready_second [2];

  // A segment that can take a step starts after P and 2P at its start plus P and 2P; an empty segment may carry
  // any other value, as the held crossings of the state do
  for (genvar segment = 0; segment < 3; segment++) begin : g_segment
    assign segment_start_pulse[segment] = (segment_end[segment] > segment_start[segment])
      ? 8'(segment_start[segment]) + 8'(pulse) : free_pulse[segment];
    assign segment_start_double[segment] = (segment_end[segment] > segment_start[segment])
      ? 8'(segment_start[segment]) + {1'b0, pulse, 1'b0} : free_double[segment];
  end

  assign ready_pulse = 8'(ready) + 8'(pulse);

  txpwm_level_compare u_compare (
    .segment_start      (segment_start),
    .segment_end        (segment_end),
    .segment_start_pulse(segment_start_pulse),
    .segment_level      (segment_level),
    .level              (level),
    .ready              ({1'b0, ready}),
    .ready_pulse        (ready_pulse),
    .hit_first          (hit_first),
    .start_late         (start_late),
    .hit_second         (hit_second),
    .start_late_second  (start_late_second)
  );

  txpwm_level_search u_search (
    .hit_first           ({7{hit_first}}),
    .start_late          ({3{start_late}}),
    .hit_second          ({2{hit_second[2][2], hit_second[1][2:1], hit_second[0]}}),
    .start_late_second   (start_late_second),
    .segment_start       (segment_start),
    .segment_start_pulse (segment_start_pulse),
    .segment_start_double(segment_start_double),
    .segment_level       (segment_level),
    .level               (level),
    .ready               ({1'b0, ready}),
    .ready_pulse         (ready_pulse),
    .ready_double        (ready_double),
    .found_first         (found_first[0]),
    .time_first          (time_first[0]),
    .level_first         (level_first[0]),
    .ready_first         (ready_first[0]),
    .ready_first_pulse   (ready_first_pulse[0]),
    .found_second        (found_second[0]),
    .time_second         (time_second[0]),
    .level_second        (level_second[0]),
    .ready_second        (ready_second[0])
  );

  level_search_reference u_reference (
    .segment_start       (segment_start),
    .segment_end         (segment_end),
    .segment_start_pulse (segment_start_pulse),
    .segment_start_double(segment_start_double),
    .segment_level       (segment_level),
    .level               (level),
    .ready               ({1'b0, ready}),
    .ready_pulse         (ready_pulse),
    .ready_double        (ready_double),
    .found_first         (found_first[1]),
    .time_first          (time_first[1]),
    .level_first         (level_first[1]),
    .ready_first         (ready_first[1]),
    .ready_first_pulse   (ready_first_pulse[1]),
    .found_second        (found_second[1]),
    .time_second         (time_second[1]),
    .level_second        (level_second[1]),
    .ready_second        (ready_second[1])
  );

  // After a held step the search after the boundary reads a ready time after two pulse widths that belongs to
  // the channel's start, and takes only its first step. Otherwise both steps must match.
  always_comb begin
    if (!held) begin
      assume (ready_double == 8'(ready) + {1'b0, pulse, 1'b0});
    end
    assert (found_first[0] == found_first[1]);
    assert (time_first[0] == time_first[1]);
    assert (level_first[0] == level_first[1]);
    assert (ready_first[0] == ready_first[1]);
    if (!held) begin
      assert (ready_first_pulse[0] == ready_first_pulse[1]);
      assert (found_second[0] == found_second[1]);
      assert (time_second[0] == time_second[1]);
      assert (level_second[0] == level_second[1]);
      assert (ready_second[0] == ready_second[1]);
    end
  end

endmodule
