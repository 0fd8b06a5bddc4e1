.. ============================================================================
.. reset_mends.rst : release 2.0.2, reset mends and the stage check
.. ============================================================================

==========================================
Release 2.0.2: reset mends and stage check
==========================================

1 Faults
========

Two faults of release 2.0.1 were in the RTL, and one in the checks that CI
runs on the layout.

A baseline read met by a core reset returned zeros. ``base_read_data`` in
``u_tile_statistics`` holds the word that the APB side loads into
``read_word`` once the synchronized acknowledge arrives. It was cleared by
``core_rst_n``, and its gate opened under ``~core_rst_n``. A core reset that
fell after the acknowledge had entered the synchronizer and before
``read_word`` loaded handed the APB side a cleared word, ``base_pending``
cleared as after a good read, and no error was raised. In silicon the clear
is asynchronous to ``pclk``, so the word could also be a mix of old bits and
zeros. The register now has no reset, and its gate opens on the read hold
alone.

The edge lanes' candidate tags ``candidate[5:14]`` were loaded by the lane
clock alone and had no reset. From a random start state a tag could be high
over stage registers that had never loaded, and the narrowed-load
assertions fired at the first advances of the first frame. A core reset did
not clear them. The tags now load on ``clk`` with the advance as enable and
are cleared by ``core_rst_n``.

The stage check counted only the router's markers and the functional mode's
slack. The wiring hook printed its count and nothing read it, no step
checked the supply pins, and the shift and capture modes' endpoint reports
were written but not judged. The stage check now runs a session of its own
on the final layout and judges opens and other wiring faults, supply pins
(on their nets and on the grid), unrouted and undriven nets, and setup and
hold of all three modes at both corners. The metal-only change refuses a
layout with wiring faults.

2 Tests
=======

The testbench's ``resets`` run sweeps ``rst_n`` across each cycle of a
baseline read, and the ``basic`` run of ``design.json`` starts from a random
state (``+verilator+rand+reset+2 +verilator+seed+3``). Both were run with
sign-off's bench check on the RTL before and after the mends, as given in
the following table.

============================== ============================================ ==============
Run                            Before (``48e0aed`` with the new testbench)  After
============================== ============================================ ==============
``test=resets,seed=7``         fail at sweep step 4: BASE_RDATA reads       pass
                               ``00000000_00000000``, stored word
                               ``00000000_3c5a0f96``
``test=basic``, random start   fail: ``stage14_loaded`` in lane 0           pass
bench, all runs                14 of 16 items                               16 of 16 items
============================== ============================================ ==============

Coverage (3 of 3 items) and the mutant check (2 of 2 items) passed on the
mended RTL. The survivors are mutants 5, 95, 104 and 109, numbered as in
release 2.0.1, and mutant 2 is set aside by the check.

Each new item of the stage check is refused on a bad input (``make
check-stage-layout-bad``, ``make check-stage-slack-bad``): copies of the final
layout with a net's wire removed or cut, a flip-flop's VDD pin taken off its
net, an SRAM's VDD vias removed and a filler moved off its rails, and
endpoint reports with negative shift setup, negative capture removal and no
hold groups.

3 Layout
========

Run 29 was the flow on the mended RTL, from synthesis on an empty build
folder. Its final stage first stopped in the routed SRAM lead step with
DRT-0073, no access point for the clock pins of line memories 2 and 3. The
step had moved both pins one tree level up. The old net had only lost a
sink, so the incremental route kept its wire over the pin, which shut the
pin in for the new net. Both nets' wires are now removed before the
incremental route, and the stage completed. The flow was then run again
from the floorplan at the commit that changed the router hooks, and gave
the same DEF and GDS, byte for byte.

