// ============================================================================
// sync_bit.sv : single-bit clock domain synchronizer
// ============================================================================

module sync_bit #(
  parameter int   STAGES      = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic              sync_first_q;
  logic [STAGES-2:0] sync_chain_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_first_q <= RESET_VALUE;
      sync_chain_q <= {(STAGES - 1){RESET_VALUE}};
    end else begin
      sync_first_q    <= data_in;
      sync_chain_q[0] <= sync_first_q;
      for (int stage = 1; stage < STAGES - 1; stage++) begin
        sync_chain_q[stage] <= sync_chain_q[stage - 1];
      end
    end
  end

  assign data_out = sync_chain_q[STAGES-2];

endmodule
