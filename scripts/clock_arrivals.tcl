# ==============================================================================
# clock_arrivals.tcl : clock arrival at every clk flip-flop, one corner
# ==============================================================================

source [file join [file dirname [info script]] timer_session.tcl]
source [file join [file dirname [info script]] capture_flops.tcl]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Flip-flops only: clock gates and SRAM clock pins are not balanced with them.
# The SRAM capture flip-flops are marked, since their clock is delayed on
# purpose.
set captures {}
foreach cell [all_capture_flops $env(MACRO_PATTERN)] {
    dict set captures [get_full_name $cell] 1
}
set out [open $env(OUT) w]
puts $out "pin\tlate_ns\tearly_ns\tcapture"
foreach pin [all_registers -clock $env(CLOCK) -edge_triggered -clock_pins] {
    set cell [lindex [get_cells -of_objects $pin] 0]
    if {![string match $env(FLOP_PATTERN) [get_property $cell ref_name]]} {
        continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $out "[get_full_name $pin]\t$late\t$early\t[dict exists $captures [get_full_name $cell]]"
}
close $out
