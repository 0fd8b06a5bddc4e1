# ==============================================================================
# eco.tcl : timing repair on the routed layout, fill and final reports
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 6_route
set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------

repair_routed_timing -extract_args "-ext_model_file $platform_dir/IHP_rcx_patterns.rules"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill cells only, because the decap cells break Metal1 spacing.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The database is saved ahead of extraction, which drops the router's patches.
save_stage 7_final

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
report_stage_timing 7_final
