.. ============================================================================
.. clock_power.rst : clock network power, run 21 against run 20
.. ============================================================================

=======================================================
Run record: clock network power, run 21 against run 20
=======================================================

The block's clock network is the ``clk`` tree (16,235 flip-flops and 11
SRAM clock pins, 11,643 of these pins behind nine clock gates), the
``pclk`` tree (733 flip-flops) and the SRAM clock lead buffers. Sign-off puts
3.8 mW more power in it on run 21, the layout of release 1.1, than on
run 20, the layout of release 1.0.1 (``runs/spares.rst``, section 4). This
record traces that rise. No layout was changed.

1 Inputs and reproduction
=========================

Both runs were taken from the sign-off outputs of their ``--release`` runs,
whose power figures equal those of section 4 of ``runs/spares.rst`` to the
last digit. Sign-off computes power in one OpenROAD session on the exported
final layout, with the typical library (``sg13g2_stdcell_typ_1p20V_25C``),
the SRAM models of the same corner, its own typical-corner SPEF, the port
loads, and the activity of the ``workload`` test of the simulator, annotated
on every pin (100% of 444,928 pins in run 20 and of 448,223 in run 21). No
clock is defined in that session, so every net toggles at its simulated
rate, and gated branches toggle less than the root. The clock group of
sign-off holds every cell with a clock on an output pin in the func mode.

The same inputs were read again with ``openroad -no_splash -no_init -threads
2 -exit``: ``read_liberty``, ``read_db``, ``read_spef``, the port loads, the
activity, then ``report_power -digits 6``. The totals are given in the
following table.

====================== ================ ================ ================
Total power            Sign-off         Reproduced       Difference
====================== ================ ================ ================
Run 20                 220.3750 mW      220.3734 mW      -0.0016 mW
Run 21                 223.6919 mW      223.6906 mW      -0.0013 mW
====================== ================ ================ ================

The reproduced report of run 21 holds these lines::

  Sequential           1.055902e-01 7.734080e-03 1.204419e-05 1.133364e-01  50.7%
  Combinational        3.078920e-02 4.122629e-02 1.539829e-05 7.203089e-02  32.2%
  Macro                3.828748e-02 3.120263e-05 3.663287e-06 3.832234e-02  17.1%
  Total                1.746682e-01 4.899130e-02 3.110747e-05 2.236906e-01 100.0%

Sign-off's release run gives these lines for the same layout, the first two
from its log and the third from its ``report.json``::

  PASS  power        4 of 4 items passed, 1601 s
          note: activity comes from a run without cell delays, so glitch power is left out
  223.7 mW on the run test=workload, mode func, corner typ_1p20V_25C

The trees were then traced from the ``clk`` and ``pclk`` ports through
buffers and clock gates to the flip-flop and SRAM clock pins. Each traced
cell was priced with ``sta::instance_power``, and each clock net's pin and
wire capacitance read with the net's ``pin_capacitance`` and
``wire_capacitance`` after the SPEF. The traced cells are exactly the
sign-off clock group (3,831 cells in run 20, 3,768 in run 21), and their sums
are its figures, 36.044 and 39.807 mW.

2 Power by group
================

The clock network's power by group is given in the following table. Every
figure is from the reproduced sessions.

=============================== ======= ======= ========== ========== ==========
Group                           Cells   Cells   Run 20     Run 21     Change
                                run 20  run 21  (mW)       (mW)       (mW)
=============================== ======= ======= ========== ========== ==========
``clk`` buffers, ungated        962     977     10.009     11.151     +1.143
``clk`` buffers, gated branches 2,681   2,625   25.178     27.550     +2.372
``pclk`` buffers                174     147     0.782      1.007      +0.225
Clock gates (``slgcp_1``)       9       9       0.057      0.064      +0.007
SRAM clock lead buffers         5       10      0.017      0.034      +0.017
Total                           3,831   3,768   36.044     39.807     +3.763
Internal power of the total                     15.958     19.332     +3.374
Switching power of the total                    20.084     20.473     +0.389
Leakage of the total                            0.0012     0.0015     +0.0003
=============================== ======= ======= ========== ========== ==========

The power in the sinks is booked to them and not to the clock network. The
sequential group, which holds the flip-flops' clock pin power, moved from
113.355 to 113.336 mW, and the SRAM group stayed at 38.322 mW.

3 Tree cells by master
======================

The tree cells of each layout are given by master in the following table,
with their power. The middle column is run 20's final layout with the 1,192
tree buffers that its final stage resized set back to their masters at
routing (section 4), priced with ``replace_cell`` in the same session. It is
an estimate, since it keeps run 20's evened wires and the 249 clock pins
that the same step moved.

