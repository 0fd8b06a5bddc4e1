// ============================================================================
// scan_capture_flop.sv : reference flop with a load task
// ============================================================================

// The reference netlist of the scan capture test uses this model in place of
// sg13g2_dfrbpq_1, with the function of the kit's Liberty (next state D on
// the rising CLK edge, clear while RESET_B is low). Its state is set by a
// task call, because a Q forced and released on a kit flop returns to the
// state of its primitive, which a flop behind a closed clock gate keeps.
// Sampling with a nonblocking assignment also makes every flop take its D
// before any Q changes, however deep the gated clocks are.

`timescale 1ns/1ps

module scan_capture_flop (Q, CLK, D, RESET_B);

  output Q;
  input  CLK;
  input  D;
  input  RESET_B;

  logic state;

  assign Q = state;

  always @(posedge CLK or negedge RESET_B) begin
    if (RESET_B === 1'b0) begin
      state <= 1'b0;
    end else if (RESET_B === 1'b1) begin
      state <= D;
    end else begin
      state <= 1'bx;
    end
  end

  task load(input logic value);
    state = value;
  endtask

endmodule
