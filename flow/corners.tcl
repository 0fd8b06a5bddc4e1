# ==============================================================================
# corners.tcl : each corner's wires as sign-off reads them
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]

# Sign-off times the slow corner with the maximum RC and the fast corner with
# the minimum: the extraction rules' capacitance times 1.12 and 0.88, the
# resistance as extracted and the technology LEF's via resistance. The stages
# from global routing on time each corner so.
array set corner_capacitance {slow 1.12 typ 1.00 fast 0.88}

proc lef_cut_resistances {} {
    set lef [open $::env(TECH_LEF)]
    set layer ""
    set cut 0
    set found {}
    foreach line [split [read $lef] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
            dict set found $layer $ohms
        }
    }
    close $lef
    return $found
}

# The platform's wire values are taken as its script sets them and set again
# for each corner, with the capacitance scaled and the LEF's via resistance.
proc use_corner_wires {} {
    set ::platform_wire_values {}
    rename ::set_layer_rc ::platform_set_layer_rc
    rename ::set_wire_rc ::platform_set_wire_rc
    proc ::set_layer_rc {args} { lappend ::platform_wire_values [list ::platform_set_layer_rc $args] }
    proc ::set_wire_rc {args} { lappend ::platform_wire_values [list ::platform_set_wire_rc $args] }
    source $::env(PLATFORM_DIR)/setRC.tcl
    rename ::set_layer_rc {}
    rename ::set_wire_rc {}
    rename ::platform_set_layer_rc ::set_layer_rc
    rename ::platform_set_wire_rc ::set_wire_rc

    set cuts [lef_cut_resistances]
    foreach corner $::corners {
        set scale $::corner_capacitance($corner)
        foreach call $::platform_wire_values {
            lassign $call command arguments
            set command [string map {::platform_ ::} $command]
            set via [lsearch -exact $arguments -via]
            set values {}
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                set option [lindex $arguments $i]
                if {$option in {-signal -clock -data}} {
                    lappend values $option
                    continue
                }
                set value [lindex $arguments [incr i]]
                if {$option eq "-capacitance"} {
                    set value [expr {$value * $scale}]
                } elseif {$option eq "-resistance" && $via >= 0 && [dict exists $cuts [lindex $arguments [expr {$via + 1}]]]} {
                    set value [expr {[dict get $cuts [lindex $arguments [expr {$via + 1}]]] / 1000.0}]
                }
                lappend values $option $value
            }
            $command {*}$values -corner $corner
        }
    }
    dict for {layer ohms} $cuts {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Sign-off's extraction of a saved DEF, one SPEF for each corner of the
# session. The extractor is the one that sign-off runs, because the router's
# own reads 3.5% more capacitance (7% on nets under 10 fF), which put run
# 18's worst setup path 0.14 ns under sign-off's.
proc write_signoff_parasitics {def name} {
    set spef [file join $::results_dir $name.spef]
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
        openroad -no_init -no_splash -exit [file join $::flow_dir extract.tcl] \
        > [file join $::results_dir logs ${name}_extract.log] 2>@1
    foreach corner $::corners {
        set corner_spef [file join $::results_dir ${name}_$corner.spef]
        exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $::corner_capacitance($corner) PF/" $spef > $corner_spef
    }
    file delete $spef
}

proc read_signoff_parasitics {def name} {
    write_signoff_parasitics $def $name
    foreach corner $::corners {
        read_spef -corner $corner [file join $::results_dir ${name}_$corner.spef]
    }
}

# The router's extractor reads 3.5% more capacitance than sign-off's (all
# nets of run 18), so rules for its repair rounds are scaled to a corner's
# sign-off capacitance over that excess.
proc write_repair_rules {path corner} {
    set scale [expr {$::corner_capacitance($corner) / 1.035}]
    set kit_rules [open $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules]
    set rules [open $path w]
    set resistance_table 0
    foreach line [split [read $kit_rules] "\n"] {
        if {[regexp {^Metal \d+ } $line]} {
            set resistance_table [string match "*RESOVER*" $line]
        } elseif {!$resistance_table && [llength $line] == 4 && [string is double -strict [lindex $line 1]]} {
            lassign $line distance coupling fringe resistance
            set line [format "%s %g %g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
        }
        puts $rules $line
    }
    close $kit_rules
    close $rules
}
