# ==============================================================================
# capture_flops.tcl : flip-flops that capture SRAM read data
# ==============================================================================

# Flip-flops fed from a read data pin with nothing but buffers and inverters
# between.
proc capture_flops {net} {
    set found {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_*df* $master]} {
            lappend found $cell
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                set found [concat $found [capture_flops [get_nets -of_objects $output]]]
            }
        }
    }
    return $found
}

# Every capture flip-flop of the macros that match PATTERN.
proc all_capture_flops {pattern} {
    set found {}
    foreach macro [get_cells -filter "ref_name =~ $pattern"] {
        foreach pin [get_pins [get_full_name $macro]/A_DOUT*] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                set found [concat $found [capture_flops $net]]
            }
        }
    }
    return $found
}
