# ==============================================================================
# enable_paths.tcl : worst slack from the advance-enable copies, one corner
# ==============================================================================

source [file join [file dirname [info script]] timer_session.tcl]

# ------------------------------------------------------------------------------
# Start and end points
# ------------------------------------------------------------------------------

set copies {}
set gates {}
set srams {}
set accumulator {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match $env(SOURCE_PATTERN) $name]} {
        lappend copies $cell
    }
    if {$master eq "sg13g2_slgcp_1"} {
        lappend gates [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    } elseif {[string match RM_IHPSG13_* $master]} {
        foreach pin {A_MEN A_WEN A_REN} {
            lappend srams [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
        }
    } elseif {[string match u_tile_accumulator.* $name] && [string match sg13g2_*df* $master]} {
        lappend accumulator [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
}
if {![llength $copies]} {
    error "enable_paths: no register matches $env(SOURCE_PATTERN)"
}

# ------------------------------------------------------------------------------
# Worst paths by kind of end point
# ------------------------------------------------------------------------------

set out [open $env(OUT) w]
puts $out "kind\tcheck\tendpoints\tslack_ns\tendpoint"
foreach {kind pins} [list "clock gate enable" $gates "SRAM enable" $srams "accumulator" $accumulator] {
    foreach check {max min} {
        set reached [dict create]
        set worst ""
        set worst_pin "-"
        if {[llength $pins]} {
            set paths [find_timing_paths -from $copies -to $pins -path_delay $check \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            foreach path $paths {
                set endpoint [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                dict set reached $endpoint 1
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_pin $endpoint
                }
            }
        }
        if {$worst eq ""} {
            set worst "-"
        }
        puts $out "$kind\t$check\t[dict size $reached]\t$worst\t$worst_pin"
    }
}
close $out
