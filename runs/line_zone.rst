.. ============================================================================
.. line_zone.rst : routing closure over the line-buffer columns
.. ============================================================================

===================================================
Runs 4 and 5: routing closure over the line buffers
===================================================

1 Purpose
=========

Run 4 was the first at ``BAND_COUNT`` = 3 (105,208 synthesized cells, die
4732.3 x 1184.4 um at 61.9%), with the SRAM clocks led up the tree and slew
and load repaired at global route. Its detailed routing did not converge and
was stopped. Run 5 repeats it with soft placement blockages in the
line-buffer zone and the read-capture flip-flops moved to their SRAM pins.

2 Failing case
==============

Run 4's detailed routing fell from 7,101 violations to about 300 in nine
minutes and then stayed between 200 and 300, so it was stopped at 305. The
last report held 165 markers, 84 on Metal5 and 78 on TopMetal1, nearly all
between x = 3200 and 4600 um, over the line-buffer columns:

::

  ('Metal Spacing', 95), ('Short', 58), ('Same Net', 12)
  [INFO DRT-9983] At work: pass 428 of this start (iteration 7), 232 violations before it

The placement explained it. Of the edge lanes' register area, 43% (115,000
of 266,000 um2) lay in the line-buffer zone, in the 250 um band above the
columns and in the SRAM channels, where the rows were free. The wires from
there to the window and the tile accumulator must cross the macros, which
block Metal1 to Metal4, on Metal5 and TopMetal1 alone. The read-capture
flip-flops had also drifted from their SRAMs: at global route the worst
setup path (-1.690 ns) was a line-buffer read bit whose buffer drove
0.415 pF, about 2 mm of wire, with a slew of 2.6 ns.

3 Fix
=====

The floorplan now puts soft blockages over both channels of each column
pair, the 40 um gap between the columns and the band above them, leaving a
60 um strip under the pixel pins, and over the tile-sum channel. After
global placement, each flip-flop that captures an SRAM output (625 of them)
is moved with any buffer before it to the first row outside the keep-out in
line with its pin, and the legalizer, which ignores soft blockages, spreads
them over the channel.

4 Figures
=========

The two runs are compared in the following table.

====================================== ============== ==============
Figure                                 Run 4          Run 5
====================================== ============== ==============
Gcell edges over adjusted capacity     5,400 or more  1,543
Gcell edges over real capacity         0              0
Setup WNS at global route              -1.690 ns      met
Detailed routing                       305, stopped   0 in 67 s
Routed setup slack (flow extraction)   not reached    +0.432 ns
Routed hold slack (flow extraction)    not reached    +0.093 ns
Cell area with macros                  3 589 093 um2  3 551 721 um2
Final utilization                      not reached    64.7%
====================================== ============== ==============

The SRAM clock pins of run 5 lead their balanced arrival by 0.15 to
0.33 ns, nine of the eleven by 0.19 ns or more. The clk tree reaches 16,232
sinks at 1.76 to 2.05 ns with 290 ps of skew in the tree, and 480 ps between
registers with the derates. The routed layout of run 5 holds 122,789 cells
and macros besides fill, four of them antenna diodes.

5 Sign-off checks
=================

The sign-off command checked run 5 for slack, electrical limits, clocks,
routing, antennas, placement, macros and the supply grid, and every item of
these checks passed. Its closing lines were:

::

  figures: die_area_um2=5.605e+06 core_area_um2=5.4861e+06 cell_area_um2=2.0998e+06
  wire_length_um=7.4523e+06 period_ns=7.843 setup_slack_ns=0.12122 hold_slack_ns=0.06796

The worst setup slack was +0.121 ns (func, slow corner) and the worst hold
slack +0.068 ns (func, fast corner). The clock skew was 0.260 ns, the port
skew 0.170 ns, the largest clock-pin slew at the typical corner 56 ps, and
the router's checker found no violation. The sign-off setup slack is 0.31 ns
below the flow's own, so the 0.15 ns margin of the routed repair is not
spare.

6 Not covered
=============

DRC, LVS, IR drop, power and the checks of netlist, equivalence and
crossings were not run on run 5. A later look at its netlist found 98 scan
flip-flops on no chain (see the run table, run 6).
