.. ============================================================================
.. signoff_closing.rst : whole sign-off runs 11, 15 and 18
.. ============================================================================

==========================================
Runs 11 to 18: whole sign-off runs
==========================================

1 Purpose
=========

This record follows the first whole sign-off run (``signoff_full.rst``)
through the runs that closed the open items: DRC, the run record, the
slow-corner drop, and one electrical limit. Each whole run was made with
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, which rebuilds what changed,
runs ``signoff run signoff/fescue_dfm.toml`` in full (both modes, slow, typical
and fast corners) and then the project's own layout checks, scan shift
simulation and four-state simulation.

2 Run 11
========

Run 11 is the layout of run 10 judged by a whole run at commit ``10b1c2d``,
with the kit's DRC deck on its main rules (``[decks] extra_rules = false``).
Every check passed except two rows of the open list under which nothing
failed any more, ``fescue_dfm:drc`` and ``fescue_dfm:record``; the command
fails such rows until they are removed. DRC passed its three items. Setup
slack was +0.018 ns and hold +0.068 ns. The project's own checks were not
run to the end on this layout, because the flow had changed by then.

3 Run 15
========

Run 15 is the flow at commit ``3e277e2``: TopMetal1 straps at a 36 um pitch
and the SRAM clock leads set on global routes (specification, sections 10.2
and 10.3). The whole run ended as follows (report lines, notes shortened):

