# ==============================================================================
# grid_current.tcl : supply grid currents of the final layout
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 7_final
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

# ------------------------------------------------------------------------------
# Currents per net
# ------------------------------------------------------------------------------

# The chip grid lands on every TopMetal1 strap, so the straps are the sources.
# Cell power comes from the default switching activity until a workload exists.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS -enable_em \
        -em_outfile [file join $reports_dir $net.current.csv] \
        -voltage_file [file join $reports_dir $net.voltage.csv]
}
