# ==============================================================================
# gate_timing.tcl : clock-gating setup and hold at every gate, one corner
# ==============================================================================

source [file join [file dirname [info script]] timer_session.tcl]

set out [open $env(OUT) w]
puts $out "gate\tsetup_ns\thold_ns\tsetup_from"
set count 0
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    set gate [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    set name [get_full_name $cell]
    set setup [get_property $gate slack_max]
    set hold  [get_property $gate slack_min]
    set from ""
    set path [find_timing_paths -to $gate -path_delay max]
    if {[llength $path]} {
        set from [get_full_name [get_property [lindex $path 0] startpoint]]
    }
    puts $out "$name\t$setup\t$hold\t$from"
    incr count
}
close $out
puts "GATES $count"
