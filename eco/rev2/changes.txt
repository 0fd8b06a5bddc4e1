# ==============================================================================
# changes.txt : revision 2 on the spare cells of release 1.1
# ==============================================================================

# ------------------------------------------------------------------------------
# Drift event
# ------------------------------------------------------------------------------

# The event's AOI21 _168049_ (u_tile_statistics) takes A1 from the NOR2
# _159368_ = !(ltW | gtS_or_gtW) and A2 = !ltS, where ltW and ltS are the
# comparisons of each drift with -limit and _058903_ is gtS | gtW. Holding the
# NOR2's A low leaves !(gtS | gtW) on _070720_, and A2 moves onto the same
# net, so the event becomes gtS | gtW. The tie of cluster c104 is 14 um away.
reconnect _159368_ A  spare_c104_tie_2_lo
reconnect _168049_ A2 _070720_

# ------------------------------------------------------------------------------
# ID bit 8, cleared at address 0x000
# ------------------------------------------------------------------------------

# _070631_ is the read strobe (start, read, mapped) and _024194_ is
# !(address == 0x000). The NAND2 replaces the inverted strobe on the B1 of
# prdata[8]'s AOI21 _169497_, so bit 8 reads 0 from ID.
disconnect spare_c098_nand2_0 A
connect    spare_c098_nand2_0 A _070631_
disconnect spare_c098_nand2_0 B
connect    spare_c098_nand2_0 B _024194_
connect    spare_c098_nand2_0 Y new:eco_rev2_prdata8_strobe_n
reconnect  _169497_ B1 eco_rev2_prdata8_strobe_n

# ------------------------------------------------------------------------------
# ID bit 9, set at address 0x000
# ------------------------------------------------------------------------------

# prdata[9]'s AOI21 _174190_ ANDs two inverted halves of the bit's read OR.
# The MUX2, with A0 left on its tie, ANDs the half _085541_ with
# !(address == 0x000), so bit 9 reads 1 from ID.
disconnect spare_c098_mux2_0 A1
connect    spare_c098_mux2_0 A1 _085541_
disconnect spare_c098_mux2_0 S
connect    spare_c098_mux2_0 S  _024194_
connect    spare_c098_mux2_0 X  new:eco_rev2_prdata9_half
reconnect  _174190_ A1 eco_rev2_prdata9_half
