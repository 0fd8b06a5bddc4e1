# ==============================================================================
# points.txt : compare points that revision 2 changes
# ==============================================================================

# Read back from the proof of release 1.1's synthesized netlist against the
# patched RTL's: prdata bits 8 and 9 (ID) and the two drift event registers.
u_apb_registers.apb_prdata[8]$_DFF_PP0_:data
u_apb_registers.apb_prdata[9]$_DFF_PP0_:data
u_tile_statistics.event_drift$_DFF_PP0_:data
u_tile_statistics.tile_event$_DFFE_PP0P_:data
