.. ============================================================================
.. rev2.rst : revision 2, a metal-only change of release 1.1
.. ============================================================================

===================================================
Run record: revision 2 on release 1.1's spare cells
===================================================

Revision 2 changes the drift event to fire on a loss of sharpness or a growth
of edge width alone, and sets the revision field of ID to 2 (specification,
sections 5.2 and 13). It is made on release 1.1's final database (commit
``2b006f9``, run 21) in the metal and via layers alone. The change file is
``eco/rev2/changes.txt`` and the RTL, model and testbench patches lie beside
it. ``make rev2-eco`` makes the change, and ``make rev2-signoff`` signs it
off with ``signoff/fescue_dfm_rev2.toml``.

1 Compare points
================

The patched RTL was synthesized (105,412 cells against release 1.1's
105,652) and release 1.1's synthesized netlist was proved against it register
by register (``make rev2-points``). Four of 54,143 compare points differ, and
the proof lists them completely. They are given in the following table.

============================================== ==========================================
Compare point                                  Function
============================================== ==========================================
``u_apb_registers.apb_prdata[8]`` next state   read data bit 8, ID bit 8 goes from 1 to 0
``u_apb_registers.apb_prdata[9]`` next state   read data bit 9, ID bit 9 goes from 0 to 1
``u_tile_statistics.tile_event`` next state    R0 EVENT of the tile
``u_tile_statistics.event_drift`` next state   drift event towards STATUS DRIFT and ``irq``
============================================== ==========================================

Both event registers take the same net, ``net34022``, the buffered output of
the AOI21 ``_168049_``, so the drift change is one change for both.

2 Cones and the nets reused
===========================

The cones of the four points were read in release 1.1's final netlist, and
the function of each candidate net was found by evaluating its cone with
the kit's cell functions on 12,800 random and boundary values (drifts near
the limits, limits of 0 and 0x7FFF, drifts of -32768 and 32767). The final
proof (section 5) covers every net below. The nets reused are given in the
following table.

