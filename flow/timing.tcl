# ==============================================================================
# timing.tcl : worst endpoints of one mode on the final layout
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode $env(TIMING_MODE)
set ::clock_tree_built 1
read_db [stage_path 7_final odb]
load_settings
read_sdc $env(TIMING_SDC)
foreach corner $corners {
    read_spef -corner $corner [file join $results_dir 7_final_$corner.spef]
}

# Each mode gets a stage summary over both corners for the stage check. The
# functional one keeps the stage's own name.
if {$mode eq "func"} {
    report_stage_timing 7_final
} else {
    report_stage_timing 7_final_$mode
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, the worst path of each
# endpoint, for the correlation with sign-off.
set report [file join $reports_dir 7_final_$mode.endpoints.rpt]
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 4 > $report
report_checks -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 4 >> $report
# The 20 worst paths of each group in full, for the excerpt of worst paths.
set paths [file join $reports_dir 7_final_$mode.paths.rpt]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {cap slew fanout} -digits 4 > $paths
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {cap slew fanout} -digits 4 >> $paths

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
