.. ============================================================================
.. port_fanout.rst : port buffer and clock fan-out at sign-off
.. ============================================================================

=================================================
Runs 7 to 9: port buffer and clock fan-out misses
=================================================

1 Purpose
=========

Runs 7 to 9 hold the layout with full scan chains to the sign-off checks of
slack, electrical limits, clocks, routing, antennas, placement, macros and
grid. Each of runs 7 and 8 failed one electrical rule, and the run after it
mends that rule.

2 Failing cases
===============

In run 7 the sign-off command found one input with no buffer at its pin:

::

  FAIL  electrical   18 of 19 items passed, 515 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

Placement had left a buffer behind ``presetn``, and the setup repair after
the clock tree took it out as one that did not pay. The placement stage now
sets the router's option that keeps port buffers through every later repair
(``tools/pnr_hooks.tcl``), and in run 8 ``presetn`` keeps its buffer to the
end.

In run 8 one clock buffer drove nine loads against the kit's limit of
eight, in both modes and at every corner:

::

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_7_0_0_clk/X 9 (at most 8)

The SRAM clock lead had moved a clock pin onto a tree net that already held
eight loads, while the leaf buffer it left still drove other loads. A move
up the tree is now refused where it would add a load to a full net.

3 Figures
=========

The sign-off figures of the three runs are given in the following table.

============================ ============ ============ ============
Figure                       Run 7        Run 8        Run 9
============================ ============ ============ ============
Setup slack (func, slow)     +0.141 ns    +0.156 ns    +0.018 ns
Hold slack (func, fast)      +0.089 ns    +0.062 ns    +0.068 ns
Clock skew                   0.301 ns     0.212 ns     0.236 ns
Electrical items failing     1            6            0
Router violations            0            0            0
============================ ============ ============ ============

Every item of the eight checks passed on run 9, but its setup slack is
0.41 ns below the flow's own figure (+0.429 ns), a wider gap than the
0.15 ns margin of the routed repair allows for. Run 9 also passed the
project's own layout checks. The core skew is 0.423 ns
at the slow corner (insertion 1.85 to 2.09 ns) and 0.213 ns at the fast one.
The worst advance-enable paths meet setup by 0.822 ns and hold by 0.341 ns.
The densest supply metal is Metal5 at 64% of its DC limit and the via arrays
at 40%. The GDS holds no TopMetal2, and the layout fills 64.6% of the core
against 62.0% at the floorplan.

The SRAM clock pins lead their balanced arrival by 0.11 to 0.34 ns, eight of
the eleven by 0.2 ns or more. The other three could move no further up the
tree without a longer lead or a full net.

4 Not covered
=============

DRC, LVS, power, IR drop with the testbench workload and the netlist checks
of the sign-off command were not run. At the default switching activity
(0.52 W at the slow corner) the grid drops 3.6% on VDD and 4.1% on VSS,
above the 3% limit, and the current check does not see the TopMetal1
straps, which it takes as the sources.