=========================== ======================== ===================================================
Net                         Driver                   Function
=========================== ======================== ===================================================
``_058903_``                ``_147551_`` OAI21       ``DRIFT_S' > SHARP_LIMIT or DRIFT_W' > WIDTH_LIMIT``
``_070719_``                ``_159367_`` AOI221      ``DRIFT_W' < -WIDTH_LIMIT``
``_059282_``                ``_147930_`` OAI21       ``not (DRIFT_S' < -SHARP_LIMIT)``
``_070720_``                ``_159368_`` NOR2        ``not (_070719_ or _058903_)``, the AOI21's A1
``_024194_``                ``_112842_`` NAND2       ``not (address = 0x000)``
``_070631_``                ``_159279_`` AND2        read strobe: start, read, register mapped
``_085541_``                ``_174189_`` AOI221      one inverted half of read data bit 9's OR
=========================== ======================== ===================================================

In release 1.1 the event is ``not (_070720_ and _059282_)``, gated by the
write step and NO_DATA on B1. Synthesis had kept the two comparisons against
``-limit`` apart from the two against ``+limit``, whose OR is ``_058903_``.
Revision 2's event is exactly that OR, so no comparison had to be built: the
NOR2 ``_159368_`` has its input A moved onto a spare tie, so that it inverts
``_058903_`` alone, and the AOI21's A2 moves from ``_059282_`` onto the same
net as its A1. No sign bit was needed, because ``x > limit`` with a limit of
0 or more is false for every negative ``x``.

The ID constant has no net of its own, since synthesis folded it into the
read multiplexer. Bit 8 is cleared at address 0x000 by a spare NAND2 of the
read strobe and ``not (address = 0x000)``, which replaces the inverted strobe
on B1 of prdata[8]'s AOI21 ``_169497_``. Bit 9 is set at address 0x000 by a
spare MUX2 with its A0 left on its tie, which ANDs the half ``_085541_`` with
``not (address = 0x000)`` before A1 of prdata[9]'s AOI21 ``_174190_``.

3 Spares taken
==============

Two spares of cluster c098 and one tie of cluster c104 were taken, the
nearest of their kinds to the logic they serve. They are given in the
following table, with the distance between cell origins (Manhattan).

====================== ===================== ==================== =====================================
Spare                  Origin (um)           Serves               Distance
====================== ===================== ==================== =====================================
``spare_c098_nand2_0`` 1261.44, 820.26       ``_169497_`` AOI21   33 um (inputs from 193 and 250 um)
``spare_c098_mux2_0``  1272.48, 812.70       ``_174190_`` AOI21   76 um (inputs from 85 and 205 um)
``spare_c104_tie_2``   833.76, 846.72        ``_159368_`` NOR2    31 um
====================== ===================== ==================== =====================================

The tie had seven loads and has eight with the NOR2's input, the limit of
section 10.5. No spare flip-flop was taken, and no cell was added, removed,
moved or resized.

4 Routing
=========

The stage made 14 edits (10 on spare pins, 4 moves of logic-cell inputs)
and rerouted the 12 nets they touched, in 1 min 38 s on 8 threads. The
router left 0 violations and the antenna check 0, and the compare passed 24
of 24 items: the same 598,629 components in the same places, the same pins
and supply nets, and no net changed outside the 12 named. The router moved
the wires of three neighbouring nets to make way (``net17390``,
``u_apb_registers.staging[217]`` and ``[228]``) without changing their
pins, so the sign-off command's frozen check counts 15 nets rerouted. A
second run of the stage gave the same DEF, byte for byte. The wire
lengths of the touched nets are given in the following table.

=============================== ============ ============ =========================
Net                             Release 1.1  Revision 2   Change
=============================== ============ ============ =========================
``_024194_``                    107.3 um     321.9 um     + NAND2 B, MUX2 S
``_070631_``                    630.6 um     675.3 um     + NAND2 A
``_085541_``                    20.0 um      88.3 um      + MUX2 A1, - AOI21 A1
``eco_rev2_prdata8_strobe_n``   new          33.1 um      NAND2 Y to AOI21 B1
``eco_rev2_prdata9_half``       new          81.9 um      MUX2 X to AOI21 A1
``_070720_``                    7.8 um       8.3 um       + AOI21 A2
``net17617``                    55.1 um      53.9 um      - AOI21 B1
``spare_c104_tie_2_lo``         22.3 um      41.3 um      + NOR2 A
``spare_c098_tie_0_lo``         41.0 um      41.3 um      - NAND2 A, B
``spare_c098_tie_2_lo``         20.4 um      14.3 um      - MUX2 A1, S
``_059282_``, ``_070719_``      6.2, 10.8 um 0            left with their driver only
=============================== ============ ============ =========================

Every wire of the change lies on Metal1 to Metal5 and their vias, and
TopMetal1 is untouched.

5 Timing of the new paths
=========================

The flow timed the changed layout on the sign-off parasitics that it wrote
(``make rev2-final``, ``7_final.nets.rpt``). The worst path through each
touched net is given in the following table, setup at the slow corner and
hold at the fast one, in the func mode.

=============================== ===================== ============ =========== ==========
Net                             Endpoint              Clock        Setup (ns)  Hold (ns)
=============================== ===================== ============ =========== ==========
``_070720_``                    tile_event, event     clk 7.843    +2.345      +0.474
``eco_rev2_prdata8_strobe_n``   apb_prdata[8]         pclk 20.0    +13.887     +0.550
``eco_rev2_prdata9_half``       apb_prdata[9]         pclk 20.0    +13.536     +0.502
``_024194_``                    apb_prdata[8]         pclk 20.0    +14.283     +0.602
``_070631_``                    apb_prdata[19], [0]   pclk 20.0    +13.548     +0.544
``_085541_``                    apb_prdata[9]         pclk 20.0    +13.536     +0.502
``net17617``                    apb_prdata[19], [1]   pclk 20.0    +13.548     +0.615
=============================== ===================== ============ =========== ==========

The whole layout's worst slacks in the flow are unchanged at +0.488 ns setup
and +0.106 ns hold, and none of the new paths is among the worst 20 of any
mode (``runs/worst_paths_rev2.rst``).

6 Proofs
========

The project's two proofs ran on revision 2 (``make rev2-equiv``). The
patched RTL is equivalent to its synthesized netlist, and that netlist to
the changed layout's, register by register (54,143 compare points). The same
second step against release 1.1's synthesized netlist, which ``make equiv``
proves equal to release 1.1's RTL, fails on exactly the four points of
section 1 and on no other (``make rev2-equiv-base``). With one of the four
left out of the expected list, the compare is refused (``make
rev2-points-bad``).

7 Frozen base
=============

The first ``[frozen]`` table listed the layers that the change routes on,
Metal1 to Metal5 and Via1 to Via4, under ``layers``, and named the spares
taken under ``except``. The command failed it on exactly those nine layers,
because it holds the layers that it is given unchanged, and on the three
``except`` names, which matched no change. The table now keeps
``base_layers``, ``netlist``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, holds TopMetal1 and TopVia1 under ``layers``, and excepts the
two spares and the four logic cells whose inputs moved, which the netlist
item reports. It passed 9 of 9 items::

  PASS  frozen       9 of 9 items passed, 186 s
          note: netlist: frozen.except allows 6 changes

8 Sign-off
==========

``signoff run signoff/fescue_dfm_rev2.toml --record`` on the main build
ended SIGNOFF PASS with 31 checks passed in 31 min 26 s and wrote revision
2's 15 figures into ``runs/signoff.csv``. The ``--release`` run from a clean
clone at ``df28cf2``, after release 1.1's own, ended as follows::

  PASS  frozen       9 of 9 items passed, 572 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fescue_dfm-rev2: 32 passed; not applicable: levels, faults

The figures of the two revisions are given in the following table, from
their runs in the same release run.

============================== ============== ==============
Figure                         Release 1.1    Revision 2
============================== ============== ==============
Setup, func, slow              +0.487 ns      +0.487 ns
Hold, func and shift, fast     +0.107 ns      +0.107 ns
Hold, capture, fast            +0.056 ns      +0.056 ns
Power, workload, typical       223.7 mW       223.7 mW
Static drop, sign-off          0.041%         0.041%
Synthesized cells              105,641        105,401
Wire length                    7,484,470 um   7,484,910 um
Mutants caught                 29/30, 18/20   29/30, 18/20
============================== ============== ==============

The spare check on revision 2 counts the three taken cells as used. The
reach left for the next change is that of release 1.1 for every kind but the
MUX2, whose worst distance grew from 188.2 to 196.3 um (``rebuffer6577`` in
the consumers zone). The 200.8 to 205.0 um item of ``rebuffer1459`` stays
listed, since no metal-only change can move a spare.

Because revision 2's metal differs from release 1.1's, the whole-deck
configuration ran on its GDS too (``signoff/fescue_dfm_rev2_deck.toml``,
``--out build/signoff-rev2-deck``)::

  PASS  drc          3 of 3 items passed, 5290 s
          note: density was not checked
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS fescue_dfm-rev2-deck: 31 passed; not applicable: levels, faults, record

It ran the kit's 862 rules with no marker and took 88 min 27 s in all.

Not checked on revision 2: the Liberty models in a wrapper (release 1.1's
check was not run again, and the models differ by 3.2 ps at most), the
flow's correlation with sign-off, and the drift rule at a GAIN_SHIFT other
than 0 in the directed frames, and the density rules, which are the chip's.
