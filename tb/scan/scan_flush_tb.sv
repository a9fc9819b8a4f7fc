// Scan shift flush
`timescale 1ns/10ps

module scan_flush_tb;

  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam int DEPTH = LONGEST;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold the resets released and every functional input at 0, as a tester does in shift. Both clocks run
  // at 40 ns in shift, and no chain crosses domains, so pclk takes the same waveform as clk.
`ifdef TOP
  wire [607:0] tx_code;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  txpwm dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (clk),
    .preset_n   (1'b1),
    .fire       (1'b0),
    .apb_paddr  (12'd0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_pwdata (32'd0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .tx_code    (tx_code),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  wire [151:0] code;

  txpwm_tile dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_sample    ('0),
    .in_carrier   ('0),
    .in_valid     ('0),
    .in_first     ('0),
    .in_slot      ('0),
    .in_phase     ('0),
    .in_apod      ('0),
    .cfg_min_pulse('0),
    .code         (code)
  );
`endif

  // Pattern segments of each group. The walk group puts one 0 into chains full of ones, which shows that
  // the reset pipeline is bypassed in scan mode (design review R6).
  int group;

  function automatic int total_edges();
    return group == 2 ? 3 * DEPTH : 4 * DEPTH + 1;
  endfunction

  function automatic bit random_bit(input int chain, input int index);
    logic [31:0] hash;
    hash = index * 32'h9e3779b1 ^ chain * 32'h85ebca6b;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[9];
  endfunction

  function automatic bit stimulus(input int chain, input int edge_index);
    int t;
    t = edge_index - 1 - DEPTH;
    if (t < 0) return 1'b0;
    case (group)
      0: begin
        if (t < DEPTH) return 1'b1;
        if (t == DEPTH) return 1'b0;
        if (t <= 2 * DEPTH) return 1'b1;
      end
      1: begin
        if (t == 0) return 1'b1;
        if (t <= DEPTH) return 1'b0;
        if (t <= 2 * DEPTH) return 1'((t + chain) % 2);
      end
      default: begin
        if (t < DEPTH) return random_bit(chain, t);
      end
    endcase
    return 1'b0;
  endfunction

  function automatic string group_name();
    case (group)
      0: return "walk (all-0, all-1, walking 0)";
      1: return "alternate (all-0, walking 1, alternating)";
      default: return "random (all-0, random)";
    endcase
  endfunction

  function automatic string segment(input int edge_index);
    int t;
    t = edge_index - 1 - DEPTH;
    if (t < 0) return "all-0";
    case (group)
      0: begin
        if (t < DEPTH) return "all-1";
        if (t <= 2 * DEPTH) return "walking 0";
      end
      1: begin
        if (t <= DEPTH) return "walking 1";
        if (t <= 2 * DEPTH) return "alternating";
      end
      default: begin
        if (t < DEPTH) return "random";
      end
    endcase
    return "drain";
  endfunction

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  logic got_bad [CHAINS];
  int pipeline_zeros [PIPELINES];
  int pipeline_zero_edge [PIPELINES];
  int reset_bad_edges = 0;
  int reset_first_bad = 0;

  // Compare every scan_out with the bit that went in exactly its chain length ago
  task automatic check(input int edge_index);
    int length;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      if (edge_index >= length) begin
        expected = stimulus(chain, edge_index - length + 1) ^ 1'(chain_inverted(chain));
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_bad[chain] = edge_index;
            got_bad[chain] = scan_out[chain];
          end
          mismatches[chain]++;
        end
      end
    end

    // Watch the reset pipeline's last flop while the ones and the walking 0 pass it
    if (group == 0) begin
      for (int pipeline = 0; pipeline < PIPELINES; pipeline++) begin
        if (edge_index >= DEPTH + pipeline_position(pipeline) && edge_index <= 3 * DEPTH + 1) begin
          if (pipeline_q[pipeline] !== 1'b1) begin
            pipeline_zeros[pipeline]++;
            pipeline_zero_edge[pipeline] = edge_index;
          end
        end
      end
    end

    // Every reset pin must stay released through the shift
    if (reset_pins !== {RESET_NETS{1'b1}}) reset_bad();
  endtask

  int edge_now = 0;

  task automatic reset_bad();
    if (reset_bad_edges == 0) reset_first_bad = edge_now;
    reset_bad_edges++;
  endtask

  // Catch any reset pin that leaves 1 between the samples too, glitches in zero time included
  always @(reset_pins) begin
    if (edge_now > 0 && reset_pins !== {RESET_NETS{1'b1}}) reset_bad();
  end

  int failures;
  int edges;
  int expected_edge;

  initial begin
    if (!$value$plusargs("group=%d", group)) group = 0;
    edges = total_edges();
    $display("Shifting %0d chains, longest %0d flops, %0d edges of group %s", CHAINS, LONGEST, edges, group_name());
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    for (int pipeline = 0; pipeline < PIPELINES; pipeline++) begin
      pipeline_zeros[pipeline] = 0;
      pipeline_zero_edge[pipeline] = -1;
    end

    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, edge_index);
      end
      #(PERIOD / 4);
      edge_now = edge_index;
      clk = 1'b1;
      #(PERIOD / 4);
      check(edge_index);
      #(PERIOD / 4);
      clk = 1'b0;
      #(PERIOD / 4);
      if (edge_index % 500 == 0) begin
        $display("  group %0d edge %0d of %0d (%s)", group, edge_index, edges, segment(edge_index));
      end
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("CHAIN %0d %0d PASS %0d bits compared", chain, chain_length(chain), compared[chain]);
      end else begin
        failures++;
        $display("CHAIN %0d %0d FAIL %0d of %0d bits wrong, first after edge %0d (%s): got %b", chain,
                 chain_length(chain), mismatches[chain], compared[chain], first_bad[chain],
                 segment(first_bad[chain] - chain_length(chain) + 1), got_bad[chain]);
      end
    end

    // Report the walking 0 at each reset pipeline flop
    if (group == 0) begin
      for (int pipeline = 0; pipeline < PIPELINES; pipeline++) begin
        expected_edge = 2 * DEPTH + pipeline_position(pipeline);
        if (pipeline_zeros[pipeline] == 1 && pipeline_zero_edge[pipeline] == expected_edge) begin
          $display("PIPELINE PASS %s (chain %0d, flop %0d) held 0 after edge %0d alone, among flops that held ones",
                   pipeline_name(pipeline), pipeline_chain(pipeline), pipeline_position(pipeline), expected_edge);
        end else begin
          failures++;
          $display("PIPELINE FAIL %s (chain %0d, flop %0d) was not 1 after %0d edges, last %0d, expected 0 after edge %0d alone",
                   pipeline_name(pipeline), pipeline_chain(pipeline), pipeline_position(pipeline),
                   pipeline_zeros[pipeline], pipeline_zero_edge[pipeline], expected_edge);
        end
      end
    end
    if (reset_bad_edges == 0) begin
      $display("RESETS PASS %0d reset nets of the flops never left 1", RESET_NETS);
    end else begin
      failures++;
      $display("RESETS FAIL %0d reset nets: left all 1 %0d times, the first at edge %0d", RESET_NETS,
               reset_bad_edges, reset_first_bad);
    end
    $display("GROUP %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
