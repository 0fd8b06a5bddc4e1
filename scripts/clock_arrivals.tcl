# ==============================================================================
# clock_arrivals.tcl : clock arrival at every clk flip-flop, one corner
# ==============================================================================

source [file join [file dirname [info script]] timer_session.tcl]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Flip-flops only: clock gates and SRAM clock pins are not balanced with them.
set out [open $env(OUT) w]
puts $out "pin\tlate_ns\tearly_ns"
foreach pin [all_registers -clock $env(CLOCK) -edge_triggered -clock_pins] {
    set cell [lindex [get_cells -of_objects $pin] 0]
    if {![string match $env(FLOP_PATTERN) [get_property $cell ref_name]]} {
        continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $out "[get_full_name $pin]\t$late\t$early"
}
close $out
