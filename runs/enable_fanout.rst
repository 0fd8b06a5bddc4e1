.. ============================================================================
.. enable_fanout.rst : timing of the advance-enable copies
.. ============================================================================

======================
Advance-enable fan-out
======================

1 Paths
=======

The registered ``pix_valid`` leaves the input stage as the copies
``u_pixel_input.adv_copy_q*``, which must reach every clock-gate enable, SRAM
enable and tile-accumulator register in the next cycle. The paths from the
copies were timed on the routed layout with the flow's extracted parasitics,
read at both corners, in one timer session a corner with the functional
constraints.

The worst slack of each kind of end point is given in the following table.

================= ====== ===== ==== ========== =============================================
End point         Corner Check Ends Slack (ns) Worst end point
================= ====== ===== ==== ========== =============================================
clock gate enable slow   setup 9    +3.439     u_window.u_clock_gate.u_cell/GATE
clock gate enable slow   hold  9    +1.680     u_band[0].u_filter.u_clock_gate.u_cell/GATE
clock gate enable fast   setup 9    +5.881     u_window.u_clock_gate.u_cell/GATE
clock gate enable fast   hold  9    +0.652     u_tile_accumulator.u_advance_gate.u_cell/GATE
SRAM enable       slow   setup 10   +2.356     u_line_buffer.memory[5].u_sram.u_macro/A_MEN
SRAM enable       slow   hold  10   +1.287     u_tile_accumulator.u_sums_b.u_macro/A_MEN
SRAM enable       fast   setup 10   +5.463     u_line_buffer.memory[5].u_sram.u_macro/A_MEN
SRAM enable       fast   hold  10   +0.480     u_tile_accumulator.u_sums_b.u_macro/A_MEN
accumulator       slow   setup 237  +0.822     u_tile_accumulator.working[144]$_DFFE_PP_/D
accumulator       slow   hold  237  +0.904     u_tile_accumulator.job_valid$_DFF_PP0_/D
accumulator       fast   setup 237  +4.807     u_tile_accumulator.working[265]$_DFFE_PP_/D
accumulator       fast   hold  237  +0.341     u_tile_accumulator.job_valid$_DFF_PP0_/D
================= ====== ===== ==== ========== =============================================

2 Outcome
=========

Every kind of end point is reached, and every path meets setup and hold at
both corners.
