# ==============================================================================
# synth.tcl : gatesyn synthesis of fescue_dfm
# ==============================================================================

# The make include passes every input through the environment.
set top       $env(SYNTH_TOP)
set out_dir   $env(SYNTH_OUT)
set sdc_file  $env(SYNTH_SDC)
set sdc_dir   $env(SYNTH_SDC_DIR)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set_thread_count $env(SYNTH_THREADS)

foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef $env(SYNTH_CELL_LEF)

# Every flip-flop maps to sg13g2_dfrbpq_1, so the scan swap after the floorplan
# is one for one. Scan flops themselves come only from that swap.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set sources {}
set include_dirs {}
foreach line [split [string trim [read [open $env(SYNTH_FILE_LIST)]]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    if {[string match "+incdir+*" $line]} {
        lappend include_dirs [string range $line 8 end]
    } else {
        lappend sources $line
    }
}
foreach dir $include_dirs {
    read_rtl -include $dir
}
read_rtl -top $top {*}$sources

# ------------------------------------------------------------------------------
# Register and structure policy
# ------------------------------------------------------------------------------

# Registers keep their RTL names and are never joined, so the sign-off RTL
# comparison and the scan count see the registers of the text.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

link_design $top

# The advance-enable copies are equal by construction and must stay separate,
# one per unit region.
set adv_copies [get_cells -hierarchical *adv_copy*]
if {[llength $adv_copies]} {
    set_dont_touch $adv_copies
}

# ------------------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------------------

read_sdc -read_dir $sdc_dir $sdc_file

# The word-level copy of the design as read carries the netlist's register
# names, so that the equivalence checker can pair the registers one by one.
file mkdir $out_dir/stages
synthesize -effort medium -stages $out_dir/stages -words $out_dir/words.v

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results                 > $out_dir/synth_results.rpt
report_cell_usage -flat        > $out_dir/synth_cells.rpt
report_design_area             > $out_dir/synth_area.rpt
report_checks -path_count 20   > $out_dir/synth_timing.rpt
write_netlist $out_dir/$top.v
