# ==============================================================================
# place.tcl : global placement, scan stitch, repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 3_pdn
run_hook keep_port_buffers

# Synthesis buffers were sized without places, so they are rebuilt after
# placement.
remove_buffers

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set place_density 0.68
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# SRAM read capture
# ------------------------------------------------------------------------------

# The read data leaves about 0.6 ns before the next edge, so each capture
# flip-flop is moved from where the placer left it to the row just outside the
# keep-out, in line with its data pin, with any buffer that timing-driven
# placement put between them. Legalization later spreads a macro's 64
# flip-flops over the nearest rows of its channel.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set capture_gap [expr {int(10.5 * $dbu)}]

set moved_captures 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_box [$macro getBBox]
    set middle_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        foreach cell [capture_cells [$iterm getNet]] {
            set height [[$cell getMaster] getHeight]
            if {[$pin_box yMin] < $middle_y} {
                set y [expr {[$macro_box yMin] - $capture_gap - $height}]
            } else {
                set y [expr {[$macro_box yMax] + $capture_gap}]
            }
            $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
            $cell setPlacementStatus PLACED
            if {[string match sg13g2_*df* [[$cell getMaster] getName]]} {
                incr moved_captures
            }
        }
    }
}
puts "place: $moved_captures SRAM capture flip-flops moved to their data pins"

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
