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

================= ====== ===== ==== ========== ==================================================
End point         Corner Check Ends Slack (ns) Worst end point
================= ====== ===== ==== ========== ==================================================
clock gate enable slow   setup 19   +1.927     u_line_buffer.memory[4].u_capture_gate.u_cell/GATE
clock gate enable slow   hold  19   +1.506     u_tile_accumulator.u_advance_gate.u_cell/GATE
clock gate enable fast   setup 19   +5.502     u_line_buffer.memory[4].u_capture_gate.u_cell/GATE
clock gate enable fast   hold  19   +0.547     u_tile_accumulator.u_advance_gate.u_cell/GATE
SRAM enable       slow   setup 10   +2.655     u_line_buffer.memory[6].u_sram.u_macro/A_MEN
SRAM enable       slow   hold  10   +1.015     u_tile_accumulator.u_sums_a.u_macro/A_MEN
SRAM enable       fast   setup 10   +5.649     u_line_buffer.memory[6].u_sram.u_macro/A_MEN
SRAM enable       fast   hold  10   +0.287     u_tile_accumulator.u_sums_a.u_macro/A_MEN
accumulator       slow   setup 239  +0.709     u_tile_accumulator.working[144]$_DFF_P_/D
accumulator       slow   hold  239  +1.071     u_tile_accumulator.sequence_step[0]$_DFFE_PP0P_/D
accumulator       fast   setup 239  +4.916     u_tile_accumulator.working[144]$_DFF_P_/D
accumulator       fast   hold  239  +0.398     u_tile_accumulator.sequence_step[0]$_DFFE_PP0P_/D
================= ====== ===== ==== ========== ==================================================

2 Outcome
=========

Every kind of end point is reached, and every path meets setup and hold at
both corners.
