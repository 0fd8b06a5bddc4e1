# ==============================================================================
# pnr_hooks.tcl : laypnr commands at the hook points of the flow
# ==============================================================================

# The stage scripts call run_hook NAME at each point below. A hook returns 1
# when it has done the step, so the stage script skips its own OpenROAD form.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# make_tracks leaves the upper layers off the cells' pins, and align_tracks
# moves them into step with the rows.
proc hook_tracks {} {
    align_tracks
    return 1
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Setup repair takes out buffers that do not pay for themselves, port buffers
# too, which left presetn with no buffer at its pin. The setting is kept in
# the database, so every later stage holds to it.
proc hook_keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
    return 1
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The built tree is evened out on the global routes that the session holds,
# by skew alone, since its data paths have slack to spare.
proc hook_even_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew -no_timing
    return 1
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Router markers left after detailed routing are mended in place.
proc hook_finish_route {} {
    set left [finish_route]
    puts "hook: finish_route leaves $left markers"
    return 1
}

# The router's own checker on the finished layout, for the stage check.
proc hook_check_drc {report_file} {
    detailed_route -check_only -output_drc $report_file
    return 1
}

# Faults of the metal alone that the marker check does not see (opens, dead
# ends, rings, joints), for the stage check: the count, then a row for each.
proc hook_check_wiring {report_file} {
    set count [tee -variable listing {check_wiring -verbose}]
    set handle [open $report_file w]
    puts $handle "faults $count"
    foreach line [split $listing "\n"] {
        if {[regexp {^([A-Z][A-Za-z]*) (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} $line - kind net layer x y]} {
            set kind [string tolower [regsub -all {([a-z])([A-Z])} $kind {\1_\2}]]
            puts $handle "fault $kind $net $layer $x $y"
        }
    }
    close $handle
    return 1
}

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------

# Setup and electrical repair on extracted wires, with a new route and
# extraction after every round and bad rounds undone.
proc hook_routed_repair {rules setup_margin limit_margin} {
    repair_routed_timing -extract_args "-ext_model_file $rules" -skip_hold \
        -setup_margin $setup_margin \
        -design_args "-slew_margin $limit_margin -cap_margin $limit_margin"
    return 1
}

# Hold repair alone, on wires extracted with the fast corner's rules.
proc hook_routed_hold_repair {rules hold_margin} {
    repair_routed_timing -extract_args "-ext_model_file $rules" -skip_design \
        -hold_margin $hold_margin
    return 1
}
