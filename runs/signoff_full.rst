.. ============================================================================
.. signoff_full.rst : first whole sign-off run, and the scan-out tie fix
.. ============================================================================

==================================================
Runs 9 and 10: first whole sign-off run
==================================================

1 Purpose
=========

Run 9 (commit ``a5e5463``, RTL of ``75b4b8a``) was the first routed layout
given to a whole run of the sign-off command (``signoff run
signoff/fescue_dfm.toml -j 8``). Run 10 (commit ``2644741``) is the same
flow with one stitch fix, checked by the sign-off command's structure,
crossings, equivalence and RTL checks alone.

2 Results of run 9
==================

The checks are summarized in the following table. A check marked "pass"
failed only on its own row in the open list, which was then removed.

============ ======== =================================================
Check        Result   Figure or finding
============ ======== =================================================
bench        pass     12 runs, 2.0 pixels per cycle
coverage     pass     99.4% lines, 98.2% branches
mutants      pass     28 of 30, 16 of 20 in control logic
gatesim      pass     every run on both netlists
size         pass     100,392 cells of the 220,000 ceiling
slack        pass     36 of 36 items, +0.018 ns setup at slow
electrical   pass     19 of 19 items
clocks       pass     16 of 16 items
placement    pass
routing      pass     no router violation
antenna      pass
grid, macros pass
power        pass     activity of the workload run
ir           pass     0.04% on VDD and VSS at the typical corner
lvs          pass     the kit's SRAMs as black boxes
structure    fail     ``scan_out[0]`` with drivers that can fight
crossings    fail     a core register reaching ``u_apb_registers.address[1]``
equiv        fail     130 registers' next states differ
rtl          fail     274 registers' next states differ
drc          see 4
============ ======== =================================================

3 Cause and fix
===============

The four failures had one cause. Synthesis let the tie cell of the scan
outputs also drive other constant inputs (the ignored address bits, bit 1 of
every square). The stitch moved ``scan_out[0]`` to the last flip-flop of
chain 0, but the tie net kept the name ``scan_out[0]`` in the layout. The
netlist that the sign-off command writes from the layout joins nets by name,
so the tie was shorted to the chain's last flip-flop:

::

  fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
  fail unlisted/func: 2 crossings with no [[crossing]] entry:
       u_window.pixels_q[557] (clk) to u_apb_registers.address[1] (pclk)

The stitch now renames a tie net that keeps other loads. Run 10 rebuilt the
layout from the floorplan with that change. Its timing in the flow's
extraction is the same as run 9 (+0.429 ns setup, +0.077 ns hold), and the
four checks pass on it:

============ ======================= =======================
Check        Run 9                   Run 10
============ ======================= =======================
structure    2 items fail            pass
crossings    2 items fail            pass
equiv        130 registers differ    all registers proved
rtl          274 registers differ    all registers agree
============ ======================= =======================

The same run also showed two entries of the configuration to mend: the
shift-mode entry for the resets matched nothing, because the crossing check
does not search the shift mode, and the two ignored address bits needed an
``[[allow]]`` entry.

4 Not covered
=============

A whole sign-off run was not repeated on run 10. DRC ran in run 9 only (see
the run table). The flow's own grid analysis at the slow corner with a
default switching activity reads 3.6% on VDD and 4.1% on VSS, above the 3%
target, against 0.04% in the sign-off check at the typical corner with the
workload. It is kept in the open list.
