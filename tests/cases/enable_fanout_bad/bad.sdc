# ==============================================================================
# bad.sdc : clock of the enable fan-out test netlist
# ==============================================================================

create_clock -name clk -period 7.843 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0.0 -clock clk [get_ports {pix_valid rst_n}]
set_output_delay 0.0 -clock clk [get_ports sum_out]
