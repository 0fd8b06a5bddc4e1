# ==============================================================================
# connectivity.tcl : supply pins, nets and wiring of the final layout
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [stage_path 7_final odb]
set block [ord::get_db_block]

set report_file [file join $reports_dir 7_final.connectivity.rpt]
set wiring_file [file join $reports_dir 7_final.wiring.rpt]
file delete $report_file $wiring_file

# ------------------------------------------------------------------------------
# Pins of every instance
# ------------------------------------------------------------------------------

# Every power pin belongs on VDD and every ground pin on VSS, the SRAMs'
# VDD!, VDDARRAY! and VSS! included. An instance without both kinds of pin
# can't be judged, so it counts as unpowered.
set supply_nets {POWER VDD GROUND VSS}
set supply_pins 0
set off_net {}
set unpowered {}
set floating_inputs {}
set open_output_pins 0
foreach inst [$block getInsts] {
    set kinds {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set type  [$mterm getSigType]
        set net   [$iterm getNet]
        set pin   [$inst getName]/[$mterm getName]
        if {[dict exists $supply_nets $type]} {
            incr supply_pins
            lappend kinds $type
            if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
                lappend off_net [list $pin [expr {$net eq "NULL" ? "-" : [$net getName]}]]
            }
        } elseif {$net eq "NULL"} {
            if {[$mterm getIoType] eq "OUTPUT"} {
                incr open_output_pins
            } else {
                lappend floating_inputs $pin
            }
        }
    }
    if {"POWER" ni $kinds || "GROUND" ni $kinds} {
        lappend unpowered [list [$inst getName] [[$inst getMaster] getName]]
    }
}

# ------------------------------------------------------------------------------
# Supply grid
# ------------------------------------------------------------------------------

# The grid check marks each supply pin that no shape of its net reaches and
# each shape cut off from the straps that carry the net's pins. It writes
# its markers only where it finds some.
set grid_rows {}
foreach net_name {VDD VSS} {
    set markers [file join $reports_dir 7_final.grid_$net_name.rpt]
    file delete $markers
    set status pass
    if {[catch {check_power_grid -net $net_name -error_file $markers} message]} {
        set status fail
        puts "connectivity: grid check of $net_name: $message"
    }
    set cut_pins {}
    set cut_shapes 0
    set other 0
    if {[file exists $markers]} {
        set handle [open $markers]
        set kind ""
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^violation type: (.*)$} $line - kind]} {
                if {$kind eq "Unconnected shape"} {
                    incr cut_shapes
                } elseif {$kind ne "Unconnected instance"} {
                    incr other
                }
            } elseif {$kind eq "Unconnected instance" && [regexp {srcs: inst:(\S+)} $line - inst]} {
                lappend cut_pins $inst
            }
        }
        close $handle
    }
    lappend grid_rows [list $net_name $status [llength $cut_pins] $cut_shapes $other $cut_pins]
}

# ------------------------------------------------------------------------------
# Signal nets
# ------------------------------------------------------------------------------

# A net of two or more pins needs wire. A net of one pin needs none where that
# pin drives: the SRAM data outputs that the design doesn't read, input ports
# with no load and clock tree outputs left without sinks. One pin that only
# loads the net is undriven. The spare cells' outputs lie on no net at all.
set signal_nets 0
set routed 0
set unrouted {}
set open_outputs {}
set undriven {}
set empty {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_nets
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set pins [expr {[llength $iterms] + [llength $bterms]}]
    if {$pins >= 2} {
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [list [$net getName] $pins]
        } else {
            incr routed
        }
    } elseif {$pins == 1} {
        if {[llength $iterms]} {
            set iterm [lindex $iterms 0]
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set drives [$iterm isOutputSignal]
        } else {
            set pin [[lindex $bterms 0] getName]
            set drives [expr {[[lindex $bterms 0] getIoType] eq "INPUT"}]
        }
        if {$drives} {
            lappend open_outputs [list [$net getName] $pin]
        } else {
            lappend undriven [list [$net getName] $pin]
        }
    } else {
        lappend empty [$net getName]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# The counts, then a row for each pin or net counted, and a closing line so
# that a report cut short is seen as such.
set handle [open $report_file w]
puts $handle "instances [llength [$block getInsts]]"
puts $handle "supply_pins $supply_pins"
puts $handle "off_net_pins [llength $off_net]"
puts $handle "unpowered_instances [llength $unpowered]"
foreach row $grid_rows {
    puts $handle "grid [join [lrange $row 0 4]]"
}
puts $handle "signal_nets $signal_nets"
puts $handle "routed_nets $routed"
puts $handle "unrouted_nets [llength $unrouted]"
puts $handle "open_output_nets [llength $open_outputs]"
puts $handle "undriven_nets [llength $undriven]"
puts $handle "empty_nets [llength $empty]"
puts $handle "open_output_pins $open_output_pins"
puts $handle "floating_inputs [llength $floating_inputs]"
foreach row $off_net {
    puts $handle "off_net [join $row]"
}
foreach row $unpowered {
    puts $handle "unpowered [join $row]"
}
foreach row $grid_rows {
    foreach inst [lindex $row 5] {
        puts $handle "cut_pin [lindex $row 0] $inst"
    }
}
foreach row $unrouted {
    puts $handle "unrouted [join $row]"
}
foreach row $open_outputs {
    puts $handle "open_output [join $row]"
}
foreach row $undriven {
    puts $handle "undriven [join $row]"
}
foreach net_name $empty {
    puts $handle "empty $net_name"
}
foreach pin $floating_inputs {
    puts $handle "floating_input $pin"
}
puts $handle "end"
close $handle

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

# Without the hook no wiring report is written, and the stage check fails.
run_hook check_wiring $wiring_file
