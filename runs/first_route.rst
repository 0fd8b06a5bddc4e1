.. ============================================================================
.. first_route.rst : first routed layout and its sign-off timing
.. ============================================================================

================================================
Run 3: first routed layout at ``BAND_COUNT`` = 4
================================================

1 Purpose
=========

The run takes the placement of run 2 through the clock tree, global and
detailed routing and the repair of the routed layout, and holds the result
to the sign-off checks of timing, electrical limits, clocks, routing and
antennas. The flow repaired the routed layout on extracted wires with no
margin.

2 Figures
=========

The figures of each stage are given in the following table. Slacks are at
the slow corner for setup and the fast corner for hold.

============================ ============ ============ ============
Stage                        Setup (ns)   Hold (ns)    Area (um2)
============================ ============ ============ ============
Clock tree                    0.000       +0.100       3 845 445
Global route                 -3.160       +0.027       3 851 683
Routed repair, fill          +0.065       +0.066       3 853 971
Sign-off extraction          -0.055       +0.010
============================ ============ ============ ============

Detailed routing closed in 4.4 minutes on 8 threads with no router
violation, and global routing left no gcell edge over its real capacity
(5,432 edges over the adjusted capacity, all with free tracks). The clk tree
has 17,800 sinks at 1.97 to 2.24 ns of latency with 270 ps of skew in the
tree, and 480 ps between registers with the derates. Sign-off passed the
routing, antenna and clock checks.

3 Failing paths
===============

At global route the worst path ran from the row select of the input stage
into the window through an ``sg13g2_inv_1`` that drove 0.51 pF with a slew
of 3.2 ns, because no repair of slew and load ran after the routes had made
its net longer.

::

  2    0.508    3.171    1.951    5.505 ^ rebuffer36307/Y (sg13g2_inv_1)
                                    -3.160   slack (VIOLATED)

After the routed repair, sign-off found four endpoints missing setup at the
slow corner, all in the read multiplexer of the record FIFO:

::

  fail setup/func/slow_1p08V_125C: -0.055438 ns (at least 0),
  u_tile_statistics.read_pointer[1]$_DFFE_PP0P_/Q to u_tile_statistics.rec_data[52]$_DFFE_PP0P_/D

The path holds two ``sg13g2_inv_1`` cells driving 278 fF and 208 fF with
slews of 1.7 and 1.4 ns. Sign-off also found two pins over their slew limit
and twelve over the 300 fF load limit at the slow corner, and one SRAM
write-enable pin 0.5 ps over its slew limit at the fast corner.

4 Diagnosis and fix
===================

Sign-off extracts the slow corner with the kit's maximum RC, about 11% over
the rules that the flow extracts with, so a repair that ends at zero slack
and at the limits leaves misses of that size. Its setup read 0.12 ns worse
than the flow's on the worst path. The routed repair now aims at 0.15 ns of
setup slack and keeps 10% of every slew and load limit in hand, and the
global-route stage repairs slew and load before it repairs timing.

5 Not covered
=============

The run was made before ``BAND_COUNT`` became 3, so its netlist is no longer
the design's. DRC, LVS, IR drop and the checks that need the testbench were
not run on it.
