# ==============================================================================
# place.tcl : global placement, scan stitch, repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 3_pdn

# Synthesis buffers were sized without places, so they are rebuilt after
# placement.
remove_buffers

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set place_density 0.68
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

stitch_scan_chains [file join $reports_dir scan_chains.rpt]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port gets its own buffer at the pin. buffer_ports passes over
# inputs under case analysis, so the test inputs are buffered by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {scan_en test_mode} {
    set net [get_nets -of_objects [get_ports $port]]
    insert_buffer -net [get_name $net] -buffer_cell sg13g2_buf_4 \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_place

save_stage 4_place
