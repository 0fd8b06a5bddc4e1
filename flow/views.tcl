# ==============================================================================
# views.tcl : hand-off views of the final layout
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set view $env(VIEW)
set views_dir [file join $results_dir views]
file mkdir $views_dir

if {$view eq "equiv"} {

    # --------------------------------------------------------------------------
    # Netlist of the last stage for the equivalence check
    # --------------------------------------------------------------------------

    foreach stage {7_final 6_route 5_cts 4_place} {
        if {[file exists [stage_path $stage odb]]} {
            break
        }
    }
    read_db [stage_path $stage odb]
    write_verilog [file join $results_dir equiv netlist.v]
    puts "views: equivalence netlist from $stage"

} elseif {$view eq "netlist"} {

    # --------------------------------------------------------------------------
    # Netlist and LEF
    # --------------------------------------------------------------------------

    read_db [stage_path 7_final odb]
    write_verilog [file join $views_dir $design.v]
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]

} elseif {[string match "sdc_*" $view]} {

    # --------------------------------------------------------------------------
    # Constraints of one mode, as the timer reads them
    # --------------------------------------------------------------------------

    set mode [string range $view 4 end]
    set ::clock_tree_built 1
    read_db [stage_path 7_final odb]
    load_settings
    read_sdc $env(VIEW_SDC)
    write_sdc -no_timestamp [file join $views_dir ${design}_$mode.sdc]

} else {

    # --------------------------------------------------------------------------
    # Liberty, one corner a session
    # --------------------------------------------------------------------------

    # The timing model is written without the port drivers, which would count
    # the slow library's buffer into every arc.
    set ::clock_tree_built 1
    read_db [stage_path 7_final odb]
    load_settings
    set constraints [open $env(SDC_FILE)]
    set filtered [open [file join $views_dir no_drivers.sdc] w]
    foreach line [split [read $constraints] "\n"] {
        if {![string match "set_driving_cell*" [string trim $line]]} {
            puts $filtered $line
        }
    }
    close $constraints
    close $filtered
    read_sdc [file join $views_dir no_drivers.sdc]
    read_spef -corner $view [file join $results_dir 7_final_$view.spef]
    write_timing_model -corner $view [file join $views_dir ${design}_$view.lib]
}
