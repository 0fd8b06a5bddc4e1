# ==============================================================================
# eco.tcl : repair of the routed layout, fill and final reports
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 6_route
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

# Sign-off extracts the slow corner with the kit's maximum RC, about 11% over
# the rules here. That read setup 0.12 ns worse and slews up to 6% higher, so
# the margins below cover it.
set setup_margin 0.15
set hold_margin  0.05
set limit_margin 10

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
