# ==============================================================================
# eco.tcl : repair of the routed layout, fill and final reports
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage 6_route
use_corner_wires

# The kit allows 2.5 ns of slew, but a net that slow reads far later in
# sign-off than here: one SRAM address path whose stages ran at 0.7 to 1.3 ns
# had 0.77 ns of slack in the flow and 0.01 ns in sign-off. From global
# routing on, repair keeps slews under 0.75 ns.
set_max_transition 0.75 [current_design]

# ------------------------------------------------------------------------------
# Timing on the routed layout
# ------------------------------------------------------------------------------

read_signoff_parasitics [stage_path 6_route def] 7_routed
report_stage_timing 7_routed

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------

# The repair extracts with the router's own extractor after every round, for
# all corners alike, so it runs twice: setup and limits on rules scaled to
# the slow corner, then hold on rules scaled to the fast one.
set slow_rules [file join $results_dir repair_slow.rules]
set fast_rules [file join $results_dir repair_fast.rules]
write_repair_rules $slow_rules slow
write_repair_rules $fast_rules fast

# The routed tree is kept as built. Evening it out again on the routed wires
# (runs 18 to 20) moved the SRAM clock pins' upstream nets too, and on run
# 21's tree took three leads to 0.31 and 0.37 ns, outside their window. Left
# alone, the tree spreads 0.37 ns at the slow corner, within the core skew
# of 0.6 ns with the derates (runs/closure.rst).
set_extraction_rules_file $slow_rules

set setup_margin 0.12
set hold_margin  0.06
set limit_margin 10

if {![run_hook routed_repair $slow_rules $setup_margin $limit_margin]} {
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER)
}

set_extraction_rules_file $fast_rules
if {![run_hook routed_hold_repair $fast_rules $hold_margin]} {
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER)
}

# ------------------------------------------------------------------------------
# SRAM clock lead on the routed layout
# ------------------------------------------------------------------------------

# Routing and repair move the leads set at the clock tree by up to 0.2 ns
# (the tile sums of the first 2.0 layout), so each lead is measured again on
# sign-off's extraction of the routed layout. A pin outside 0.21 to 0.29 ns
# gets its last lead buffer resized, a buffer more or less, or its tap one
# tree level up, and the chain's nets are routed again. A change that leaves the lead further from
# the aim than before is taken back in the next round. Three rounds of
# changes at most, and a fourth that only takes changes back.
set block [ord::get_db_block]
set lead_low   0.21
set lead_high  0.29
set lead_aim   0.25
set lead_sizes {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}

