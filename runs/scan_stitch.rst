.. ============================================================================
.. scan_stitch.rst : scan flip-flops left off the chains
.. ============================================================================

=============================================
Runs 6 and 7: scan flip-flops left off chains
=============================================

1 Purpose
=========

Run 6 rebuilt the layout of run 5 from synthesis after an RTL fix in tile
statistics (105,652 cells) and ran the project's layout checks on it. Run 7
is the same flow with the stitch mended, built from a clean clone as CI
builds it.

2 Layout checks of run 6
========================

The results of the checks that the sign-off command does not make are given
in the following table. The timing checks read the routed netlist with the
flow's extraction at each corner, the current check reads the grid currents
at the default switching activity (0.57 W at the slow corner) with the chain
grid landing on every TopMetal1 strap, and the spacing check reads the
merged GDS.

====================== ================================================ ========
Check                  Figure                                           Result
====================== ================================================ ========
Core skew, slow        0.387 ns over 16,235 flip-flops, insertion       pass
                       2.04 to 2.24 ns
Core skew, fast        0.172 ns, insertion 0.89 to 0.98 ns              pass
Enable fan-out         worst +0.582 ns setup (slow), +0.365 ns hold     pass
                       (fast), 9 clock gates, 10 SRAMs, 237 registers
Current density        Metal5 at 64% of its limit, Via1 to Via4 at 40%  pass
TopMetal2 spacing      no TopMetal2 shape in the GDS, no marker         pass
Utilization            62.0% at floorplan, 64.6% routed                 pass
====================== ================================================ ========

The skew is taken from the latest late arrival to the earliest early one,
with the 5% derates and no credit for the common path, so it is larger than
the sign-off figure (0.260 ns on run 5).

3 Failing case
==============

The scan shift simulation of the routed netlist found 98 flip-flops without
a scan input, 56 of them ``sg13g2_sdfrbpq_1`` and 42 ``sg13g2_sdfrbpq_2``.
All 98 were ``sg13g2_sdfrbpq_2`` at placement: timing-driven global
placement had sized them up before the chains were stitched, and the stitch
took only ``sg13g2_sdfrbpq_1`` as a scan flip-flop. Later repairs sized some
of them down again. They include the coefficient digits of the band
filters, which have the largest fan-out in the design.

4 Fix
=====

The stitch and its check of flip-flops that no clock reaches now take every
drive strength of the scan flip-flop, so a flip-flop missed by the stitch
stops the placement stage.

5 Result
========

In run 7 every one of the 16,968 flip-flops is on a chain: the fifteen clk
chains hold 1,082 or 1,083 each and the pclk chain 733. The layout is
otherwise as before, as the following table shows.

========================================= ============== ==============
Figure                                    Run 6          Run 7
========================================= ============== ==============
Flip-flops on no chain                    98             0
Gcell edges over adjusted capacity        895            859
Detailed routing, violations left         0              0
Routed setup slack (flow extraction)      +0.456 ns      +0.399 ns
Routed hold slack (flow extraction)       +0.093 ns      +0.109 ns
Cell area with macros                     3 546 886 um2  3 554 757 um2
========================================= ============== ==============
