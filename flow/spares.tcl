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

# Plans and creates the clusters from the placed logic. Returns the cells.
proc place_spare_cells {block reports_dir share reach} {
    set dbu [$block getDefUnits]
    set logic 0
    set cells_file [file join $reports_dir spare_logic_cells.txt]
    set handle [open $cells_file w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        puts $handle [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        incr logic
    }
    close $handle
    set rows_file [file join $reports_dir spare_rows.txt]
    set handle [open $rows_file w]
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $handle [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    close $handle

    set size [spare_cluster_size]
    set wanted [expr {int(ceil($share * $logic / double($size)))}]
    set sites_file [file join $reports_dir spare_sites.txt]
    puts [exec python3 [file join [file dirname [info script]] .. scripts spare_plan.py] \
        --cells $cells_file --rows $rows_file --clusters $wanted --reach $reach --bin 9.0 7.56 --out $sites_file]

    set spares {}
    set index 0
    set handle [open $sites_file]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] < 2} {
            continue
        }
        lassign $line x y
        set spares [concat $spares [create_spare_cluster $block $index $x $y]]
        incr index
    }
    close $handle
    puts [format "spares: %d clusters of %d spare cells and their ties for %d logic cells" $index $size $logic]
    return $spares
}
