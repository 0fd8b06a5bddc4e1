# ==============================================================================
# cts.tcl : clock trees and repair against the built trees
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 4_place

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The clk tree grows from its pin at the middle of the north edge. Sink clusters
# of eight keep the kit's fanout limit, and the skew bound keeps the tree from
# trading the 0.6 ns core skew for data slack.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -max_skew 0.30 -apply_ndr none

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
estimate_parasitics -placement

report_clock_skew > [file join $reports_dir 5_cts.skew.rpt]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 5_cts

save_stage 5_cts