::

  FAIL  electrical   17 of 19 items passed, 451 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer29893/Y 305 fF (at most 300)
          fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst rebuffer29893/Y 305 fF (at most 300)
  PASS  slack        36 of 36 items passed, 458 s
  PASS  drc          3 of 3 items passed, 1548 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  figures: ... setup_slack_ns=0.13912 hold_slack_ns=0.086379 ...
  SIGNOFF FAIL fescue_dfm (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The project's layout checks passed 6 of 6: core skew 0.497 ns at slow and
0.223 ns at fast (limit 0.6 ns), SRAM clock leads 0.203 to 0.282 ns, every
enable path met, no DC current over 46% of its limit, a slow-corner drop of
1.90% on VDD and 1.80% on VSS, no TopMetal2, and 64.7% routed utilization.
The scan shift simulation flushed all 16 chains (16,968 flip-flops), and the
four-state simulation found no unknown output after reset, on the RTL and on
the final netlist.

4 Cause and fix of the capacitance miss
=======================================

``rebuffer29893`` is an ``sg13g2_inv_1`` that setup repair put on a 0.5 mm
net from the line buffer's read capture registers. Sign-off's slow corner
loads each wire with the extraction rules' capacitance times 1.12, while the
routed repair of the flow kept only 10% under each limit.

- Run 16 raised that margin to 15% on the routed layout alone (built with 4
  threads). Sign-off's electrical check passed, but setup fell to +0.010 ns
  on ``u_pixel_input.memory_address_q[1]`` to the ``A_ADDR[1]`` pin of
  ``u_line_buffer.memory[4]``. The flow read +0.774 ns on the same path: its
  stages, weak inverters left by setup repair before routing, ran at 0.7 to
  1.3 ns of slew, where 12% more load costs far more delay than on sharp
  nets. With the kit's 2.5 ns slew limit, 1,737 pins of that layout were over
  1.0 ns and 4,934 over 0.75 ns.
- Run 17 set a 0.75 ns slew limit for every stage. It changed the placement
  and the clock tree, and the SRAM clock lead search then left four leads at
  0.38 to 0.42 ns and two at 0.186 and 0.194 ns, outside the window of 0.2 to 0.3 ns, so
  it was stopped after the clock tree.
- Run 18 sets the 0.75 ns limit from global routing on (commit ``840e0fc``),
  with the 15% margin on the routed layout. Placement and the clock tree are
  those of run 15. Its first build, judged by sign-off's electrical, slack,
  routing and antenna checks alone, passed them with setup +0.066 ns and hold
  +0.054 ns; the leads were 0.208 to 0.292 ns and the drop 1.71% on VDD and
  1.80% on VSS.

5 Run 18
========

Run 18 is the flow at commit ``840e0fc``, rebuilt from global routing by
``make signoff`` at ``444c308``. The rebuilt netlist is the same file as that
of its first build. The whole run ended as follows (report lines, passed
checks and notes shortened):

::

  PASS  coverage     3 of 3 items passed, 100 s
  PASS  equiv        6 of 6 items passed, 284 s
  PASS  electrical   19 of 19 items passed, 358 s
  PASS  slack        36 of 36 items passed, 364 s
  PASS  clocks       16 of 16 items passed, 631 s
  PASS  routing      6 of 6 items passed, 1009 s
  PASS  ir           2 of 2 items passed, 1242 s
  PASS  lvs          11 of 11 items passed, 1274 s
  PASS  mutants      2 of 2 items passed, 1319 s
  PASS  drc          3 of 3 items passed, 1352 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  PASS  rtl          7 of 7 items passed, 1578 s
          note: not a full proof: 1031 of 56480 compare points rest on 20000 random cycles (...)
  figures: bench_cycles=1.4955e+05 bench_pixels_per_cycle=2 synth_cells=1.0564e+05 die_area_um2=5.6118e+06
           core_area_um2=5.4928e+06 cell_area_um2=2.1143e+06 wire_length_um=7.685e+06 power_mw=223.23
           period_ns=7.843 setup_slack_ns=0.066282 hold_slack_ns=0.054058 timed_endpoints=70757
           exceptions=18 excepted_endpoints=1414 max_delays_ns=7.843
  SIGNOFF PASS fescue_dfm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are in ``runs/signoff.csv``, written by the run (``--record``).
Other items of the report:

================= ==========================================================
Item              Result
================= ==========================================================
coverage          100% of 1,234 lines, 99.2% of 389 branches
mutants           29 of 30, and 18 of 20 in control logic
equiv             16,968 registers and 100 outputs proved equal to synthesis
clock-pin slew    57 ps at typical (limit 150 ps)
port skew, clk    0.248 ns at slow (limit 0.5 ns)
ir                0.038% on VDD, 0.050% on VSS, typical corner, workload
lvs               614,389 instances, 125,118 nets, 223 ports, no fault
routing           0 opens, 0 shorts, 0 rule violations in 125,116 nets
================= ==========================================================

The project's own checks in the same ``make signoff`` all passed
(``signoff: 0 of 3 parts failed``):

================= ==========================================================
Check             Result
================= ==========================================================
core skew         0.558 ns at slow, 0.228 ns at fast (limit 0.6 ns)
SRAM clock lead   0.208 to 0.292 ns (window 0.2 to 0.3 ns)
enable fan-out    12 of 12, worst +0.344 ns setup, +0.378 ns hold
DC current        worst Metal5 at 45.5% of its limit, Via1 at 27.8%
static drop       1.71% on VDD, 1.80% on VSS, slow corner (limit 3%)
TopMetal2         no shapes
utilization       62.0% at floorplan, 64.9% routed
scan shift        16 of 16 chains flushed
four-state        no unknown after reset, RTL and final netlist
================= ==========================================================

The enable fan-out report of this run is ``runs/enable_fanout.rst``, and
``runs/layout.png`` is the picture of this layout.

6 Not covered
=============

- The kit's extra DRC rules and the density rules were not run. The extra
  rules had not finished after 90 minutes in run 9, so the sign-off
  configuration sets ``[decks] extra_rules = false``; the command then notes
  that the extra rules were not run and passes the check on the main rules.
- The RTL check proves all but 1,035 of 56,480 compare points; those rest on
  20,000 random cycles (the band filters' cross products).
- Three mutants survive the bench: 5, 96 and 108. The review record,
  section 4, argues why no port can show them.
- The bench check took 47 s in run 15, building included; the bench entry
  of ``design.json`` gives 25 seconds.
