.. ============================================================================
.. spares.rst : run 21, rows in segments and spare cells
.. ============================================================================

===============================================
Run record: run 21, rows in segments and spares
===============================================

Run 21 is release 1.1's layout. It keeps the frozen RTL, outline, pins and
pin order of run 20, and adds the row segments of the specification,
section 10.1, and the spare clusters of section 10.5. The placed layout was
judged against the whole DRC deck's two slow parts before routing
(``runs/drc_deck.rst``, section 1).

1 Spare plan
============

The clusters were planned at 185 um from the placed logic and every row, and
1.08% of the placed cells were taken as spares. The plan and the final
layout are given in the following table.

=================================== ====================================
Item                                Run 21
=================================== ====================================
Logic cells at planning             116,048
Clusters to cover every row         88
Clusters planned                    126
Spares and ties                     1,260 and 378
Logic cells in the final layout     126,830
Share of the final cells            0.993%
Clusters in tile, consumers, line   20, 61, 45
=================================== ====================================

The consumers zone, which holds two thirds of the logic, has 28 clusters a
square millimetre, against 20 in the tile zone and 19 in the line-buffer
zone, whose clusters mostly cover the channels between the SRAM columns.

``make check-spares`` on the final layout found every item but five of the
nine reach items met. One cell, the repair buffer ``rebuffer1459`` in the
line-buffer zone, lies 200.8 to 205.0 um from the nearest inverter, NAND2,
NOR2, AOI21 and OAI21, against 200 um. The other four kinds are within
198.5 um of it, and every other cell has a spare of each kind within 200 um.
The plan's farthest cell was 175.3 um from a cluster's site. The cluster's
cells lie up to about 20 um from its site after legalization, and the buffer
was added by repair after the plan. The miss stands in ``signoff/pending``.

2 Plans at smaller radii
========================

The first build with spares, which was not kept, planned from the placed
logic alone and took coordinate medians when it split a cluster. Sites fell
on SRAM macros, the legalizer moved those clusters up to 117 um, and 61
cells that repair added in the channels east of the line buffers lay 225 to
239 um from a spare. It also left the flip-flops' ``CLK`` pins untied,
because that pin's type is clock and not signal. All three were fixed
before the layout of section 1.

Plans at 175, 178 and 180 um, which leave more room, were built as far as
the clock tree. Each tree left SRAM clock leads out of the 0.2 to 0.3 ns
window, where no tap within reach served, so those builds were stopped and
their reach on a final layout was not measured. The leads at the tree are
given in the following table.

========= =============================== ==============================
Radius    Leads out of window at the tree Worst leads (ns)
========= =============================== ==============================
185 um    none                            0.216 to 0.283
175 um    2 (``memory[4]``, ``[5]``)      0.126, 0.135
178 um    6                               0.304 to 0.374
180 um    4                               0.069 to 0.666
========= =============================== ==============================

The 185 um plan was kept, with the listed miss.

3 SRAM clock lead and the routed tree
=====================================

On the first layout with spares the tree builder left the pins of
``memory[4]`` and ``memory[5]`` on a net whose driver lay 800 um north. The
tap search had counted the other macro of the pair as a near load, and the
routed slew at those pins reached 0.333 ns. The search now counts only the
driver and the cell loads, leaves a home tap out of reach whatever its lead,
tries lead chains of ``sg13g2_buf_4``, ``sg13g2_buf_2``, ``sg13g2_buf_1`` or two
``sg13g2_buf_2``, and runs up to three further rounds on fresh global routes.

Evening out the routed clock tree, as runs 18 to 20 did, then moved the
leads after the tree stage: three ended at 0.308, 0.363 and 0.366 ns. The
final stage now keeps the routed tree as built. The figures of the final
layout in the flow are given in the following table.

