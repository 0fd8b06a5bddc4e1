# ==============================================================================
# pdn.tcl : power grid of rails, straps and SRAM stripes
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [stage_path 2_floorplan odb]
load_settings

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins, where the chip grid on
# TopMetal2 lands. No ring is built, since TopMetal2 belongs to that grid.
# Most of the static drop lies along the Metal1 rails between two straps of a
# net, and grows with the square of the pitch, the rest in the via stacks. At
# the slow corner with the default activity the band filters dropped 4.1% at
# a pitch of 60 um and 2.3% at 40 um, so the pitch is 36 um, for about 1.9%.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0  -pitch 36.0 -offset 20.0 -spacing 14.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# Each SRAM has its supply pins upright on Metal4 (VDD! at the periphery,
# VDDARRAY! over the array, VSS! throughout). Metal5 stripes cross all of them
# and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -offset 3.0 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Row segments
# ------------------------------------------------------------------------------

# The filler cells' N+ Activ abuts the substrate tie under the VSS rail, so a
# whole row pair's tie, and its NWell, pSD and NWell tie, would each be one
# polygon as long as the row. The kit's latch-up and device rules test every
# piece against such a polygon, and their time grows with the square of its
# length or more (runs/drc_deck.rst). Every row is therefore cut into
# segments of at most segment_length, with a gap of gap_sites sites that
# holds no cell and no filler. The gap is set by NW.b (NWell space 0.62 um):
# the cells' NWell reaches 0.24 um past their edges, so two sites (0.96 um)
# would leave 0.48 um of space and three sites (1.44 um) leave 0.96 um.
# pSD (0.07 um past the edges, pSD.b 0.31 um) and Activ (to the edges,
# Act.b 0.21 um) need less. The cuts are made after the grid is built, so the
# Metal1 rails stay whole across them. Each cut lies midway between two
# TopMetal1 straps, away from the via stacks under them, and a row keeps no
# cut within row_end_clearance of its ends, so that no short piece is left
# against a macro's keep-out.
set segment_length    288.0
set gap_sites         3
set row_end_clearance 20.0

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set strap_x {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] <= [$box getDX]} {
                continue
            }
            lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set strap_x [lsort -integer -unique $strap_x]
set between {}
foreach left [lrange $strap_x 0 end-1] right [lrange $strap_x 1 end] {
    lappend between [expr {($left + $right) / 2}]
}

# Cut targets every segment_length from the core's west edge, each moved to
# the nearest point between straps and onto the site grid.
set gap_width [expr {$gap_sites * $site_width}]
set cuts {}
for {set k 1} {[$core xMin] + $k * $segment_length * $dbu < [$core xMax] - $segment_length * $dbu / 4} {incr k} {
    set target [expr {[$core xMin] + $k * $segment_length * $dbu}]
    set best [lindex $between 0]
    foreach x $between {
        if {abs($x - $target) < abs($best - $target)} {
            set best $x
        }
    }
    set site [expr {int(round(($best - $gap_width / 2.0 - [$core xMin]) / double($site_width)))}]
    lappend cuts [expr {[$core xMin] + $site * $site_width}]
}

set clearance [expr {int($row_end_clearance * $dbu)}]
set pieces_made 0
set cuts_made   0
set longest     0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set starts [list $x0]
    set ends {}
    foreach cut $cuts {
        if {$cut - $clearance > $x0 && $cut + $gap_width + $clearance < $x1} {
            lappend ends $cut
            lappend starts [expr {$cut + $gap_width}]
            incr cuts_made
        }
    }
    lappend ends $x1
    if {[llength $starts] == 1} {
        set longest [expr {max($longest, $x1 - $x0)}]
        incr pieces_made
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set dir    [$row getDirection]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach start $starts end $ends {
        odb::dbRow_create $block ${name}_$index $site $start $y $orient $dir \
            [expr {($end - $start) / $site_width}] $site_width
        set longest [expr {max($longest, $end - $start)}]
        incr index
        incr pieces_made
    }
}

set segment_report [open [file join $reports_dir row_segments.rpt] w]
puts $segment_report [format "%-28s %12.2f um" "segment length, target" $segment_length]
puts $segment_report [format "%-28s %12.2f um" "longest segment" [expr {$longest / double($dbu)}]]
puts $segment_report [format "%-28s %12.2f um (%d sites)" "gap" [expr {$gap_width / double($dbu)}] $gap_sites]
puts $segment_report [format "%-28s %12d" "cut positions" [llength $cuts]]
puts $segment_report [format "%-28s %12d" "cuts made in rows" $cuts_made]
puts $segment_report [format "%-28s %12d" "row segments" $pieces_made]
puts $segment_report [format "%-28s %12.0f um2" "area of the gaps" \
    [expr {$cuts_made * $gap_width * [[[lindex [$block getRows] 0] getBBox] getDY] / double($dbu * $dbu)}]]
puts $segment_report [format "%-28s %s" "cut positions (um)" \
    [join [lmap cut $cuts {format %.2f [expr {$cut / double($dbu)}]}] " "]]
close $segment_report
puts [exec cat [file join $reports_dir row_segments.rpt]]

save_stage 3_pdn
