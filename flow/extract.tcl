# ==============================================================================
# extract.tcl : sign-off extraction of a routed DEF
# ==============================================================================

# Run by OpenROAD, as sign-off runs it: the technology LEF gives the via
# resistance and the rules file the wires' resistance and capacitance.
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