proc sram_macros {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc sram_lead {inst} {
    set total 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach cell [capture_cells [$iterm getNet]] {
            if {[string match sg13g2_*df* [[$cell getMaster] getName]]} {
                set total [expr {$total + [get_property [get_pins [$cell getName]/CLK] arrival_max_rise]}]
                incr count
            }
        }
    }
    set pin [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    return [expr {$total / $count - $pin}]
}

# The buffers of a pin's lead chain, from the tap down.
proc lead_chain {clock_pin} {
    set chain {}
    set net [$clock_pin getNet]
    while {[string match sram_lead_* [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        set chain [linsert $chain 0 $buffer]
        set net [[$buffer findITerm A] getNet]
    }
    return $chain
}

# The smallest change whose estimated delay lands the lead inside the band:
# the last buffer of the chain resized (about 20 ps a step, a smaller size
# later), one buffer
# more at the pin, the last one removed, or the chain moved one tree level
# up (about 0.12 ns each). Without one that lands, the change nearest the
# aim.
proc lead_change {chain lead} {
    set need [expr {$lead - $::lead_aim}]
    set candidates {}
    if {[llength $chain]} {
        set last [lindex $chain end]
        set master [[$last getMaster] getName]
        set now [lsearch -exact $::lead_sizes $master]
        foreach step {-1 1} {
            set size [lindex $::lead_sizes [expr {$now + $step}]]
            if {$size ne ""} {
                lappend candidates [list [expr {0.02 * $step}] resize [list $last $size]]
            }
        }
        lappend candidates [list -0.12 remove [list $last]]
    }
    lappend candidates [list 0.12 add [list sg13g2_buf_2]]

    # The top of the chain, or the pin itself, onto the net above its tap's
    # buffer, one tree level earlier.
    if {[llength $chain]} {
        set top [[lindex $chain 0] findITerm A]
    } else {
        set top $::lead_pin
    }
    set tap [$top getNet]
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set upper [[[$iterm getInst] findITerm A] getNet]
            if {$upper ne "NULL"} {
                lappend candidates [list -0.12 retap [list $top $upper]]
            }
        }
    }
    set best {}
    set best_size 1e9
    foreach candidate $candidates {
        set after [expr {$lead - [lindex $candidate 0]}]
        if {$after >= $::lead_low && $after <= $::lead_high && abs([lindex $candidate 0]) < $best_size} {
            set best [lrange $candidate 1 2]
            set best_size [expr {abs([lindex $candidate 0])}]
        }
    }
    if {$best eq {}} {
        set best_miss [expr {abs($need)}]
        set best [list none {}]
        foreach candidate $candidates {
            set miss [expr {abs($need - [lindex $candidate 0])}]
            if {$miss < $best_miss} {
                set best [lrange $candidate 1 2]
                set best_miss $miss
            }
        }
    }
    return $best
}

proc apply_lead_change {block inst change} {
    lassign $change kind arguments
    set clock_pin [$inst findITerm A_CLK]
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
    switch $kind {
        retap {
            # The old net loses a sink only, so the incremental route keeps
            # its wire, which still covers the pin and shuts it in for the
            # new net. Both nets are routed again from scratch.
            lassign $arguments top net
            set old [$top getNet]
            $top disconnect
            $top connect $net
            foreach touched [list $old $net] {
                if {[$touched getWire] ne "NULL"} {
                    odb::dbWire_destroy [$touched getWire]
                }
            }
        }
        resize {
            lassign $arguments buffer size
            $buffer setDoNotTouch 0
            $buffer swapMaster [[ord::get_db] findMaster $size]
            $buffer setDoNotTouch 1
        }
        remove {
            set buffer [lindex $arguments 0]
            set upper [[$buffer findITerm A] getNet]
            set lower [$clock_pin getNet]
            $clock_pin disconnect
            $buffer setDoNotTouch 0
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $lower
            $clock_pin connect $upper
        }
        add {
            set upper [$clock_pin getNet]
            set index [llength [lead_chain $clock_pin]]
            set master [[ord::get_db] findMaster [lindex $arguments 0]]
            set buffer [odb::dbInst_create $block $master sram_lead_buffer_${name}_eco$index]
            set lower [odb::dbNet_create $block sram_lead_${name}_eco$index]
            # A first lead buffer goes into the channel beside the clock pin,
            # as at the tree stage. At the macro's origin, 400 um from the
            # pin, its wire took a lead from 0.36 to -0.15 ns.
            if {[llength [lead_chain $clock_pin]] == 0} {
                lassign [$clock_pin getAvgXY] found x y
                set box [$inst getBBox]
                set gap [expr {int(10.5 * [$block getDefUnits])}]
                set row_height [expr {int(3.78 * [$block getDefUnits])}]
                if {$y < ([$box yMin] + [$box yMax]) / 2} {
                    set y [expr {[$box yMin] - $gap - $row_height}]
                } else {
                    set y [expr {[$box yMax] + $gap}]
                }
                set driver [list $x $y]
            } else {
                set driver [[lindex [lead_chain $clock_pin] end] getLocation]
            }
            $buffer setLocation {*}$driver
            $buffer setPlacementStatus PLACED
            $clock_pin disconnect
            [$buffer findITerm A] connect $upper
            [$buffer findITerm X] connect $lower
            $clock_pin connect $lower
            $buffer setDoNotTouch 1
        }
    }
    return $kind
}

save_stage 7_repaired
set lead_def [file join $results_dir 7_lead.def]
set last_change [dict create]
set settled {}
for {set round 1} {$round <= 5} {incr round} {
    write_def $lead_def
    read_signoff_parasitics $lead_def 7_lead
    set changes {}
    foreach inst [sram_macros $block] {
        set name [$inst getName]
        set lead [sram_lead $inst]
        puts [format "lead: round %d %s %.3f ns" $round $name $lead]
        set miss [expr {abs($lead - $lead_aim)}]
        if {[dict exists $last_change $name]} {
            lassign [dict get $last_change $name] before undo
            dict unset last_change $name
            if {$miss > $before} {
                lappend changes [list $inst $undo]
                lappend settled $name
                continue
            }
        }
        if {($lead >= $lead_low && $lead <= $lead_high) || $name in $settled || $round >= 4} {
            continue
        }
        set ::lead_pin [$inst findITerm A_CLK]
        set what [lead_change [lead_chain $::lead_pin] $lead]
        lassign $what kind arguments
        switch $kind {
            retap   { set undo [list retap [list [lindex $arguments 0] [[lindex $arguments 0] getNet]]] }
            add     { set undo [list remove_last {}] }
            remove  { set undo [list add [list [[[lindex $arguments 0] getMaster] getName]]] }
            resize  { set undo [list resize [list [lindex $arguments 0] [[[lindex $arguments 0] getMaster] getName]]] }
            default { continue }
        }
        dict set last_change $name [list $miss $undo]
        lappend changes [list $inst $what]
    }
    if {[llength $changes] == 0 || $round == 5} {
        break
    }
    foreach change $changes {
        lassign $change inst what
        if {[lindex $what 0] eq "remove_last"} {
            set what [list remove [list [lindex [lead_chain [$inst findITerm A_CLK]] end]]]
        }
        puts "lead: [$inst getName] [apply_lead_change $block $inst $what]"
    }
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER)
}
file delete $lead_def

