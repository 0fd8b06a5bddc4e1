# ==============================================================================
# spares.tcl : spare-cell clusters for metal-only changes
# ==============================================================================

# Each cluster holds the same mix of gates for the usual fixes and one scan
# flip-flop with reset. Every input is tied low through the kit's tie cells,
# at most tie_fanout inputs to a tie, and every output is left open. The
# flip-flop is thereby held in reset with its clock, data, scan input and
# scan enable low, on no clock tree and no chain. Instances are named
# spare_cNNN_KIND_I, and their ties spare_cNNN_tie_I.
set ::spare_mix {
    inv   sg13g2_inv_2      2
    buf   sg13g2_buf_2      1
    nand2 sg13g2_nand2_1    1
    nor2  sg13g2_nor2_1     1
    aoi21 sg13g2_a21oi_1    1
    oai21 sg13g2_o21ai_1    1
    xor2  sg13g2_xor2_1     1
    mux2  sg13g2_mux2_1     1
    sdfr  sg13g2_sdfrbpq_1  1
}
set ::spare_tie_cell   sg13g2_tielo
set ::spare_tie_fanout 8

# Spare cells in the mix of one cluster.
proc spare_cluster_size {} {
    set size 0
    foreach {kind cell count} $::spare_mix {
        incr size $count
    }
    return $size
}

# The row piece nearest a point, in database units.
proc nearest_row {block x y} {
    set best {}
    set best_distance {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set d [expr {$dx + $dy}]
        if {$best eq {} || $d < $best_distance} {
            set best $row
            set best_distance $d
        }
    }
    return $best
}

# Creates one cluster at a point (um): its cells and ties, side by side on the
# nearest row and the rows above and below, ready for legalization.
proc create_spare_cluster {block index x_um y_um} {
    set db  [ord::get_db]
    set dbu [$block getDefUnits]
    set prefix [format "spare_c%03d" $index]

    set cells {}
    set inputs {}
    foreach {kind cell count} $::spare_mix {
        set master [$db findMaster $cell]
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs $iterm
                }
            }
        }
    }
    set tie_master [$db findMaster $::spare_tie_cell]
    set tie_output {}
    foreach mterm [$tie_master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            set tie_output [$mterm getName]
        }
    }
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
        set net [odb::dbNet_create $block ${prefix}_tie_${tie_index}_lo]
        [$tie findITerm $tie_output] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend cells $tie
        incr tie_index
    }

    # Three rows, filled in turn, centred on the point.
    set x [expr {int($x_um * $dbu)}]
    set y [expr {int($y_um * $dbu)}]
    set middle [nearest_row $block $x $y]
    set height [[$middle getBBox] getDY]
    set row_y [list [[$middle getBBox] yMin]]
    foreach step {1 -1} {
        set other [nearest_row $block $x [expr {[[$middle getBBox] yMin] + $step * $height + $height / 2}]]
        lappend row_y [[$other getBBox] yMin]
    }
    set widths {0 0 0}
    set slot 0
    foreach inst $cells {
        lset widths $slot [expr {[lindex $widths $slot] + [[$inst getMaster] getWidth]}]
        set slot [expr {($slot + 1) % 3}]
    }
    set cursor {}
    foreach width $widths {
        lappend cursor [expr {$x - $width / 2}]
    }
    set slot 0
    foreach inst $cells {
        $inst setLocation [lindex $cursor $slot] [lindex $row_y $slot]
        $inst setPlacementStatus PLACED
        lset cursor $slot [expr {[lindex $cursor $slot] + [[$inst getMaster] getWidth]}]
        set slot [expr {($slot + 1) % 3}]
    }
    return $cells
}

set ::spare_plan_script [file normalize [file join [file dirname [info script]] .. scripts spare_plan.py]]

# Centres of the logic cells, one "x y" pair in um a line. Returns their count.
proc write_logic_centres {block path} {
    set dbu [$block getDefUnits]
    set logic 0
    set handle [open $path w]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        puts $handle [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        incr logic
    }
    close $handle
    return $logic
}

proc write_row_pieces {block path} {
    set dbu [$block getDefUnits]
    set handle [open $path w]
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $handle [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    close $handle
}

# Centres and kinds of the spare cells, one "x y kind" line each.
proc write_spare_centres {block path} {
    set dbu [$block getDefUnits]
    set handle [open $path w]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_c\d+_([a-z0-9]+)_\d+$} [$inst getName] - kind] || $kind eq "tie"} {
            continue
        }
        set box [$inst getBBox]
        puts $handle [format "%.3f %.3f %s" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $kind]
    }
    close $handle
}

