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
copies were timed on the routed layout with sign-off's extraction, the maximum
RC at the slow corner and the minimum at the fast one, in one timer session a
corner with the functional constraints.

This file is written by scripts/enable_fanout.py (make check-enable); the run
table names the run that wrote the committed copy.

The worst slack of each kind of end point is given in the following table.

================= ====== ===== ==== ========== ================================================
End point         Corner Check Ends Slack (ns) Worst end point
================= ====== ===== ==== ========== ================================================
clock gate enable slow   setup 9    +2.813     u_window.u_clock_gate.u_cell/GATE
clock gate enable slow   hold  9    +1.644     u_band[0].u_filter.u_clock_gate.u_cell/GATE
clock gate enable fast   setup 9    +5.725     u_window.u_clock_gate.u_cell/GATE
clock gate enable fast   hold  9    +0.620     u_band[0].u_filter.u_clock_gate.u_cell/GATE
SRAM enable       slow   setup 10   +3.063     u_line_buffer.memory[4].u_sram.u_macro/A_MEN
SRAM enable       slow   hold  10   +1.314     u_line_buffer.memory[3].u_sram.u_macro/A_MEN
SRAM enable       fast   setup 10   +5.869     u_line_buffer.memory[5].u_sram.u_macro/A_MEN
SRAM enable       fast   hold  10   +0.443     u_tile_accumulator.u_sums_b.u_macro/A_MEN
accumulator       slow   setup 237  +0.661     u_tile_accumulator.working[72]$_DFFE_PP_/D
accumulator       slow   hold  237  +0.974     u_tile_accumulator.sequence_active$_DFFE_PP0P_/D
accumulator       fast   setup 237  +4.880     u_tile_accumulator.working[108]$_DFFE_PP_/D
accumulator       fast   hold  237  +0.353     u_tile_accumulator.sequence_active$_DFFE_PP0P_/D
================= ====== ===== ==== ========== ================================================

2 Outcome
=========

Every kind of end point is reached, and every path meets setup and hold at
both corners.
