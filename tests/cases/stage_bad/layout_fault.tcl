# ==============================================================================
# layout_fault.tcl : copy of the final layout with one fault
# ==============================================================================

# LAYOUT_START names the final layout and LAYOUT_FAULT the fault. The copy is
# saved as the final stage of RESULTS_DIR.
set fault $env(LAYOUT_FAULT)
read_db $env(LAYOUT_START)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The first routed net of two cell pins, in database order.
proc two_pin_net {block skip} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0
            && [$net getWire] ne "NULL" && [$net getName] ni $skip} {
            return $net
        }
    }
    error "no routed net of two pins"
}

# The paths of a wire, each a list of its steps, or none where the wire holds
# anything but paths, points and vias.
proc wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code == $::odb::dbWireDecoder_PATH} {
            lappend paths [list [list path [$decoder getLayer] [$decoder getWireType]]]
            continue
        }
        if {$code == $::odb::dbWireDecoder_POINT} {
            set step [list point {*}[$decoder getPoint]]
        } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
            set step [list tech_via [$decoder getTechVia]]
        } elseif {$code == $::odb::dbWireDecoder_VIA} {
            set step [list via [$decoder getVia]]
        } else {
            return {}
        }
        lset paths end [linsert [lindex $paths end] end $step]
    }
    return $paths
}

# The first instance of a master, spare cells aside.
proc first_instance {block pattern} {
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            return $inst
        }
    }
    error "no instance of $pattern"
}

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

switch $fault {
    unrouted {
        set net [two_pin_net $block {}]
        odb::dbWire_destroy [$net getWire]
        puts "layout fault: the wire of [$net getName] is removed"
    }
    cut {
        # The wire is decoded into its paths and written again without its
        # longest straight piece, on the first net after the unrouted case's
        # whose wire holds paths, points and vias alone.
        set skip [list [[two_pin_net $block {}] getName]]
        while {1} {
            set net [two_pin_net $block $skip]
            lappend skip [$net getName]
            set paths [wire_paths [$net getWire]]
            if {[llength $paths]} {
                break
            }
        }
        set longest -1
        set length 0
        set index 0
        foreach path $paths {
            lassign $path head first second
            if {[llength $path] == 3 && [lindex $first 0] eq "point" && [lindex $second 0] eq "point"} {
                set piece [expr {abs([lindex $second 1] - [lindex $first 1]) + abs([lindex $second 2] - [lindex $first 2])}]
                if {$piece > $length} {
                    set longest $index
                    set length $piece
                }
            }
            incr index
        }
        if {$longest < 0} {
            error "wire of [$net getName] has no straight piece"
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [$net getWire]
        foreach path [lreplace $paths $longest $longest] {
            foreach step $path {
                switch [lindex $step 0] {
                    path     { $encoder newPath [lindex $step 1] [lindex $step 2] }
                    point    { $encoder addPoint [lindex $step 1] [lindex $step 2] }
                    tech_via { $encoder addTechVia [lindex $step 1] }
                    via      { $encoder addVia [lindex $step 1] }
                }
            }
        }
        $encoder end
        puts [format "layout fault: %s is cut, its %.2f um piece on %s removed" [$net getName] \
            [expr {double($length) / $dbu}] [[lindex $paths $longest 0 1] getName]]
    }
    pin {
        set inst [first_instance $block sg13g2_sdfrbpq_1]
        [$inst findITerm VDD] disconnect
        puts "layout fault: [$inst getName]/VDD is taken off VDD"
    }
    grid {
        # The vias that join the first SRAM's VDD! and VDDARRAY! pins on
        # Metal4 to the Metal5 stripes above them.
        set inst [first_instance $block RM_IHPSG13_1P_*]
        set outline [$inst getBBox]
        set removed 0
        foreach swire [[$block findNet VDD] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "Metal4" && [$box xMin] >= [$outline xMin]
                    && [$box xMax] <= [$outline xMax] && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
        puts "layout fault: $removed vias from the VDD pins of [$inst getName] to its stripes are removed"
    }
    rail {
        # A filler moved up by half a row, so that neither of its supply pins
        # lies on a rail.
        set inst [first_instance $block sg13g2_fill_*]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + [[$inst getMaster] getHeight] / 2}]
        puts "layout fault: [$inst getName] is moved half a row up"
    }
    default {
        error "no layout fault $fault"
    }
}

write_db [file join $env(RESULTS_DIR) 7_final.odb]
