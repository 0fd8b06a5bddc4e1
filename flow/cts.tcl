# ==============================================================================
# cts.tcl : clock trees, SRAM clock lead and repair against the trees
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 4_place
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The clk tree grows from its pin at the middle of the north edge. Sink clusters
# of eight keep the kit's fanout limit, and the skew bound keeps the tree from
# trading the 0.6 ns core skew for data slack.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -max_skew 0.30 -apply_ndr none

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------

# The tree balances every SRAM clock pin with the flip-flops, which leaves the
# read data about 0.2 ns of setup at its capture register. Each SRAM clock pin
# is moved up the tree one buffer at a time, measured after every move, until
# it leads its balanced arrival by sram_lead, unless the next level would lead
# by more than sram_most. A leaf buffer left without loads is removed. Hold
# into the SRAM pins eases by the lead, and address and write data have
# several ns to spare.
set sram_lead 0.20
set sram_most 0.35

proc pin_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Moves the pin to the input net of the buffer that drives it, and removes
# that buffer once it drives nothing. Returns 0 at the root of the tree, and
# where the upper net already drives the kit's fanout limit of 8, because the
# move would add a load to it.
proc move_up {clock_pin} {
    set net [$clock_pin getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    set keeps_buffer [expr {[llength [$net getITerms]] > 2}]
    if {$keeps_buffer && [llength [$upper getITerms]] - 1 >= 8} {
        return 0
    }
    $clock_pin disconnect
    $clock_pin connect $upper
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
    return 1
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set lead_report [open [file join $reports_dir 5_cts.sram_clock.rpt] w]
puts $lead_report [format "%-48s %9s %9s %9s %6s" macro "tree (ns)" "new (ns)" "lead (ns)" levels]
foreach inst $macros {
    set name [$inst getName]
    set clock_pin [$inst findITerm A_CLK]
    set balanced [pin_arrival $name/A_CLK]
    set levels 0
    while {$balanced - [pin_arrival $name/A_CLK] < $sram_lead} {
        set before [$clock_pin getNet]
        set driver [net_driver $before]
        if {$driver eq "NULL"} {
            break
        }
        # The input of the driving buffer tells the lead of the next level.
        set next_lead [expr {$balanced - [pin_arrival [[$driver getInst] getName]/A]}]
        if {$next_lead > $sram_most || ![move_up $clock_pin]} {
            break
        }
        incr levels
    }
    set now [pin_arrival $name/A_CLK]
    puts $lead_report [format "%-48s %9.3f %9.3f %9.3f %6d" $name $balanced $now [expr {$balanced - $now}] $levels]
}
close $lead_report
puts [exec cat [file join $reports_dir 5_cts.sram_clock.rpt]]

report_clock_skew > [file join $reports_dir 5_cts.skew.rpt]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Hold into the SRAM pins needs 0.1 ns of margin to stand after routing.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 5_cts

save_stage 5_cts
