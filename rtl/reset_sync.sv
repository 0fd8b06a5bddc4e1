// ============================================================================
// reset_sync.sv : two-stage reset synchronizer with test bypass
// ============================================================================

module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic sync_first_q;
  logic sync_last_q;

  generate
    if (SYNC_ASSERT) begin : sync_assert

      // Assertion and release both pass the two stages, so the reset edge
      // at every flop is timed like ordinary data.
      always_ff @(posedge clk) begin
        sync_first_q <= reset_in_n;
        sync_last_q  <= sync_first_q;
      end

    end else begin : async_assert

      always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
          sync_first_q <= 1'b0;
          sync_last_q  <= 1'b0;
        end else begin
          sync_first_q <= 1'b1;
          sync_last_q  <= sync_first_q;
        end
      end

    end
  endgenerate

  // Test bypass
  assign reset_out_n = test_mode ? reset_in_n : sync_last_q;

endmodule
