# ==============================================================================
# setup.tcl : libraries, corners and wire models for every stage
# ==============================================================================

set design       $env(DESIGN_NAME)
set results_dir  $env(RESULTS_DIR)
set reports_dir  $env(REPORTS_DIR)
set platform_dir $env(PLATFORM_DIR)
file mkdir $results_dir $reports_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# Setup is closed at the slow corner and hold at both. A timing view is
# written with its own corner alone, since a second corner loaded beside it
# leaks its clock-to-output into the model.
set corners {slow fast}
if {[info exists env(CORNERS)] && $env(CORNERS) ne ""} {
    set corners $env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# ------------------------------------------------------------------------------
# Stage helpers
# ------------------------------------------------------------------------------

proc stage_path {name extension} {
    return [file join $::results_dir "$name.$extension"]
}

# Reads a saved stage together with the constraints of the main mode.
proc load_stage {name} {
    read_db [stage_path $name odb]
    read_sdc $::env(SDC_FILE)
    load_settings
}

proc load_settings {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    set_max_fanout 8 [current_design]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Metal2 is the crowded layer under the cell pins, so it gives up most of its
# capacity to keep detailed routing fast.
proc set_global_route_adjustments {} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
}

# Cells on the way from an SRAM output to the flip-flops that capture it.
proc capture_cells {net} {
    set found {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_*df* $master] && [[$load getMTerm] getName] eq "D"} {
            lappend found $cell
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend found $cell
            foreach out [$cell getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set found [concat $found [capture_cells [$out getNet]]]
                }
            }
        }
    }
    return $found
}

proc save_stage {name} {
    write_db  [stage_path $name odb]
    write_def [stage_path $name def]
}

# Steps that a tool does better with commands of its own are left to its hook
# file. run_hook returns 1 where a hook did the step.
if {[info exists env(FLOW_HOOKS)] && $env(FLOW_HOOKS) ne ""} {
    source $env(FLOW_HOOKS)
}

proc run_hook {name args} {
    if {[llength [info procs ::hook_$name]]} {
        return [::hook_$name {*}$args]
    }
    return 0
}

proc report_stage_timing {name} {
    set report [file join $::reports_dir "$name.timing.rpt"]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 -corner slow > $report
    report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast >> $report
    set summary [file join $::reports_dir "$name.summary.rpt"]
    report_wns -digits 3 > $summary
    report_tns -digits 3 >> $summary
    report_worst_slack -max -digits 3 >> $summary
    report_worst_slack -min -digits 3 >> $summary
    report_design_area >> $summary
    puts [exec cat $summary]
}
