# ==============================================================================
# bad.sdc : clock of the SRAM lead test netlist
# ==============================================================================

create_clock -name clk -period 7.843 [get_ports clk]
set_propagated_clock [all_clocks]
set_output_delay 0.0 -clock clk [get_ports data_out]
