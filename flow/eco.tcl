# ==============================================================================
# eco.tcl : repair of the routed layout, fill and final reports
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 6_route

# The kit allows 2.5 ns of slew, but a net that slow reads far later in
# sign-off, whose slow corner loads every wire 12% more, than here: one SRAM
# address path whose stages ran at 0.7 to 1.3 ns had 0.77 ns of slack here
# and 0.01 ns in sign-off. From global routing on, repair keeps slews under
# 0.75 ns. The clock tree and the SRAM clock leads are set before this.
set_max_transition 0.75 [current_design]
set rules $platform_dir/IHP_rcx_patterns.rules
set_extraction_rules_file $rules

# ------------------------------------------------------------------------------
# Timing on the routed layout
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules
report_stage_timing 7_routed

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------

# Sign-off extracts the slow corner with the kit's maximum RC, the rules'
# capacitance times 1.12. That read setup 0.12 ns worse, slews up to 6% higher
# and loads 12% higher, so the margins below cover it: at 10%, one inverter
# on a 0.5 mm net read 305 fF in sign-off against its 300 fF limit.
set setup_margin 0.15
set hold_margin  0.05
set limit_margin 15

if {![run_hook routed_repair $rules $setup_margin $hold_margin $limit_margin]} {
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER)
}
run_hook finish_route

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill cells only, because the decap cells break Metal1 spacing.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final checks and reports
# ------------------------------------------------------------------------------

run_hook check_drc [file join $reports_dir 7_final.drc.rpt]
run_hook check_wiring
check_antennas

# The database is saved ahead of extraction, which drops the router's patches.
save_stage 7_final

extract_parasitics -ext_model_file $rules
report_stage_timing 7_final
