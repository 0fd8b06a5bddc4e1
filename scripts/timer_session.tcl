# ==============================================================================
# timer_session.tcl : one corner's libraries, netlist, constraints and wires
# ==============================================================================

# Sourced by the timing checks. LIBS, NETLIST, TOP, SDC and, where the layout
# is routed, SPEF come from the environment.
foreach lib $env(LIBS) {
    read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)

set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
    read_spef $env(SPEF)
}
