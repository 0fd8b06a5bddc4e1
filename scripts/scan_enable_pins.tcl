# ==============================================================================
# scan_enable_pins.tcl : slack at every scan-enable pin, one corner
# ==============================================================================

source [file join [file dirname [info script]] timer_session.tcl]

# ------------------------------------------------------------------------------
# Scan-enable pins by kind
# ------------------------------------------------------------------------------

# A pin that no constrained path reaches reads an infinite slack, which the
# report counts as untimed.
set out [open $env(OUT) w]
puts $out "pin\tmaster\tnet\tslack_max_ns\tslack_min_ns"
foreach pin [get_pins -hierarchical */SCE] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {[llength $net] ? [get_full_name $net] : "-"}]
    puts $out "[get_full_name $pin]\t$master\t$net_name\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
}
close $out

# ------------------------------------------------------------------------------
# Worst paths from the port
# ------------------------------------------------------------------------------

report_checks -through [get_ports scan_en] -path_delay max -group_path_count 1 -digits 3
report_checks -through [get_ports scan_en] -path_delay min -group_path_count 1 -digits 3
