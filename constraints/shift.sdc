# ==============================================================================
# shift.sdc : scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan enable is held high, so every flip-flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses both reset synchronizers and holds the SRAM enables low.
set_case_analysis 1 [get_ports test_mode]
# The resets stay inactive while the chains shift, because in test mode they
# would clear every flip-flop directly.
set_case_analysis 1 [get_ports rst_n]
# The APB reset is held inactive during shift for the same reason.
set_case_analysis 1 [get_ports presetn]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.020 [get_ports {rec_valid rec_data[*]}]
set_load 0.050 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_load 0.020 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# ------------------------------------------------------------------------------
# Pixel input (clk, north edge)
# ------------------------------------------------------------------------------

set pixel_inputs [get_ports {pix_valid pix_sof pix_sol pix_data[*]}]
set_input_delay {*}$core_clock -max 3.1 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs

# ------------------------------------------------------------------------------
# Result port (clk, south edge)
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 3.5 [get_ports rec_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports rec_ready]

set record_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_clock -max 3.5 $record_outputs
set_output_delay {*}$core_clock -min 0.0 $record_outputs

# ------------------------------------------------------------------------------
# APB and interrupt (pclk, west edge)
# ------------------------------------------------------------------------------

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0  $apb_outputs

# ------------------------------------------------------------------------------
# Scan chains (15 on clk, one on pclk)
# ------------------------------------------------------------------------------

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max 8.0 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 8.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

set_input_delay  {*}$apb_clock -max 8.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 8.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Core to APB paths end on synchronizer first stages or on data held stable by a
# handshake, so only their delay is bounded, to one core period.
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# APB to core paths are the commit and baseline requests and their held
# payloads, bounded to one core period in the same way.
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