# ------------------------------------------------------------------------------
# SRAM input slew
# ------------------------------------------------------------------------------

# The SRAM inputs allow 0.595 ns of slew at the slow corner, and the routed
# repair gives up on the macros' nets, whose output pins have no usable
# limits. On run 27 one write-data pin hung 0.5 mm from its driver on a net
# of 1 mm and read 0.945 ns in sign-off. Such a pin gets a buffer of its own
# in the channel beside it, which leaves the long wire to a cell input.
set sram_slew_limit 0.50
write_def $lead_def
read_signoff_parasitics $lead_def 7_lead
set slow_pins {}
foreach inst [sram_macros $block] {
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || $pin_name eq "A_CLK"
            || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/$pin_name]
        if {$pin eq ""} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $sram_slew_limit} {
            lappend slow_pins [list $inst $iterm $slew]
        }
    }
}
foreach entry $slow_pins {
    lassign $entry inst iterm slew
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set gap [expr {int(10.5 * [$block getDefUnits])}]
    set row_height [expr {int(3.78 * [$block getDefUnits])}]
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMin] - $gap - $row_height}]
    } else {
        set y [expr {[$box yMax] + $gap}]
    }
    set dbu [$block getDefUnits]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin_name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name sram_slew_buffer \
        -net_name sram_slew_net]
    puts [format "sram slew: %s read %.3f ns, buffered" $pin_name $slew]
}
if {[llength $slow_pins]} {
    set_dont_touch [get_cells -quiet sram_slew_buffer*]
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER)
}
file delete $lead_def

run_hook finish_route

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill cells only, because the decap cells break Metal1 spacing.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final checks and reports
# ------------------------------------------------------------------------------

run_hook check_drc [file join $reports_dir 7_final.drc.rpt]
check_antennas

save_stage 7_final

# The session still holds the repair's own parasitics for some nets, which
# read hold 20 ps better than sign-off, so the final layout is timed in a
# session of its own (timing.tcl).
write_signoff_parasitics [stage_path 7_final def] 7_final
