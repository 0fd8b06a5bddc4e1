# ==============================================================================
# scan_enable_pins.tcl : slack at every scan-enable pin, one corner
# ==============================================================================

source [file join [file dirname [info script]] timer_session.tcl]

# ------------------------------------------------------------------------------
# Scan-enable pins by kind
# ------------------------------------------------------------------------------

# The port or pin that drives a net through buffers and an even number of
# inverters, or "-" for a constant or an open pin. Repair splits the long
# scan_en nets with inverter pairs as well as buffers. An odd count is
# returned as its last inverter, which the check refuses.
proc buffered_source {net} {
    set inverters 0
    set last ""
    while {[llength $net]} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            set port [get_ports -quiet [get_full_name $net]]
            if {$inverters % 2} {
                return $last
            }
            return [expr {[llength $port] ? [get_full_name $port] : "-"}]
        }
        set driver [lindex $drivers 0]
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[llength $drivers] > 1 || ![regexp {^sg13g2_(buf|dlygate|inv)_} $master]} {
            return [get_full_name $driver]
        }
        if {[string match sg13g2_inv_* $master]} {
            incr inverters
            set last [get_full_name $driver]
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return "-"
}

# A pin that no constrained path reaches reads an infinite slack, which the
# report counts as untimed.
set out [open $env(OUT) w]
puts $out "pin\tmaster\tnet\tslack_max_ns\tslack_min_ns\tsource"
foreach pin [get_pins -hierarchical */SCE] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {[llength $net] ? [get_full_name $net] : "-"}]
    set source [expr {[string match *lgcp* $master] ? [buffered_source $net] : "flip-flop"}]
    puts $out "[get_full_name $pin]\t$master\t$net_name\t[get_property $pin slack_max]\t[get_property $pin slack_min]\t$source"
}
close $out

# ------------------------------------------------------------------------------
# Worst paths from the port
# ------------------------------------------------------------------------------

report_checks -through [get_ports scan_en] -path_delay max -group_path_count 1 -digits 3
report_checks -through [get_ports scan_en] -path_delay min -group_path_count 1 -digits 3