================ ================= ================== =================
Master           Run 20            Run 20, masters    Run 21
                                   at routing
================ ================= ================== =================
``buf_2``        1,975, 12.16 mW   956, 5.24 mW       1,468, 8.46 mW
``buf_4``        1,370, 13.29 mW   2,284, 21.31 mW    1,320, 13.27 mW
``buf_8``        393, 7.34 mW      444, 7.54 mW       822, 12.62 mW
``buf_16``       84, 3.20 mW       138, 5.42 mW       149, 5.40 mW
``slgcp_1``      9, 0.06 mW        9, 0.07 mW         9, 0.06 mW
Total            3,831, 36.04 mW   3,831, 39.58 mW    3,768, 39.81 mW
================ ================= ================== =================

The capacitance of the clock nets and the sinks is given in the following
table. The pin capacitance of the sinks is the nets' pin capacitance less
the inputs of the tree cells.

===================================== ============ ============
Item                                  Run 20       Run 21
===================================== ============ ============
Clock nets                            3,833        3,770
Wire capacitance                      47.53 pF     46.58 pF
Pin capacitance, tree cell inputs     15.09 pF     18.36 pF
Pin capacitance, sinks                50.96 pF     51.01 pF
Flip-flop clock pins, ``clk``         16,235       16,235
Flip-flop clock pins, ``pclk``        733          733
SRAM clock pins                       11           11
Spare flip-flops, ``CLK`` tied low    none         126
===================================== ============ ============

4 Cause
=======

The rise lies in the tree buffers, and nine tenths of it is internal power.
Run 21's tree drives the same sinks with larger buffers: 822 ``buf_8`` and
149 ``buf_16`` against 393 and 84, and 1,468 ``buf_2`` against 1,975. The
larger inputs add 3.27 pF of pin capacitance, of which the wires give back
0.95 pF, so switching power rises by only 0.39 mW.

Run 20's final stage evened the routed tree out, as runs 18 to 20 did, and
run 21 keeps the routed tree as built (specification, section 10.4). The
DEF files of run 20 show what that step did. Between ``6_route.def`` and
``7_final.def``, 1,192 tree buffers changed master and none was added or
removed: 1,021 went from ``buf_4`` to ``buf_2``, 109 from ``buf_8`` to
``buf_4``, 55 from ``buf_16`` to ``buf_8``, and 7 went up one size. 249 clock
pins moved to another tree net. The router's log of that stage counts the
same 1,441 changes in the round that it kept, which took the routed ``clk``
skew from 531.4 to 356.7 ps. Slowing the early branches by smaller buffers
also cut their internal energy. Run 21's tree has the same masters at the
tree stage, at routing and in the final layout, because nothing resizes it
after the tree stage.

Setting run 20's 1,192 buffers back to their masters at routing raises its
clock network from 36.04 to 39.58 mW, so about 3.5 mW of the rise is the
dropped evening step. An older sign-off output of run 18's layout, whose tree
has the same cells and masters as run 20's tree at routing (26 of 3,831
placed elsewhere), read 39.48 mW for the clock group and agrees. The other
0.23 mW is the difference between the two trees as built on different
placements: the ``pclk`` tree gives +0.22 mW, the five extra lead buffers
+0.02 mW, and the ``clk`` tree about nothing.

5 Judgement
===========

The rise is an expected consequence of run 21's changes and not a defect.
The sinks are the same in number and capacitance, the clock wire is 0.95 pF
shorter, and the inputs and the method of analysis are the same for both
runs. The spares play no part: the 126 spare flip-flops have their ``CLK`` on
``sg13g2_tielo`` cells, and the 1,638 spare and tie cells draw 0.25 uW of
leakage and no dynamic power. The row segments and the new tap search act
only through the placement that the tree is built on, and that accounts for
0.23 mW at most. The 3.5 mW is what run 20's evening step saved as a side
effect of adding delay with smaller buffers. It was dropped because it moved
three SRAM clock leads out of their window (``runs/spares.rst``, section 3),
and the statement of work sets no power target.

6 Not checked
=============

The following were not checked.

- The estimate of section 3 keeps run 20's evened wires and moved pins. A
  rebuild of run 20 without the evening step was not made.
- Power was analysed at the typical corner only, as sign-off does, and the
  activity comes from a simulation without cell delays, so glitch power is
  left out.
- Why the tree stage chose more ``buf_8`` on run 21's placement was not
  traced, and no tree with smaller buffers was tried against the skew, the
  clock slew and the SRAM lead window.
- With the func clocks defined, ``report_power`` books the tree to its own
  clock group, 37.46 mW in run 20 and 41.22 mW in run 21 (+3.76 mW), but its
  totals rise to 226.55 and 229.87 mW. That difference from the sign-off
  method was not traced.
