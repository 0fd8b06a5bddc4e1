# ==============================================================================
# capture.sdc : scan capture mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester's 25 MHz scan clock drives both clock ports in the capture cycle,
# as it does in shift.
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

# Test mode bypasses both reset synchronizers, so rst_n and presetn reach the
# flip-flops' reset pins directly, and holds the SRAM enables low.
set_case_analysis 1 [get_ports test_mode]
# scan_en is not held: it falls after the last shift edge, stays low through the
# capture pulse and rises before the first unload edge. It is timed as a port.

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
# Capture procedure
# ------------------------------------------------------------------------------

# One clock domain is captured at a time: a capture cycle pulses either clk or
# pclk, never both. Between shift edges, which both clocks take together, the
# captured domain's pulse comes one 40 ns period after the last shift edge. The
# tester drives every input and strobes every output with the 8 ns budget of the
# scan ports, a fifth of the period, measured from the captured clock.

# ------------------------------------------------------------------------------
# Test control (scan_en on clk and pclk, resets on their own clocks)
# ------------------------------------------------------------------------------

# scan_en reaches the scan-enable pins of both domains and the test enables of
# the clock gates, so it is timed against each clock.
set_input_delay {*}$core_clock -max 8.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_clock  -max 8.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock  -min 0.0 -add_delay [get_ports scan_en]

# In test mode the resets are ordinary tester inputs that clear the flip-flops
# without their synchronizers: recovery and removal are timed from the ports.
set_input_delay {*}$core_clock -max 8.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
# rst_n also reaches the first stage of the core-running synchronizer on pclk,
# through the test-mode bypass, and is timed there against pclk's reference.
set_input_delay {*}$apb_clock  -max 8.0 -add_delay [get_ports rst_n]
set_input_delay {*}$apb_clock  -min 0.0 -add_delay [get_ports rst_n]
set_input_delay {*}$apb_clock  -max 8.0 [get_ports presetn]
set_input_delay {*}$apb_clock  -min 0.0 [get_ports presetn]

# ------------------------------------------------------------------------------
# Functional ports (tester budgets)
# ------------------------------------------------------------------------------

set core_inputs [get_ports {pix_valid pix_sof pix_sol pix_data[*] rec_ready}]
set_input_delay {*}$core_clock -max 8.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs

set record_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_clock -max 8.0 $record_outputs
set_output_delay {*}$core_clock -min 0.0 $record_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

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

# clk and pclk come from the tester's one scan clock, in phase at the pins, so a
# path between them is launched at the last shift edge and captured one period
# later by the other clock's capture pulse, and its setup is timed as it is.
# Since only one domain is pulsed in a capture cycle, the launching clock never
# moves on the capture edge, and no hold check between the domains is real.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
