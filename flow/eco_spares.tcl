# ==============================================================================
# eco_spares.tcl : metal-only change on the spare cells
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] spares.tcl]

set ::clock_tree_built 1
set start_db [stage_path 7_final odb]
if {[info exists env(ECO_START)] && $env(ECO_START) ne ""} {
    set start_db $env(ECO_START)
}
read_db $start_db

# A change kept as a revision saves its result as that build's final stage.
set stage 8_eco
if {[info exists env(ECO_STAGE)] && $env(ECO_STAGE) ne ""} {
    set stage $env(ECO_STAGE)
}
read_sdc $env(SDC_FILE)
load_settings
use_corner_wires
set block [ord::get_db_block]
puts "eco: start $start_db"

# ------------------------------------------------------------------------------
# Change file
# ------------------------------------------------------------------------------

# A refused change ends the session before anything is saved.
proc refuse {message} {
    puts "eco: refused: $message"
    exit 1
}

if {![info exists env(ECO_CHANGES)] || ![file readable $env(ECO_CHANGES)]} {
    refuse "no readable change file in ECO_CHANGES"
}
set changes_file $env(ECO_CHANGES)
puts "eco: changes $changes_file"

# One edit a line, and # starts a comment:
#   connect    INSTANCE PIN NET     (new:NAME as NET creates the net)
#   disconnect INSTANCE PIN
#   reconnect  INSTANCE PIN NET     (an input of a logic cell, moved to NET)
# Words are split on blanks alone, so escaped names keep their backslashes
# as the database holds them.
set edits {}
set handle [open $changes_file]
set line_number 0
foreach line [split [read $handle] "\n"] {
    incr line_number
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
        continue
    }
    set command [lindex $words 0]
    if {!(($command in {connect reconnect} && [llength $words] == 4) || ($command eq "disconnect" && [llength $words] == 3))} {
        refuse "line $line_number: cannot read '[string trim $line]'"
    }
    lappend edits [list $line_number {*}$words]
}
close $handle
if {[llength $edits] == 0} {
    refuse "$changes_file holds no change"
}

# ------------------------------------------------------------------------------
# Spare pins and drivers
# ------------------------------------------------------------------------------

set spare_masters {}
foreach {kind cell count} $::spare_mix {
    dict set spare_masters $kind $cell
}

# The pin of a spare cell that a line names. Ties and every cell outside
# the spare mix are refused.
proc spare_pin {line_number instance_name pin_name} {
    set instance [$::block findInst $instance_name]
    if {$instance eq "NULL"} {
        refuse "line $line_number: unknown instance $instance_name"
    }
    set master [[$instance getMaster] getName]
    if {![regexp {^spare_c\d{3}_([a-z0-9]+)_\d+$} $instance_name - kind]
        || ![dict exists $::spare_masters $kind] || [dict get $::spare_masters $kind] ne $master} {
        refuse "line $line_number: $instance_name ($master) is not a spare cell"
    }
    set pin [$instance findITerm $pin_name]
    if {$pin eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
        refuse "line $line_number: unknown signal pin $pin_name on $instance_name ($master)"
    }
    return $pin
}

# An input pin of a logic cell that a line moves. Spares, ties, macros and
# outputs are refused, since only a spare may gain or lose a function.
proc logic_input_pin {line_number instance_name pin_name} {
    set instance [$::block findInst $instance_name]
    if {$instance eq "NULL"} {
        refuse "line $line_number: unknown instance $instance_name"
    }
    set master [$instance getMaster]
    if {[string match "spare_c*" $instance_name] || [$master isBlock] || [$master getType] ne "CORE"} {
        refuse "line $line_number: $instance_name ([$master getName]) is not a logic cell"
    }
    set pin [$instance findITerm $pin_name]
    if {$pin eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
        refuse "line $line_number: unknown signal pin $pin_name on $instance_name ([$master getName])"
    }
    if {![$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK" || [$pin getNet] eq "NULL"} {
        refuse "line $line_number: $instance_name/$pin_name is not a connected data input"
    }
    return $pin
}

proc net_drivers {net} {
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lappend drivers "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            lappend drivers "port [$port getName]"
        }
    }
    return $drivers
}

