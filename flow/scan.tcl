# ==============================================================================
# scan.tcl : scan flip-flop swap and chain stitching
# ==============================================================================

set scan_flop_master  sg13g2_sdfrbpq_1
# Timing-driven placement may size a scan flip-flop up before the stitch, so
# the chains take every drive strength of it.
set scan_flop_pattern sg13g2_sdfrbpq_*
set scan_chain_count  16
set scan_core_chains  15

# ------------------------------------------------------------------------------
# Swap after the floorplan
# ------------------------------------------------------------------------------

# Every plain flip-flop becomes the scan flip-flop with the same D, CLK,
# RESET_B and Q, and its scan enable joins scan_en. The scan data pins stay open
# until the chains are stitched after global placement. odb swaps masters only
# between cells with the same pin count, so each flop is rebuilt under its name.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $::scan_flop_master]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK RESET_B Q} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        set dont_touch [$inst isDoNotTouch]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SCE] connect $scan_enable
        $scan_inst setDoNotTouch $dont_touch
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped to $::scan_flop_master"
    return $swapped
}

# ------------------------------------------------------------------------------
# Stitch after global placement
# ------------------------------------------------------------------------------

# The scan flip-flops reached from a clock port through buffers, inverters and
# clock gates.
proc clock_domain_flops {port_name} {
    set block [ord::get_db_block]
    set found {}
    set pending [list [[$block findBTerm $port_name] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match $::scan_flop_pattern $master] && $pin eq "CLK"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|clkbuf|clkinv)} $master] && $pin in {A CLK}} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# A flip-flop whose D comes straight from a port or from a flip-flop of the
# other clock is a synchronizer first stage, and must not end a chain.
proc synchronizer_first_stage {inst other_domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $other_domain [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Flip-flops ordered along a band from west to east, in columns of the given
# width, going up and down alternately.
proc serpentine {flops column_width} {
    set keyed {}
    foreach inst $flops {
        lassign [location_of $inst] x y
        set column [expr {$x / $column_width}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc connect_chain {chain_index flops other_domain} {
    set block [ord::get_db_block]

    # End on a flip-flop that is no synchronizer first stage.
    set last [expr {[llength $flops] - 1}]
    while {$last > 0 && [synchronizer_first_stage [lindex $flops $last] $other_domain]} {
        incr last -1
    }
    if {$last != [llength $flops] - 1} {
        set flops [concat [lrange $flops 0 $last-1] [lrange $flops $last+1 end] [list [lindex $flops $last]]]
    }

    set input_port [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_input [$input_port getNet]
    if {$scan_input eq "NULL"} {
        set scan_input [odb::dbNet_create $block "scan_in\[$chain_index\]"]
        $input_port connect $scan_input
    }
    set previous $scan_input
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The port was tied low in the RTL. It now takes the last Q of the chain,
    # and the tie goes once nothing else reads it.
    set output_port [$block findBTerm "scan_out\[$chain_index\]"]
    set tied_net [$output_port getNet]
    $output_port disconnect
    if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
        set loads 0
        set drivers {}
        foreach iterm [$tied_net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                incr loads
            } else {
                lappend drivers [$iterm getInst]
            }
        }
        if {$loads == 0} {
            foreach driver $drivers {
                if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
                    error "scan: scan_out\[$chain_index\] is driven by [$driver getName], not by a tie"
                }
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $tied_net
        } else {
            # Synthesis shares the port's tie with other constant inputs. The
            # net keeps them, under a name of its own, because a netlist
            # written from the layout joins nets by name and would short the
            # tie to the chain's last flip-flop.
            $tied_net rename "scan_out_tie_$chain_index"
        }
    }
    $output_port connect $previous
}

proc stitch_scan_chains {report_file} {
    set core_flops [clock_domain_flops clk]
    set apb_flops  [clock_domain_flops pclk]
    set core_names [dict create]
    set apb_names  [dict create]
    foreach inst $core_flops { dict set core_names [$inst getName] 1 }
    foreach inst $apb_flops  { dict set apb_names  [$inst getName] 1 }

    set block [ord::get_db_block]
    set orphans 0
    foreach inst [$block getInsts] {
        if {[string match $::scan_flop_pattern [[$inst getMaster] getName]] && ![dict exists $core_names [$inst getName]] && ![dict exists $apb_names [$inst getName]]} {
            incr orphans
        }
    }
    if {$orphans} {
        error "scan: $orphans scan flip-flops are reached from neither clk nor pclk"
    }

    # Core chains run west to east in horizontal bands of equal count, so each
    # starts near its scan_in pin on the west edge and ends at the east edge.
    # Chain 0 takes the northern band, as its pins are the northern ones.
    set by_height [lmap inst $core_flops { list [lindex [location_of $inst] 1] $inst }]
    set by_height [lmap entry [lsort -integer -index 0 $by_height] { lindex $entry 1 }]
    set total [llength $by_height]
    set dbu [$block getDefUnits]
    set column_width [expr {int(40.0 * $dbu)}]

    set report [open $report_file w]
    puts $report [format "%-6s %-6s %8s  %s" chain clock flops "last flip-flop"]
    for {set chain 0} {$chain < $::scan_core_chains} {incr chain} {
        set band  [expr {$::scan_core_chains - 1 - $chain}]
        set first [expr {$band * $total / $::scan_core_chains}]
        set next  [expr {($band + 1) * $total / $::scan_core_chains}]
        set band  [serpentine [lrange $by_height $first $next-1] $column_width]
        connect_chain $chain $band $apb_names
        puts $report [format "%-6d %-6s %8d  %s" $chain clk [llength $band] [[lindex [scan_chain_tail $chain] 0] getName]]
    }

    # The APB flip-flops form the last chain.
    set apb_chain [expr {$::scan_chain_count - 1}]
    connect_chain $apb_chain [serpentine $apb_flops $column_width] $core_names
    puts $report [format "%-6d %-6s %8d  %s" $apb_chain pclk [llength $apb_flops] [[lindex [scan_chain_tail $apb_chain] 0] getName]]
    close $report
    puts [exec cat $report_file]
}

proc scan_chain_tail {chain_index} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain_index\]"] getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    return $drivers
}
