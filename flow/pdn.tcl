# ==============================================================================
# pdn.tcl : power grid of rails, straps and SRAM stripes
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [stage_path 2_floorplan odb]
load_settings

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins, where the chip grid on
# TopMetal2 lands. No ring is built, since TopMetal2 belongs to that grid.
# Most of the static drop lies along the Metal1 rails between two straps of a
# net, and grows with the square of the pitch, the rest in the via stacks. At
# the slow corner with the default activity the band filters dropped 4.1% at
# a pitch of 60 um and 2.3% at 40 um, so the pitch is 36 um, for about 1.9%.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0  -pitch 36.0 -offset 20.0 -spacing 14.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# Each SRAM has its supply pins upright on Metal4 (VDD! at the periphery,
# VDDARRAY! over the array, VSS! throughout). Metal5 stripes cross all of them
# and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -offset 3.0 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 3_pdn
