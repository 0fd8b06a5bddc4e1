# ==============================================================================
# power.tcl : workload power of a layout stage
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage     $env(POWER_STAGE)
set power_dir $env(POWER_DIR)
file mkdir $power_dir

# The trees stand from the clock tree stage on, and their latency sets the
# port delays.
if {[scan $stage %d] >= 5} {
    set ::clock_tree_built 1
}
if {$env(POWER_STEP) eq "netlist"} {

    # --------------------------------------------------------------------------
    # Netlist and estimated wires
    # --------------------------------------------------------------------------

    read_db $env(POWER_DB)
    read_sdc $env(SDC_FILE)
    load_settings

    # The wires are priced from fresh global routes by the extraction rules,
    # as the clock tree stage sets the SRAM clock leads, at every corner. The
    # slow and fast files serve the skew and lead checks.
    write_verilog [file join $power_dir netlist.v]
    set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
    set_global_route_adjustments
    global_route
    estimate_parasitics -global_routing -spef_file [file join $power_dir wires.spef]

    # --------------------------------------------------------------------------
    # Clock tree figures
    # --------------------------------------------------------------------------

    # The clock network is followed from each clock port through buffers,
    # inverters and clock gates down to the register and SRAM pins. A net
    # with sinks on it counts as a leaf.
    set block [ord::get_db_block]
    set cells [dict create]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend queue [list [$block findNet [get_full_name $source]] 0]
        }
    }
    set leaves 0
    set sinks 0
    set depth 0
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        set net_sinks 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_} $master] && ![string match sg13g2_*lgcp_* $master]} {
                incr net_sinks
                set depth [expr {max($depth, $level)}]
                continue
            }
            dict incr cells $master
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$level + 1}]]
                }
            }
        }
        if {$net_sinks} {
            incr leaves
            incr sinks $net_sinks
        }
    }

    set report [open [file join $power_dir tree.rpt] w]
    puts $report [format "%-28s %s" stage $stage]
    set buffers 0
    dict for {master count} $cells {
        if {![string match *lgcp* $master]} {
            incr buffers $count
        }
        puts $report [format "%-28s %d" "clock cells $master" $count]
    }
    puts $report [format "%-28s %d" "clock buffers" $buffers]
    puts $report [format "%-28s %d nets, %.2f sinks each" "clock leaves" $leaves [expr {double($sinks) / max($leaves, 1)}]]
    puts $report [format "%-28s %d" "cells to deepest sink" $depth]
    close $report
    puts [exec cat [file join $power_dir tree.rpt]]

} else {

    # --------------------------------------------------------------------------
    # Activity
    # --------------------------------------------------------------------------

    # This step runs in OpenROAD, the sign-off power engine, which reads the
    # stage's DEF. The router's own power report gives a flip-flop's clock
    # pin half of OpenROAD's internal energy, 36 mW less on the release 1.2
    # layout.
    read_def $env(POWER_DEF)
    read_sdc $env(SDC_FILE)
    load_settings
    read_spef -corner typ [file join $power_dir wires_typ.spef]

    # The simulator writes one record a net of the design's own level, and
    # none for the pins of the kit's cells, which read_saif would need. Each
    # net's toggle density and time high are therefore set on all its pins.
    set scope [split $env(POWER_SCOPE) .]
    set saif [open [file join $power_dir activity.saif]]
    set open_groups {}
    set duration 0.0
    set timescale 1.0
    set nets 0
    set missing 0
    while {[gets $saif line] >= 0} {
        if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\S+)\)} $line - number unit]} {
            set timescale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
        } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line - ticks]} {
            set duration [expr {$ticks * $timescale}]
        } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line - name]} {
            lappend open_groups [regsub -all {\\(.)} $name {\1}]
        } elseif {$line eq "(NET"} {
            lappend open_groups (NET
        } elseif {$line eq ")"} {
            set open_groups [lrange $open_groups 0 end-1]
        } elseif {[lindex $open_groups end] eq "(NET" && [lrange $open_groups 0 end-1] eq $scope
                  && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)} $line - name low high toggles]} {
            set net [get_nets -quiet [regsub -all {\\(.)} $name {\1}]]
            if {$net eq ""} {
                incr missing
                continue
            }
            set density [expr {$toggles / $duration}]
            set duty [expr {($low + $high) > 0 ? double($high) / ($low + $high) : 0.0}]
            set pins [get_pins -quiet -of_objects $net]
            if {[llength $pins]} {
                set_power_activity -pins $pins -density $density -duty $duty
            }
            set inputs [get_ports -quiet -of_objects $net -filter "direction == input"]
            if {[llength $inputs]} {
                set_power_activity -input_ports $inputs -density $density -duty $duty
            }
            incr nets
        }
    }
    close $saif
    puts "power: activity of $nets nets over [format %.1f [expr {$duration / 1e3}]] us, $missing nets not found"
    report_activity_annotation > [file join $power_dir annotation.rpt]

    # --------------------------------------------------------------------------
    # Power at the typical corner
    # --------------------------------------------------------------------------

    report_power -corner typ -digits 4 > [file join $power_dir power.rpt]

    # Slew at the register clock pins, held to 150 ps at this corner.
    set slew_worst 0.0
    set slew_pin ""
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew > $slew_worst} {
            set slew_worst $slew
            set slew_pin [get_full_name $pin]
        }
    }

    set summary [open [file join $power_dir summary.rpt] w]
    puts $summary [format "%-28s %s" stage $stage]
    puts $summary [format "%-28s %.1f ps at %s" "clock pin slew (typ)" [expr {$slew_worst * 1000}] $slew_pin]
    close $summary
    puts [exec cat [file join $power_dir power.rpt]]
    puts [exec cat [file join $power_dir summary.rpt]]
}