The release run of run 29 (clean checkout of ``9edb007``, empty build
folder) ended SIGNOFF FAIL with 30 checks passed and the RTL check failed:
1,124 of 17,632 registers' next states differed, all in the edge lanes,
and ``candidate[11]`` to ``candidate[14]`` of the final netlist had no
partner in the RTL. Written from one process with a reset, the unpacked
array ``candidate[5:14]`` was read by the check as a memory, whose mapping
named the words from 0, so the tags were paired with the wrong bits. The
tags are now a packed vector ``[14:5]``. Run 30 is the flow on that RTL,
release 2.0.2's layout, and on it the RTL check passed 7 of 7 items, with
779 of 56,526 compare points resting on random cycles. Synthesis of the
packed tags also kept 13 fewer of the APB staging registers that hold the
coefficients of absent bands, which read as zero (17,005 registers on run
29, 16,992 on run 30).

The figures of run 30 against run 28, release 2.0.1's layout, and run 29
are given in the following table. The slack, power and wire figures are
sign-off's from the record runs, and the skew and leads the project's own
checks.

============================== ================== ================== ==================
Figure                         Run 28             Run 29             Run 30
============================== ================== ================== ==================
Synthesized cells (sign-off)   97,310             97,392             97,534
Setup, slow corner             +0.482 ns          +0.507 ns          +0.473 ns
Hold                           +0.059 ns          +0.095 ns          +0.069 ns
Power on the workload          171.14 mW          169.71 mW          169.86 mW
Wire length                    7.775e6 um         7.572e6 um         7.539e6 um
Core skew, slow / fast         0.602 / 0.327 ns   0.538 / 0.276 ns   0.531 / 0.293 ns
Clock tree spread, slow        0.410 ns           0.312 ns           0.328 ns
SRAM leads outside 0.2-0.3 ns  2                  4                  2
============================== ================== ================== ==================

The skew passes again. On run 30 the lead step stopped after its three
rounds of changes with ``u_line_buffer.memory[3]`` at 0.166 ns and
``memory[4]`` at 0.304 ns. One step moves a lead by 0.12 to 0.18 ns and the
window is 0.1 ns wide, so memory 3 swung from 0.171 to 0.348 ns and back to
0.166 ns. The two are listed in ``signoff/pending``.

The stage check on run 30 passed 11 of 11 items. The excerpt follows.

::

  check_stage: pass    fescue_dfm:slack:func           setup WNS 0.473 ns, hold WNS 0.069 ns
  check_stage: pass    fescue_dfm:slack:shift          setup WNS 6.309 ns, hold WNS 0.112 ns
  check_stage: pass    fescue_dfm:slack:capture        setup WNS 15.323 ns, hold WNS 0.098 ns
  check_stage: pass    fescue_dfm:routing:opens        0 opens
  check_stage: pass    fescue_dfm:grid:pins            1217231 supply pins of 608610 instances, 0 off VDD and VSS, 0 instances unpowered
  check_stage: pass    fescue_dfm:routing:unrouted     0 of 120948 nets of two or more pins have no wire

4 Proof against revision 2
==========================

With the mends the netlist no longer resets like revision 2's RTL. On run
29's synthesized netlist the proof against revision 2 found no relation
between the registers and ended with no answer after 2,378 s. Revision 2's
copy now takes the same two changes (``equiv/reset_mends.patch``) before its
synthesis, and the proof ended EQUIVALENT at all 3,212 compare points, with
its points check passing (6 of 6), on run 29's and on run 30's
synthesized netlists.

5 Release run
=============

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of
``6eb9ab3`` with an empty build folder, on 8 threads, in 69 min 0 s. The
sign-off command's closing lines follow.

::

  PASS  rtl          7 of 7 items passed, 1432 s
          note: not a full proof: 779 of 56526 compare points rest on 20000 random cycles
  PASS  gatesim      24 of 24 items passed, 1901 s
  PASS  mutants      2 of 2 items passed, 2044 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fescue_dfm: 31 passed; not applicable: frozen, levels, faults

The project's own parts followed. The layout checks failed on the listed
SRAM leads alone (8 of 9 passed). The scan shift (0 of 16 chains failed),
the capture test (0 of 14 checks failed), the four-state simulation (0
failed), the neutral ECO on the spares (15 of 15) and both proofs (the RTL
against the synthesized netlist and that netlist against the layout's, and
revision 2's RTL with the mends, 3,212 points) passed. The GDS and the
netlist match ``handoff/MANIFEST``. The whole-deck configuration was not
run on run 30.
