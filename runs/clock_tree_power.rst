.. ============================================================================
.. clock_tree_power.rst : clock tree power at the leaves
.. ============================================================================

==========================================
Run record: clock tree power at the leaves
==========================================

The ``clk`` tree of revision 2's function took 4,056 buffers for 16,246
sinks at the clock tree stage. Its leaves held 4.9 sinks each, although the
sink clusters allow eight. The tree builder sized the leaves for the slew
that the library gives (84 ps at the slow corner), and a small buffer could
then drive only a part of a cluster. The change aims the leaves at 0.14 ns
of slow-corner slew and lets a cluster span 80 um, so that one
``sg13g2_buf_2`` drives a fuller cluster.

1 Method
========

Each variant was built from the same placed database with its own copy of
``flow/cts.tcl``, and judged at the clock tree stage with ``make power`` and
``make stage-clock-checks``. Both read global routes priced by the extraction
rules. The power of the first and the chosen tree comes from the workload
run on the stage's own netlist. The others were priced with the chosen
tree's activity, which their renamed clock and lead nets do not match, so
only their clock group is compared. The chosen tree was then taken through
routing and the final stage, where ``make check-skew`` and ``make check-lead``
read the sign-off parasitics, and sign-off's power check was run on it.

2 Variants
==========

The variants and their figures at the clock tree stage are given in the
following table. Skew is that of ``scripts/clock_skew.py`` at the slow
corner (limit 0.6 ns), and leads failed counts the SRAMs outside 0.2 to
0.3 ns.

============================ ========== ========== ========== ==========
Figure                       Stock      A (chosen) B          C
============================ ========== ========== ========== ==========
Leaf slew aim (ns, slow)     0.084      0.14       0.14       0.14
Cluster span (um)            60         80         80         120
Tree sizes                   2 to 16    2 to 16    2 to 8     2 to 16
Clock buffers                4201       3175       3294       2876
Leaves, sinks each           3448, 4.92 2602, 6.53 2700, 6.29 2347, 7.23
Cells to deepest sink        11         11         10         11
Clock group (mW)             40.8       33.2       32.2       32.8
Workload power (mW)          223.4      214.9      n/a        n/a
Skew, slow corner (ns)       0.579      0.459      0.527      0.679
Leads failed                 5          0          8          1
Clock-pin slew, typical (ps) 58.9       93.2       95.2       93.0
Worst setup, func (ns)       +0.465     +0.405     +0.421     +0.441
Worst hold, func (ns)        +0.100     +0.100     +0.100     +0.100
============================ ========== ========== ========== ==========

B kept ``sg13g2_buf_16`` for the root alone. It saved 1 mW more but moved
the SRAM clock pins off their taps, and eight leads failed. C let clusters
span 120 um. Its leaves held 7.2 sinks, but the longer leaf wires took back
all but 0.4 mW, and the tree spread to 0.48 ns, so the skew failed. A was
chosen.

3 Chosen tree after routing
===========================

The chosen tree was routed with no router violation. Its final figures are
given in the following table beside those of the stock tree on the same
placement.

============================ ================ ================
Figure                       Stock            A
============================ ================ ================
Skew, slow corner (ns)       0.879 (fails)    0.504
Skew, fast corner (ns)       0.330            0.203
Leads failed                 5                4
Worst setup, func (ns)       +0.171           +0.411
Worst hold, func (ns)        +0.064           +0.111
Worst hold, capture (ns)     +0.032           +0.066
============================ ================ ================

``make check-lead`` fails on four SRAMs of the chosen tree::

  u_line_buffer.memory[2].u_sram.u_macro   56  2.110  2.302  0.192  0.174  0.229  FAIL
  u_line_buffer.memory[3].u_sram.u_macro   56  2.110  2.299  0.189  0.161  0.229  FAIL
  u_line_buffer.memory[5].u_sram.u_macro   56  2.056  2.250  0.193  0.185  0.202  FAIL
  u_tile_accumulator.u_sums_a.u_macro      64  2.181  2.366  0.186  0.074  0.256  FAIL

The stock tree fails five leads by more (0.143 to 0.158 ns), and its core
skew of 0.879 ns fails too. The lead step sets each lead on global routes, and routing and repair then
moved the leads by -0.05 to +0.02 ns. The lead step only taps tree nets with
fewer than eight loads, and fuller leaves leave it fewer of them.

Sign-off's power check on the chosen tree's final layout gave these figures::

  power_mw=215.88  clock_power_mw=32.42  sequential_power_mw=112.65
  combinational_power_mw=32.49  macro_power_mw=38.32

Against the 223.7 mW of release 1.2 the clock network fell by 7.4 mW and
the total by 7.8 mW.

4 Flow power against sign-off
=============================

The flow's figure is compared with sign-off's in the following table. The
release 1.2 row prices release 1.2's routed layout on global-route wires with
the workload run on its own netlist.

=============================== =========== =========== ===========
Layout                          Flow (mW)   Sign-off    Difference
=============================== =========== =========== ===========
Release 1.2, routed             224.24      223.69      +0.25%
Chosen tree, clock tree stage   214.94      215.88      -0.44%
=============================== =========== =========== ===========

On release 1.2 the groups agree within 0.8 mW: sequential 113.0 against
113.3, clock 40.6 against 39.8, combinational 32.4 against 32.2 and macros
38.29 against 38.32. At the clock tree stage the combinational group reads
2.5 mW low, since routing and repair add buffers later.

5 Not checked
=============

Sign-off's clocks and slack checks passed on the chosen tree's final layout
(24 and 57 items), with a clock-pin slew of 90.4 ps at the typical corner,
setup +0.411 ns and hold +0.067 ns. The full sign-off run, scan shift and
capture, equivalence and the other layout checks were not run on it. The tree was
not tried with the clock gates that the RTL will add.
