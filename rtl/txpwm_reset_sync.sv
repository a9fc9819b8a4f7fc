// Reset synchronizer

module txpwm_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] sync_rst_n
);

  logic first_q;
  logic second_q;

  generate
    if (ASYNC_ASSERT) begin : g_async
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first_q  <= 1'b0;
          second_q <= 1'b0;
        end else begin
          first_q  <= 1'b1;
          second_q <= first_q;
        end
      end
    end else begin : g_sync
      always_ff @(posedge clk) begin
        first_q  <= rst_n;
        second_q <= first_q;
      end
    end
  endgenerate

  // Fan the synchronized reset out through one register per copy, so that each copy drives only its own part
  // of the block. The copies follow the second stage, since a synchronizer's first stage must feed one flop.
  if (COPIES == 1) begin : g_single
    // Pass the port through in scan mode, so that shifting a 0 through the stages never resets logic.
    assign sync_rst_n = scan_mode ? rst_n : second_q;
  end else begin : g_copies
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      logic last_q;

      if (ASYNC_ASSERT) begin : g_async
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            last_q <= 1'b0;
          end else begin
            last_q <= second_q;
          end
        end
      end else begin : g_sync
        (* keep *)
        always_ff @(posedge clk) begin
          last_q <= second_q;
        end
      end

      assign sync_rst_n[copy] = scan_mode ? rst_n : last_q;
    end
  end

endmodule
