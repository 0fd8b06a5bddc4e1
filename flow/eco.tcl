# ==============================================================================
# eco.tcl : repair of the routed layout, fill and final reports
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage 6_route
use_corner_wires

# The kit allows 2.5 ns of slew, but a net that slow reads far later in
# sign-off than here: one SRAM address path whose stages ran at 0.7 to 1.3 ns
# had 0.77 ns of slack in the flow and 0.01 ns in sign-off. From global
# routing on, repair keeps slews under 0.75 ns.
set_max_transition 0.75 [current_design]

# ------------------------------------------------------------------------------
# Timing on the routed layout
# ------------------------------------------------------------------------------

read_signoff_parasitics [stage_path 6_route def] 7_routed
report_stage_timing 7_routed

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------

# The repair extracts with the router's own extractor after every round, for
# all corners alike, so it runs twice: setup and limits on rules scaled to
# the slow corner, then hold on rules scaled to the fast one.
set slow_rules [file join $results_dir repair_slow.rules]
set fast_rules [file join $results_dir repair_fast.rules]
write_repair_rules $slow_rules slow
write_repair_rules $fast_rules fast

# The routed tree is kept as built. Evening it out again on the routed wires
# (runs 18 to 20) moved the SRAM clock pins' upstream nets too, and on run
# 21's tree took three leads to 0.31 and 0.37 ns, outside their window. Left
# alone, the tree spreads 0.37 ns at the slow corner, within the core skew
# of 0.6 ns with the derates (runs/closure.rst).
set_extraction_rules_file $slow_rules

set setup_margin 0.12
set hold_margin  0.06
set limit_margin 10

if {![run_hook routed_repair $slow_rules $setup_margin $limit_margin]} {
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER)
}

set_extraction_rules_file $fast_rules
if {![run_hook routed_hold_repair $fast_rules $hold_margin]} {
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

save_stage 7_final

# The session still holds the repair's own parasitics for some nets, which
# read hold 20 ps better than sign-off, so the final layout is timed in a
# session of its own (timing.tcl).
write_signoff_parasitics [stage_path 7_final def] 7_final
