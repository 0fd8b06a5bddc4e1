# ==============================================================================
# sram_lead.tcl : SRAM and capture clock arrivals, one corner
# ==============================================================================

source [file join [file dirname [info script]] timer_session.tcl]

# Asked for an arrival before any report, the timer crashed on a netlist
# without parasitics, so the timing is brought up to date first.
report_tns > /dev/null

source [file join [file dirname [info script]] capture_flops.tcl]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set out [open $env(OUT) w]
puts $out "macro\tsram_ns\tcapture\tcapture_ns"
foreach macro [get_cells -filter "ref_name =~ $env(MACRO_PATTERN)"] {
    set name [get_full_name $macro]
    set sram [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set captures {}
    foreach pin [get_pins $name/A_DOUT*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            set captures [concat $captures [capture_flops $net]]
        }
    }
    if {![llength $captures]} {
        puts $out "$name\t$sram\t-\t-"
    }
    foreach cell $captures {
        set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
        puts $out "$name\t$sram\t[get_full_name $cell]\t[get_property $clock_pin arrival_max_rise]"
    }
}
close $out
