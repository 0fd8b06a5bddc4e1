# ==============================================================================
# floorplan.tcl : outline, macros, pins and rows
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_verilog $env(NETLIST)
link_design $design
read_sdc $env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Outline from the synthesized area
# ------------------------------------------------------------------------------

# Every flip-flop is counted as the scan flip-flop that replaces it below, so
# the utilization holds after the swap.
set target_utilization 0.62
set aspect             4.0
set core_margin        10.08
set site_width         0.48
set row_height         3.78
set scan_master        [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area          [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_dfrbp* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area_needed [expr {($cell_area + $macro_area) / $target_utilization}]

# A die of width 4h has a core of (4h - 2m)(h - 2m), solved here for h.
set m $core_margin
set a $aspect
set die_height [expr {((2*$m*($a + 1)) + sqrt(pow(2*$m*($a + 1), 2) - 4*$a*(4*$m*$m - $core_area_needed))) / (2*$a)}]

# The line-buffer columns and the pixel input band above them set a floor.
set column_height  [expr {4 * 191.34 + 2 * 60.0 + 20.0}]
set pixel_band     160.0
set least_core     [expr {$column_height + $pixel_band}]
if {$die_height - 2*$m < $least_core} {
    puts "floorplan: core height raised from [format %.1f [expr {$die_height - 2*$m}]] to $least_core um for the line-buffer columns"
    set die_height [expr {$least_core + 2*$m}]
}
set rows  [expr {int(round(($die_height - 2*$m) / $row_height))}]
set sites [expr {int(round(($a * $die_height - 2*$m) / $site_width))}]

# The outline was fixed at RTL freeze. The derivation above still runs, so
# the report shows how far the netlist has moved from it.
if {[info exists ::env(FROZEN_ROWS)] && $::env(FROZEN_ROWS) ne ""} {
    puts "floorplan: derived $rows rows of $sites sites, frozen outline $::env(FROZEN_ROWS) rows of $::env(FROZEN_SITES) sites"
    set rows  $::env(FROZEN_ROWS)
    set sites $::env(FROZEN_SITES)
}

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site CoreSite

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width_um  [expr {[$die dx] / double($dbu)}]
set die_height_um [expr {[$die dy] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_area_um2 [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

set outline_report [open [file join $reports_dir floorplan.rpt] w]
puts $outline_report [format "%-28s %12d" "flip-flops" $flop_count]
puts $outline_report [format "%-28s %12.0f um2" "cells, scan flops counted" $cell_area]
puts $outline_report [format "%-28s %12.0f um2" "macros" $macro_area]
puts $outline_report [format "%-28s %12.0f um2" "core needed at 62%" $core_area_needed]
puts $outline_report [format "%-28s %7.2f x %7.2f um" "die" $die_width_um $die_height_um]
puts $outline_report [format "%-28s %7.2f x %7.2f um" "core" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts $outline_report [format "%-28s %12.1f %%" "utilization at floorplan" [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}]]
close $outline_report
puts [exec cat [file join $reports_dir floorplan.rpt]]

# ------------------------------------------------------------------------------
# Routing tracks
# ------------------------------------------------------------------------------

# Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um in a 3.78 um row).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
run_hook tracks
load_settings

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macros are found by master and by the path of the unit that owns them.
proc find_macros {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set line_macro  RM_IHPSG13_1P_512x64_c2_bm_bist
set sums_macro  RM_IHPSG13_1P_64x64_c2_bm_bist
set line_buffers  [find_macros $line_macro $env(LINE_BUFFER_MACROS)]
set baseline      [find_macros $line_macro $env(BASELINE_MACRO)]
set tile_sums     [find_macros $sums_macro $env(TILE_SUM_MACROS)]
if {[llength $line_buffers] != 8 || [llength $baseline] != 1 || [llength $tile_sums] != 2} {
    error "floorplan: found [llength $line_buffers] line buffers, [llength $baseline] baseline and [llength $tile_sums] tile-sum macros"
}

set line_width   784.48
set line_height  191.34
set sums_height  64.36
set channel      60.0
set pair_gap     20.0
set column_gap   40.0
set east_margin  30.0
set halo         10.0

# Line buffers, two columns against the south edge at the east end. Each pair
# faces its pins into a channel that holds its read and write registers.
set column_x [list \
    [expr {$core_ux - $east_margin - 2*$line_width - $column_gap}] \
    [expr {$core_ux - $east_margin - $line_width}]]
set slot_y [list \
    $core_ly \
    [expr {$core_ly + $line_height + $channel}] \
    [expr {$core_ly + 2*$line_height + $channel + $pair_gap}] \
    [expr {$core_ly + 3*$line_height + 2*$channel + $pair_gap}]]
set slot_orientation {MX R0 MX R0}

set index 0
foreach name $line_buffers {
    set column [expr {$index / 4}]
    set slot   [expr {$index % 4}]
    place_macro -macro_name $name -location [list [lindex $column_x $column] [lindex $slot_y $slot]] \
        -orientation [lindex $slot_orientation $slot]
    incr index
}
set line_zone_x [expr {[lindex $column_x 0] - $halo}]

# Tile zone at the west end. The baseline sits on the north edge with its pins
# facing south, and the tile-sum pair faces a channel above the result port band.
set tile_x      [expr {$core_lx + 30.0}]
set result_band 250.0
place_macro -macro_name [lindex $baseline 0] -location [list $tile_x [expr {$core_uy - $line_height}]] -orientation R0
place_macro -macro_name [lindex $tile_sums 0] -location [list $tile_x [expr {$core_ly + $result_band}]] -orientation MX
place_macro -macro_name [lindex $tile_sums 1] -location [list $tile_x [expr {$core_ly + $result_band + $sums_height + $channel}]] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Rows stop a halo short of every macro.
cut_rows -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Soft blockages
# ------------------------------------------------------------------------------

# Global placement keeps logic out of the SRAM channels, the gap between the
# line-buffer columns and most of the band above them. Left open, the placer
# filled them with edge-lane logic whose wires then had to cross the macros on
# Metal5 and TopMetal1 alone, and detailed routing did not close. The capture
# flip-flops are moved into the channels after global placement, and the
# legalizer ignores soft blockages.
proc soft_blockage {x0 y0 x1 y1} {
    set dbu [$::block getDefUnits]
    set blockage [odb::dbBlockage_create $::block [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] \
        [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]]
    $blockage setSoft
}

set column_top   [expr {[lindex $slot_y 3] + $line_height}]
set columns_west [lindex $column_x 0]
set columns_east [expr {[lindex $column_x 1] + $line_width}]
soft_blockage $columns_west [expr {[lindex $slot_y 0] + $line_height}] $columns_east [lindex $slot_y 1]
soft_blockage $columns_west [expr {[lindex $slot_y 2] + $line_height}] $columns_east [lindex $slot_y 3]
soft_blockage [expr {$columns_west + $line_width}] $core_ly [lindex $column_x 1] $column_top

# The pixel input stage keeps a strip along the north edge under its pins.
set pixel_strip 60.0
soft_blockage $line_zone_x [expr {$column_top + $halo}] $core_ux [expr {$core_uy - $pixel_strip}]

soft_blockage $tile_x [expr {$core_ly + $result_band + $sums_height}] [expr {$tile_x + $line_width}] \
    [expr {$core_ly + $result_band + $sums_height + $channel}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set tile_zone_end 850.0
set mid_x [expr {$die_width_um / 2}]

# Buses run from bit 0 upward, west to east on the north and south edges and
# north to south on the west and east edges. Groups are ordered from the low
# end of an edge, so the lists for the upright edges are reversed.
set pixel_pins  [concat pix_valid pix_sof pix_sol [bus pix_data 32]]
set result_pins [concat rec_valid rec_ready [bus rec_data 64]]
set west_pins   [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
                     [bus apb_prdata 32] apb_pready apb_pslverr irq scan_en test_mode [bus scan_in 16]]
set east_pins   [bus scan_out 16]

set_io_pin_constraint -group -order -pin_names $pixel_pins -region top:[expr {$line_zone_x + 40}]-[expr {$die_width_um - 40}]
set_io_pin_constraint -group -order -pin_names {clk rst_n} -region top:[expr {$mid_x - 20}]-[expr {$mid_x + 20}]
set_io_pin_constraint -group -order -pin_names $result_pins -region bottom:40-[expr {$tile_zone_end - 20}]
set_io_pin_constraint -group -order -pin_names [lreverse $west_pins] -region left:40-[expr {$die_height_um - 40}]
set_io_pin_constraint -group -order -pin_names [lreverse $east_pins] -region right:40-[expr {$die_height_um - 40}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2.0 -corner_avoidance 20

# Every pin then goes where release 1.1 put it, so that the chip's routing to
# the block stays as it was whatever the netlist pulls the pins to.
set pin_table [open constraints/pins.csv]
set pinned 0
foreach line [split [read $pin_table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} {
        continue
    }
    lassign [split $line ,] name direction edge layer x y width
    if {$edge in {north south}} {
        set size [list $width 0.72]
    } else {
        set size [list 0.72 $width]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr pinned
}
close $pin_table
puts "floorplan: $pinned pins placed from constraints/pins.csv"

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------

swap_scan_flops

save_stage 2_floorplan
