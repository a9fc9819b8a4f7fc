// Transmit PWM lane

module txpwm_lane
  import txpwm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,
  input  logic [SAMPLE_BITS-1:0]     sample,
  input  logic [CARRIER_BITS-1:0]    carrier,
  input  logic [APOD_BITS-1:0]       apod,
  input  logic                       valid,
  input  logic                       first,
  input  logic [SLOT_BITS-1:0]       slot,
  input  logic [SLOT_BITS-1:0]       phase,
  input  logic [MINPW_BITS-1:0]      min_pulse [3],
  output logic [CODE_BITS*SLOTS-1:0] code
);

  localparam int STAGES = 5;

  // tags of stages 1 to 5; the phase goes on in the level selector
  logic [STAGES:1] valid_stage;
  logic [2:1] first_stage;
  logic [SLOT_BITS-1:0] slot_stage [1:4];
  logic [SLOT_BITS-1:0] phase_stage [1:3];

  // crossing tags of stages 2 to 4
  logic [2:0] level_start;
  logic rising;
  logic [1:0] crossings;
  logic [2:0] level_start_stage [3:4];
  logic [4:3] rising_stage;
  logic [1:0] crossings_stage [3:4];

  logic [SLOTS-1:0] point_select;

  // Keep the slot decodes apart from the tags, and keep each copy, so that no flop drives the
  // whole state read multiplexer
  logic [SLOTS-1:0] point_write;
  logic [SLOTS-1:0] state_select [4];
  logic state_first [4];
  logic [SLOTS-1:0] state_write;
  logic [SLOTS-1:0] code_load;

  logic [17:0] point;
  logic [16:0] denominator [2:STAGES];
  logic [17:0] remainder_a [2:STAGES];
  logic [17:0] remainder_b [2:STAGES];
  logic sign_a [2:STAGES];
  logic sign_b [2:STAGES];
  logic [5:0] quotient_a [2:STAGES];
  logic [5:0] quotient_b [2:STAGES];

  logic [2:0] state_level;
  logic [5:0] state_ready;
  logic [2:0] state_target;
  logic state_late_first_valid;
  logic [5:0] state_late_first_time;
  logic [2:0] state_late_first_level;
  logic state_late_second_valid;
  logic [5:0] state_late_second_time;
  logic [2:0] state_late_second_level;

  logic [2:0] search_level;
  logic [6:0] search_ready;
  logic [7:0] search_ready_pulse;
  logic [7:0] search_ready_double;
  logic [2:0] search_level_next;
  logic [6:0] search_ready_next;
  logic [7:0] search_ready_pulse_next;
  logic held_first [5];
  logic [5:0] held_first_time;
  logic [2:0] held_first_level;
  logic [6:0] held_first_ready;
  logic held_second [2];
  logic [5:0] held_second_time;
  logic [2:0] held_second_level;
  logic [6:0] held_second_ready;

  logic [2:0] next_level;
  logic [5:0] next_ready;
  logic [2:0] next_target;
  logic next_late_first_valid;
  logic [5:0] next_late_first_time;
  logic [2:0] next_late_first_level;
  logic next_late_second_valid;
  logic [5:0] next_late_second_time;
  logic [2:0] next_late_second_level;

  // carry the tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[STAGES-1:1], valid};
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= {first_stage[1], first};
    slot_stage[1] <= slot;
    phase_stage[1] <= phase;
    for (int stage = 2; stage <= 4; stage++) begin
      slot_stage[stage] <= slot_stage[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      phase_stage[stage] <= phase_stage[stage-1];
    end
    level_start_stage[3] <= level_start;
    rising_stage[3] <= rising;
    crossings_stage[3] <= crossings;
    level_start_stage[4] <= level_start_stage[3];
    rising_stage[4] <= rising_stage[3];
    crossings_stage[4] <= crossings_stage[3];
  end

  // decode the slot for the state banks and output registers
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_write <= '0;
      state_write <= '0;
      code_load <= '0;
    end else begin
      for (int channel = 0; channel < SLOTS; channel++) begin
        point_write[channel] <= valid && (slot == SLOT_BITS'(channel));
        state_write[channel] <= valid_stage[4] && (slot_stage[4] == SLOT_BITS'(channel));
        code_load[channel] <= slot_stage[4] == SLOT_BITS'(channel);
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      state_first[part] <= first_stage[2];
    end
    for (int channel = 0; channel < SLOTS; channel++) begin
      for (int part = 0; part < 4; part++) begin
        state_select[part][channel] <= slot_stage[2] == SLOT_BITS'(channel);
      end
    end
  end

  // select the previous point in stage 1
  always_comb begin
    for (int channel = 0; channel < SLOTS; channel++) begin
      point_select[channel] = slot == SLOT_BITS'(channel);
    end
  end

  // stage 1
  txpwm_lane_scale u_scale (
    .clk    (clk),
    .sample (sample),
    .carrier(carrier),
    .apod   (apod),
    .point  (point)
  );

  // stage 2
  txpwm_lane_bounds u_bounds (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .point       (point),
    .first       (first),
    .point_select(point_select),
    .point_write (point_write),
    .remainder_a (remainder_a[2]),
    .remainder_b (remainder_b[2]),
    .sign_a      (sign_a[2]),
    .sign_b      (sign_b[2]),
    .quotient_a  (quotient_a[2]),
    .quotient_b  (quotient_b[2]),
    .denominator (denominator[2]),
    .level_start (level_start),
    .rising      (rising),
    .crossings   (crossings)
  );

  // Split the six quotient bits as one in stage 2, two in stages 3 and 4, and one in stage 5, where the
  // level selector takes the last bit without a register. Stage 5 forms only the sign of its step, so stage 4
  // needs no copy of the sign for it.
  for (genvar stage = 3; stage <= STAGES; stage++) begin : g_divide
    txpwm_lane_divide #(
      .STEPS     ((stage < STAGES) ? 2 : 1),
      .REGISTERED(stage < STAGES),
      .SIGN_COPY (stage < STAGES - 1)
    ) u_divide (
      .clk             (clk),
      .denominator     (denominator[stage-1]),
      .remainder_a     (remainder_a[stage-1]),
      .remainder_b     (remainder_b[stage-1]),
      .sign_a          (sign_a[stage-1]),
      .sign_b          (sign_b[stage-1]),
      .quotient_a      (quotient_a[stage-1]),
      .quotient_b      (quotient_b[stage-1]),
      .denominator_next(denominator[stage]),
      .remainder_a_next(remainder_a[stage]),
      .remainder_b_next(remainder_b[stage]),
      .sign_a_next     (sign_a[stage]),
      .sign_b_next     (sign_b[stage]),
      .quotient_a_next (quotient_a[stage]),
      .quotient_b_next (quotient_b[stage])
    );
  end

  // stages 4 and 5: channel state and the steps before the boundary
  txpwm_level_state u_state (
    .clk                   (clk),
    .scan_mode             (scan_mode),
    .first                 (state_first),
    .read_select           (state_select),
    .write_enable          (state_write),
    .next_level            (next_level),
    .next_ready            (next_ready),
    .next_target           (next_target),
    .next_late_first_valid (next_late_first_valid),
    .next_late_first_time  (next_late_first_time),
    .next_late_first_level (next_late_first_level),
    .next_late_second_valid(next_late_second_valid),
    .next_late_second_time (next_late_second_time),
    .next_late_second_level(next_late_second_level),
    .level                 (state_level),
    .ready                 (state_ready),
    .target                (state_target),
    .late_first_valid      (state_late_first_valid),
    .late_first_time       (state_late_first_time),
    .late_first_level      (state_late_first_level),
    .late_second_valid     (state_late_second_valid),
    .late_second_time      (state_late_second_time),
    .late_second_level     (state_late_second_level)
  );

  txpwm_level_prepare u_prepare (
    .clk                   (clk),
    .min_pulse             (min_pulse[0:1]),
    .phase                 (phase_stage[3]),
    .level                 (state_level),
    .ready                 (state_ready),
    .target                (state_target),
    .late_first_valid      (state_late_first_valid),
    .late_first_time       (state_late_first_time),
    .late_first_level      (state_late_first_level),
    .late_second_valid     (state_late_second_valid),
    .late_second_time      (state_late_second_time),
    .late_second_level     (state_late_second_level),
    .search_level          (search_level),
    .search_ready          (search_ready),
    .search_ready_pulse    (search_ready_pulse),
    .search_ready_double   (search_ready_double),
    .search_level_next     (search_level_next),
    .search_ready_next     (search_ready_next),
    .search_ready_pulse_next(search_ready_pulse_next),
    .held_first            (held_first),
    .held_first_time       (held_first_time),
    .held_first_level      (held_first_level),
    .held_first_ready      (held_first_ready),
    .held_second           (held_second),
    .held_second_time      (held_second_time),
    .held_second_level     (held_second_level),
    .held_second_ready     (held_second_ready)
  );

  // stages 5 and 6: crossings against the boundary, then the steps after it
  txpwm_level_select u_select (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_mode             (scan_mode),
    .min_pulse             (min_pulse[2]),
    .phase                 (phase_stage[3]),
    .level_start           (level_start_stage[4]),
    .rising                (rising_stage[4]),
    .crossings             (crossings_stage[4]),
    .fraction_a            (quotient_a[STAGES]),
    .fraction_b            (quotient_b[STAGES]),
    .valid                 (valid_stage[STAGES]),
    .code_load             (code_load),
    .search_level          (search_level),
    .search_ready          (search_ready),
    .search_ready_pulse    (search_ready_pulse),
    .search_ready_double   (search_ready_double),
    .search_level_next     (search_level_next),
    .search_ready_next     (search_ready_next),
    .search_ready_pulse_next(search_ready_pulse_next),
    .held_first            (held_first),
    .held_first_time       (held_first_time),
    .held_first_level      (held_first_level),
    .held_first_ready      (held_first_ready),
    .held_second           (held_second),
    .held_second_time      (held_second_time),
    .held_second_level     (held_second_level),
    .held_second_ready     (held_second_ready),
    .next_level            (next_level),
    .next_ready            (next_ready),
    .next_target           (next_target),
    .next_late_first_valid (next_late_first_valid),
    .next_late_first_time  (next_late_first_time),
    .next_late_first_level (next_late_first_level),
    .next_late_second_valid(next_late_second_valid),
    .next_late_second_time (next_late_second_time),
    .next_late_second_level(next_late_second_level),
    .code                  (code)
  );

endmodule
