# ==============================================================================
# bad.sdc : capture constraints of the closed clock gate case
# ==============================================================================

create_clock -name clk -period 40.0 [get_ports clk]
set_input_delay -clock clk -max 8.0 [get_ports {scan_en d}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_en d}]
set_output_delay -clock clk -max 8.0 [get_ports q]
set_output_delay -clock clk -min 0.0 [get_ports q]