# The spare cells and their tie nets are dont_touch, and so refuse any new
# connection. The flag is lifted around each edit and set again at the end.
set held_flags {}
proc release {object key} {
    if {![dict exists $::held_flags $key]} {
        dict set ::held_flags $key [$object isDoNotTouch]
    }
    $object setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Every edit is checked against the database as the edits before it left it.
global_route -start_incremental

set touched_nets {}
set edited_cells {}
set moved_pins {}
foreach edit $edits {
    lassign $edit line_number command instance_name pin_name net_name

    if {$command eq "reconnect"} {
        set pin [logic_input_pin $line_number $instance_name $pin_name]
        set current [$pin getNet]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            refuse "line $line_number: unknown net $net_name"
        }
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
            refuse "line $line_number: $net_name is a [$net getSigType] net"
        }
        if {[llength [net_drivers $net]] != 1} {
            refuse "line $line_number: $net_name has no single driver"
        }
        if {$net eq $current} {
            refuse "line $line_number: $instance_name/$pin_name is on $net_name already"
        }
        release [$pin getInst] [list cell $instance_name]
        release $current [list net [$current getName]]
        release $net [list net $net_name]
        $pin disconnect
        $pin connect $net
        puts "eco: line $line_number: $instance_name/$pin_name moved from [$current getName] to $net_name"
        lappend touched_nets [$current getName] $net_name
        lappend moved_pins "$instance_name/$pin_name"
        continue
    }

    set pin [spare_pin $line_number $instance_name $pin_name]
    set instance [$pin getInst]
    set current [$pin getNet]

    if {$command eq "disconnect"} {
        if {$current eq "NULL"} {
            refuse "line $line_number: $instance_name/$pin_name is not connected"
        }
        release $instance [list cell $instance_name]
        release $current [list net [$current getName]]
        $pin disconnect
        puts "eco: line $line_number: $instance_name/$pin_name off [$current getName]"
        lappend touched_nets [$current getName]
        lappend edited_cells $instance_name
        continue
    }

    if {[string match "new:*" $net_name]} {
        set net_name [string range $net_name 4 end]
        if {$net_name eq "" || [$block findNet $net_name] ne "NULL"} {
            refuse "line $line_number: new net name '$net_name' is empty or taken"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            refuse "line $line_number: unknown net $net_name"
        }
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            refuse "line $line_number: $net_name is a [$net getSigType] net"
        }
    }
    if {$current ne "NULL"} {
        refuse "line $line_number: $instance_name/$pin_name is on [$current getName]; disconnect it first"
    }
    if {[$pin isOutputSignal] && [llength [net_drivers $net]]} {
        refuse "line $line_number: $net_name is driven by [join [net_drivers $net] {, }] already"
    }
    release $instance [list cell $instance_name]
    release $net [list net $net_name]
    $pin connect $net
    puts "eco: line $line_number: $instance_name/$pin_name on $net_name"
    lappend touched_nets $net_name
    lappend edited_cells $instance_name
}
set touched_nets [lsort -unique $touched_nets]
set edited_cells [lsort -unique $edited_cells]

# ------------------------------------------------------------------------------
# Result of the edits
# ------------------------------------------------------------------------------

# An input left open would float, so a spare input that is freed must go onto
# a net or back onto a tie net. Every net with a load needs one driver.
foreach instance_name $edited_cells {
    foreach pin [[$block findInst $instance_name] getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" && [$pin getNet] eq "NULL"} {
            refuse "$instance_name/[$mterm getName] is left open"
        }
    }
}
foreach net_name $touched_nets {
    set net [$block findNet $net_name]
    set drivers [net_drivers $net]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 0} {
        refuse "$net_name is left without pins"
    }
    if {[llength $drivers] != 1 && $pins > [llength $drivers]} {
        refuse "$net_name has [llength $drivers] drivers"
    }
}

dict for {key flag} $held_flags {
    lassign $key kind name
    if {$kind eq "cell"} {
        [$block findInst $name] setDoNotTouch $flag
    } elseif {[$block findNet $name] ne "NULL"} {
        [$block findNet $name] setDoNotTouch $flag
    }
}
puts "eco: [llength $edits] edits on [llength $edited_cells] spare cells and [llength $moved_pins] logic pins,\
    nets touched: [join $touched_nets { }]"

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

set cell_count [llength [$block getInsts]]
foreach net_name $touched_nets {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set drc_report [file join $reports_dir $stage.drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report \
    -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER)

# The router may cure an antenna on a long new net with a diode or a
# repeater, which a metal-only change cannot take.
if {[llength [$block getInsts]] != $cell_count} {
    refuse "the router changed the cell count from $cell_count to [llength [$block getInsts]]"
}

# ------------------------------------------------------------------------------
# Checks and stage
# ------------------------------------------------------------------------------

run_hook check_drc $drc_report

# Opens and other faults of the metal that the markers don't show
set wiring_report [file join $reports_dir $stage.wiring.rpt]
file delete $wiring_report
run_hook check_wiring $wiring_report
set wiring_line ""
if {[file exists $wiring_report]} {
    set handle [open $wiring_report]
    gets $handle wiring_line
    close $handle
}
if {![regexp {^faults (\d+)$} $wiring_line - wiring_faults]} {
    refuse "no wiring count in $wiring_report"
}
if {$wiring_faults != 0} {
    refuse "$wiring_faults wiring faults ($wiring_report)"
}
puts "eco: 0 wiring faults"
set antenna_violations [check_antennas -report_file [file join $reports_dir $stage.antenna.rpt]]
puts "eco: $antenna_violations antenna violations"

global_connect
save_stage $stage

# ------------------------------------------------------------------------------
# Timing of the changed layout
# ------------------------------------------------------------------------------

read_signoff_parasitics [stage_path $stage def] $stage
report_stage_timing $stage

# The worst paths through each touched net that carries one. A spare output
# that drives nothing has none.
set nets_report [file join $reports_dir $stage.nets.rpt]
file delete $nets_report
foreach net_name $touched_nets {
    set handle [open $nets_report a]
    puts $handle "Net $net_name\n"
    close $handle
    set net [get_nets -quiet $net_name]
    if {[llength $net] == 0} {
        continue
    }
    report_checks -path_delay max -corner slow -through $net -fields {cap slew fanout} -digits 3 >> $nets_report
    report_checks -path_delay min -corner fast -through $net -digits 3 >> $nets_report
}