# A cell on a clock net, as driver or sink.
proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# A logic cell that may be moved aside for a spare flip-flop. Cells of the
# clock trees stay, so the tree and the SRAM clock leads are kept.
proc movable_logic {inst} {
    return [expr {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_c* [$inst getName]]
                  && ![on_clock_net $inst]}]
}

# Boxes of every placed standard cell, one "x0 y0 x1 movable" line in um each.
proc write_cell_boxes {block path} {
    set dbu [$block getDefUnits]
    set handle [open $path w]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        puts $handle [format "%.3f %.3f %.3f %d" [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [movable_logic $inst]]
    }
    close $handle
}

# Creates a cluster at each site of a plan file, numbered on from the clusters
# already made. A site line may also give the flip-flop's place. Returns the
# cells.
proc create_spare_clusters {block sites_file} {
    set dbu [$block getDefUnits]
    set cells {}
    set handle [open $sites_file]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] < 2} {
            continue
        }
        lassign $line x y - flop_x flop_y
        set cells [concat $cells [create_spare_cluster $block $::spare_clusters $x $y]]
        if {$flop_y ne ""} {
            set flop [$block findInst [format "spare_c%03d_sdfr_0" $::spare_clusters]]
            set x [expr {round($flop_x * $dbu)}]
            set y [expr {round($flop_y * $dbu)}]
            $flop setOrient [[nearest_row $block $x [expr {$y + 1}]] getOrient]
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
        }
        incr ::spare_clusters
    }
    close $handle
    return $cells
}

# Every other movable cell is held as FIRM while the new spares are
# legalized, so that no logic cell, clock buffer or SRAM lead buffer moves.
# A spare flip-flop already put in place has the small logic cells under it
# released, and the legalizer moves those aside.
proc legalize_spares {block cells} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_c* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    set released [dict create]
    foreach flop $cells {
        if {[$flop getPlacementStatus] ne "FIRM"} {
            continue
        }
        set box [$flop getBBox]
        foreach inst $held {
            set other [$inst getBBox]
            if {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax] && [$other yMin] == [$box yMin]
                    && ![on_clock_net $inst]} {
                dict set released $inst [$inst getLocation]
                $inst setPlacementStatus PLACED
            }
        }
    }
    detailed_placement

    set most 0
    dict for {inst location} $released {
        lassign $location x y
        lassign [$inst getLocation] new_x new_y
        set most [expr {max($most, abs($new_x - $x) + abs($new_y - $y))}]
    }
    if {[dict size $released]} {
        puts [format "spares: %d logic cells moved aside for spare flip-flops, at most %.2f um" \
            [dict size $released] [expr {$most / double([$block getDefUnits])}]]
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst $cells {
        $inst setPlacementStatus FIRM
    }
    check_placement -verbose
}

# Plans the clusters at the planning radius on the logic as it stands, places
# and legalizes them, then adds clusters wherever a logic cell or a row is
# farther than aim from some kind, in up to three rounds. Returns the cells.
proc place_spare_cells {block reports_dir share reach aim} {
    set cells_file  [file join $reports_dir spare_logic_cells.txt]
    set rows_file   [file join $reports_dir spare_rows.txt]
    set sites_file  [file join $reports_dir spare_sites.txt]
    set spares_file [file join $reports_dir spare_cells.txt]
    set boxes_file  [file join $reports_dir spare_boxes.txt]
    set logic [write_logic_centres $block $cells_file]
    write_row_pieces $block $rows_file

    set size [spare_cluster_size]
    set wanted [expr {int(ceil($share * $logic / double($size)))}]
    write_cell_boxes $block $boxes_file
    puts [exec python3 $::spare_plan_script --cells $cells_file --rows $rows_file --boxes $boxes_file \
        --clusters $wanted --reach $reach --bin 9.0 7.56 --out $sites_file]
    set ::spare_clusters 0
    set spares [create_spare_clusters $block $sites_file]
    legalize_spares $block $spares

    for {set round 1} {1} {incr round} {
        write_spare_centres $block $spares_file
        write_cell_boxes $block $boxes_file
        set added_file [file join $reports_dir spare_sites_$round.txt]
        puts [exec python3 $::spare_plan_script --cells $cells_file --rows $rows_file \
            --spares $spares_file --boxes $boxes_file --aim $aim --reach $reach --bin 9.0 7.56 --out $added_file]
        if {$round > 3 || [file size $added_file] == 0} {
            break
        }
        set added [create_spare_clusters $block $added_file]
        legalize_spares $block $added
        set spares [concat $spares $added]
    }
    puts [format "spares: %d clusters of %d spare cells and their ties for %d logic cells" $::spare_clusters $size $logic]
    return $spares
}