=============================== ===================== =====================
Figure                          Routed tree evened    Tree kept as built
=============================== ===================== =====================
SRAM leads out of 0.2 to 0.3 ns 3                     0
Setup, func, slow               +0.409 ns             +0.488 ns
Hold, func, fast                +0.093 ns             +0.106 ns
Hold, capture, fast             +0.056 ns             +0.064 ns
Core skew, slow                 0.540 ns              0.582 ns
=============================== ===================== =====================

The core skew is 18 ps inside its limit of 0.6 ns. It comes from a tree
spread of 0.372 ns and 0.210 ns of derates at the slow corner.

4 Run 21 against run 20
=======================

Run 21's sign-off figures come from the whole-deck configuration's run on
its final layout, and run 20's from its record run at ``5cba16c``. They are
given in the following table.

================================= =============== =============== ==========
Figure                            Run 20          Run 21          Change
================================= =============== =============== ==========
Setup, func, slow                 +0.362 ns       +0.487 ns       +0.125 ns
Hold, func and shift, fast        +0.085 ns       +0.107 ns       +0.022 ns
Hold, capture, fast               +0.042 ns       +0.056 ns       +0.014 ns
Core skew, slow (project's check) 0.503 ns        0.582 ns        +0.079 ns
``clk`` mean insertion, slow      2.349 ns        2.198 ns        -0.151 ns
Cell area                         2,142,990 um2   2,167,950 um2   +1.2%
Wire length                       7,576,820 um    7,484,470 um    -1.2%
Power, typical, workload          220.4 mW        223.7 mW        +1.5%
Clock network power               36.0 mW         39.8 mW         +3.8 mW
Static drop, flow, VDD and VSS    1.94%, 1.94%    1.97%, 1.78%    small
RTL points on random cycles       1,035           778 and 1,036   varies
================================= =============== =============== ==========

The spares and their ties take 21,947 um2, most of the growth in cell area.
The routed tree is no longer evened out (section 3). On run 21a that step
cost 0.08 ns of setup, and on run 20 it had added 0.33 ns of insertion
(README, release 1.0), so the insertion falls and the setup slack rises,
while the core skew rises toward its limit. The clock network's extra
3.8 mW was not traced to its cells. The wire length, the drop and the hold
figures moved by about what two placements of the same netlist differ by.
The RTL check left 778 points on random cycles in the whole-deck run and
1,036 in the record run, on the same layout and netlist, so that share
varies from run to run and is not a design figure.

5 Release run excerpt
=====================

The verdict lines of the ``--release`` run of release 1.1 at ``2b006f9``,
from a clean clone, are the following.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      8 of 8 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  bench        16 of 16 items passed, 55 s
  PASS  structure    7 of 7 items passed, 96 s
  PASS  coverage     3 of 3 items passed, 120 s
  PASS  antenna      1 of 1 items passed, 166 s
  PASS  placement    3 of 3 items passed, 234 s
  PASS  equiv        6 of 6 items passed, 322 s
  PASS  crossings    14 of 14 items passed, 325 s
  PASS  grid         7 of 7 items passed, 365 s
  PASS  parasitics   3 of 3 items passed, 631 s
  PASS  electrical   28 of 28 items passed, 632 s
  PASS  slack        57 of 57 items passed, 644 s
  PASS  corners      15 of 15 items passed, 658 s
  PASS  exceptions   3 of 3 items passed, 1027 s
  PASS  constrained  26 of 26 items passed, 1028 s
  PASS  clocks       24 of 24 items passed, 1028 s
  PASS  sdc          33 of 33 items passed, 1029 s
  PASS  macros       11 of 11 items passed, 1157 s
  PASS  rtl          7 of 7 items passed, 1355 s
  PASS  power        4 of 4 items passed, 1601 s
  PASS  gatesim      24 of 24 items passed, 1619 s
  PASS  lvs          11 of 11 items passed, 1639 s
  PASS  routing      6 of 6 items passed, 1700 s
  PASS  drc          3 of 3 items passed, 1737 s
  PASS  mutants      2 of 2 items passed, 1805 s
  PASS  ir           2 of 2 items passed, 1927 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fescue_dfm: 31 passed; not applicable: frozen, levels, faults
