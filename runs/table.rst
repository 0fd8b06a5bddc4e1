.. ============================================================================
.. table.rst : runs of the Fescue-DFM layout
.. ============================================================================

==========
Run table
==========

Each run of the layout flow that decided something is listed in the
following table, with its record in this folder. Slacks are at the slow
corner with the 5% derates and the clock uncertainty, hold at the fast
corner, before hold repair where the stage has none. Area is the cell area
with macros. Overflow is that of global placement, or of global routing
against the real capacity of the gcell edges. DRC counts router violations,
and the sign-off rows are those of the sign-off command's own extraction.
Runs 1 to 3 are at ``BAND_COUNT`` = 4 and the later ones at 3.

========== ========== ========= ========= ========= ======== ===== =========== ====================
Run        Stage      WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2)  Record
========== ========== ========= ========= ========= ======== ===== =========== ====================
1          placement  -0.108    -0.188    -0.615    0.099    n/a   3 772 106   first_placement.rst
1          clock tree  0.000     0.000     0.100    n/a      n/a   3 831 827   first_placement.rst
2          placement  +0.107     0.000    -0.647    0.099    n/a   3 783 286   top_placement.rst
3          gl. route  -3.160    -19.983   +0.027    0        n/a   3 851 683   first_route.rst
3          final      +0.065     0.000    +0.066    0        0     3 853 971   first_route.rst
3          sign-off   -0.055    -0.130    +0.010    n/a      0     n/a         first_route.rst
4          gl. route  -1.690    -6.293    +0.100    0        n/a   3 589 093   line_zone.rst
4          det. route n/a        n/a       n/a      0        305   3 589 093   line_zone.rst
5          placement  -0.299    -2.783    -0.439    0.160    n/a   3 496 527   line_zone.rst
5          clock tree  0.000     0.000    +0.100    n/a      n/a   3 543 172   line_zone.rst
5          gl. route  +0.355     0.000    +0.100    0        n/a   3 549 936   line_zone.rst
5          final      +0.433     0.000    +0.093    0        0     3 551 721   line_zone.rst
5          sign-off   +0.121     0.000    +0.068    n/a      0     3 551 721   line_zone.rst
6          gl. route  +0.514     0.000    +0.100    0        n/a   3 545 075   scan_stitch.rst
6          final      +0.456     0.000    +0.093    0        0     3 546 886   scan_stitch.rst
7          placement  -0.012    -0.012    -0.456    n/a      n/a   3 495 018   scan_stitch.rst
7          clock tree +0.271     0.000    +0.100    n/a      n/a   3 543 651   scan_stitch.rst
7          gl. route  +0.313     0.000    +0.100    0        n/a   3 553 454   scan_stitch.rst
7          final      +0.399     0.000    +0.109    0        0     3 554 757   scan_stitch.rst
7          sign-off   +0.141     0.000    +0.089    n/a      0     3 554 757   port_fanout.rst
8          final      +0.384     0.000    +0.077    0        0     3 551 433   port_fanout.rst
8          sign-off   +0.156     0.000    +0.062    n/a      0     3 551 433   port_fanout.rst
9          gl. route  +0.329     0.000    +0.100    0        n/a   3 550 480   port_fanout.rst
9          final      +0.429     0.000    +0.077    0        0     3 550 513   port_fanout.rst
9          sign-off   +0.018     0.000    +0.068    n/a      0     3 550 513   port_fanout.rst
9          whole s.o. +0.018     0.000    +0.068    n/a      0     3 550 513   signoff_full.rst
10         final      +0.429     0.000    +0.077    0        0     3 550 513   signoff_full.rst
11         whole s.o. +0.018     0.000    +0.068    n/a      0     3 550 513   signoff_closing.rst
15         gl. route  +0.205     0.000    +0.100    0        n/a   3 548 290   signoff_closing.rst
15         final      +0.215     0.000    +0.091    0        0     3 551 202   signoff_closing.rst
15         whole s.o. +0.139     0.000    +0.086    n/a      0     3 551 202   signoff_closing.rst
16         final      +0.215     0.000    +0.091    0        0     3 551 398   signoff_closing.rst
16         sign-off   +0.010     0.000    +0.086    n/a      0     3 551 398   signoff_closing.rst
17         clock tree +0.440     0.000    +0.100    n/a      n/a   3 557 301   signoff_closing.rst
18         gl. route  +0.390     0.000    +0.100    0        n/a   3 559 933   signoff_closing.rst
18         final      +0.171     0.000    +0.076    0        0     3 566 217   signoff_closing.rst
18         sign-off   +0.066     0.000    +0.054    n/a      0     3 566 217   signoff_closing.rst
18         whole s.o. +0.066     0.000    +0.054    n/a      0     3 566 217   signoff_closing.rst
19         gl. route  +0.231     0.000    +0.098    0        n/a   3 591 478   closure.rst
19         final      +0.340     0.000    +0.065    0        0     n/a         closure.rst
19         sign-off   +0.341     0.000    +0.065    n/a      0     n/a         closure.rst
20         gl. route  +0.231     0.000    +0.098    0        n/a   3 591 478   closure.rst
20         final      +0.360     0.000    +0.078    0        0     3 594 886   closure.rst
20         sign-off   +0.362     0.000    +0.085    n/a      0     3 594 886   closure.rst
20         whole s.o. +0.362     0.000    +0.085    n/a      0     3 594 886   closure.rst
20         release    +0.362     0.000    +0.085    n/a      0     3 594 886   records.rst
20         release    +0.362     0.000    +0.085    n/a      0     3 594 886   records.rst
20         capture    +22.022    0.000    +0.042    n/a      0     3 594 886   capture.rst
20         record 3   +0.362     0.000    +0.042    n/a      0     3 594 886   capture.rst
20         release    +0.362     0.000    +0.042    n/a      0     3 594 886   capture.rst
21a        final      +0.409     0.000    +0.093    0        0     n/a         spares.rst
21         placement  -0.135    -1.151    -0.452    0.099    n/a   3 516 518   spares.rst
21         clock tree  0.000     0.000    +0.100    n/a      n/a   3 560 915   spares.rst
21         gl. route  +0.183     0.000    +0.096    0        n/a   3 610 894   spares.rst
21         final      +0.488     0.000    +0.106    0        0     3 619 850   spares.rst
21         whole deck +0.487     0.000    +0.056    n/a      0     3 619 850   drc_deck.rst
21         record     +0.487     0.000    +0.056    n/a      0     3 619 850   spares.rst
21         release    +0.487     0.000    +0.056    n/a      0     3 619 850   spares.rst
R2         change     +0.488     0.000    +0.106    0        0     3 619 850   rev2.rst
R2         record     +0.487     0.000    +0.056    n/a      0     3 619 850   rev2.rst
R2         release    +0.487     0.000    +0.056    n/a      0     3 619 850   rev2.rst
R2         whole deck +0.487     0.000    +0.056    n/a      0     3 619 850   rev2.rst
25         placement  -0.661    -3.554    -0.468    0.099    n/a   3 432 929   power.rst
25         clock tree +0.413     0.000    +0.100    n/a      n/a   3 476 034   power.rst
25         gl. route  +0.119     0.000    +0.062    0        n/a   3 563 118   power.rst
25         final      +0.444     0.000    +0.091    0        0     3 577 794   power.rst
25         record     +0.445     0.000    +0.090    n/a      0     3 577 794   power.rst
25         release    +0.445     0.000    +0.090    n/a      0     3 577 794   power.rst
26         final      +0.517     0.000    +0.026    0        0     3 558 496   clock_trace.rst
27         gl. route  +0.300     0.000    -0.086    0        n/a   3 545 391   clock_trace.rst
27         final      +0.483     0.000    +0.062    0        0     3 549 765   clock_trace.rst
28         final      +0.483     0.000    +0.062    0        0     3 549 780   clock_trace.rst
28         release    +0.482     0.000    +0.059    n/a      0     3 549 780   clock_trace.rst
28         record     +0.482     0.000    +0.059    n/a      0     3 549 780   clock_trace.rst
29         placement  -0.810    -9.876    -0.456    0.099    n/a   3 433 693   reset_mends.rst
29         clock tree +0.439     0.000    +0.100    n/a      n/a   3 471 737   reset_mends.rst
29         gl. route  +0.387     0.000    +0.100    0        n/a   3 544 665   reset_mends.rst
29         final      +0.507     0.000    +0.095    0        0     3 554 222   reset_mends.rst
29         record     +0.507     0.000    +0.095    n/a      0     3 554 222   reset_mends.rst
29         release    +0.507     0.000    +0.095    n/a      0     3 554 222   reset_mends.rst
30         placement  -0.360    -1.721    -0.527    0.099    n/a   3 432 033   reset_mends.rst
30         clock tree +0.494     0.000    +0.100    n/a      n/a   3 468 070   reset_mends.rst
30         gl. route  +0.332     0.000    +0.067    0        n/a   3 549 094   reset_mends.rst
30         final      +0.473     0.000    +0.069    0        0     3 555 976   reset_mends.rst
30         record     +0.473     0.000    +0.069    n/a      0     3 555 976   reset_mends.rst
30         release    +0.473     0.000    +0.069    n/a      0     3 555 976   reset_mends.rst
========== ========== ========= ========= ========= ======== ===== =========== ====================

Run 19's global routing stage had the same script and inputs as run 20's,
which built it again. Run 19's final database was not kept, so its area is
not given. Run 20's whole sign-off row is the clean-clone ``make signoff``
at ``ea10279``, and its release rows the ``--release`` runs at ``5029818``
and ``0188afa``. Its capture row is the sign-off timing of the capture mode
alone, and its ``record 3`` row the clean-clone ``make signoff
SIGNOFF_ARGS=--record`` at ``5cba16c``, in which the hold figure is the
capture mode's (the functional mode's stays +0.085 ns). The last release row
is the ``--release`` run of release 1.0.1 at ``529a9a2``.

Run 21's whole-deck row is the run of ``signoff/fescue_dfm_deck.toml`` at
``f5fba01``, its record row the clean-clone ``make signoff
SIGNOFF_ARGS=--record`` at ``8722f5b``, and its release row the
``--release`` run of release 1.1 at ``2b006f9``. Their hold figure is the
capture mode's (the functional mode's is +0.107 ns). Run 21a is run 21's layout up to routing, whose final stage still evened
out the routed clock tree (``runs/spares.rst``). Run 21's area includes the
spare cells and their ties. Two earlier builds with spares, before the
fixes of the spare plan and the lead search, were not kept.

R2 is revision 2, release 1.2: run 21's final database changed in metal by
``eco/rev2/changes.txt``. Its change row is the flow's timing of the changed
layout on the sign-off parasitics, and its record row the ``--record`` run of
``signoff/fescue_dfm_rev2.toml`` on the main build, whose figures were
committed at ``8d43385``. Its release row is the ``--release`` run of
``signoff/fescue_dfm_rev2.toml`` within ``make signoff`` from a clean clone at
``df28cf2``, and its whole-deck row the run of
``signoff/fescue_dfm_rev2_deck.toml`` on the main build at ``2707d99``. The
hold figure of these rows is the capture mode's (the
functional mode's is +0.107 ns).

Run 22 was release 2.0's first layout, with the clock gates of the RTL, the
earlier clock tree and pins placed by the placer; its own sign-off power
run gave 178.28 mW (``runs/power.rst``). Runs 23 and 24 were flow trials on
revision 2's netlist before the RTL changes: the clock tree's leaf slew and
cluster span (``runs/clock_tree_power.rst``) and the spare clusters planned
after the tree's repair (``runs/spares_route.rst``). Run 25 is release 2.0's
layout with the RTL changes, the new tree settings, the routed lead step,
the spares at the route stage and the pins of release 1.1, built from a
clean checkout at ``577d807``; its record row is the ``--record`` run of
``make signoff`` from a clean checkout at ``6718f34``, and its release row the
``--release`` run from a clean checkout of ``770dbe4``, both on that build.

Runs 26 to 28 are release 2.0.1's layouts, on the renamed registers'
netlist (``runs/clock_trace.rst``). Run 26 had the tree built on sign-off's
slow wires and evened out on global routes, and missed the core skew at
0.674 ns. Run 27 added the LEF's via resistance to the tree's wires and the
mended routed lead step; its deck row is the whole-deck configuration's
``--record`` run on the main build at ``f90fdec``, whose electrical check
failed on one SRAM write-data pin. Run 28 is run 27 with that pin buffered
at the final stage, release 2.0.1's layout; its release row is the
``--release`` run of ``make signoff`` from a clean checkout of ``93813cd``
with an empty build folder, which failed the record check alone, and its
record row the ``--record`` run that followed on the same build, committed
at ``496634b``.

Runs 29 and 30 are release 2.0.2's layouts (``runs/reset_mends.rst``). Run
29 is the netlist of the reset mends, built from synthesis on an empty build
folder with the mended routed lead step. The flow was run again from the
floorplan at ``5718bc1``, where only the router hooks' reports changed, and
gave the same DEF and GDS. Its record row is the ``--record`` run of the
figure checks on the main build, committed at ``541b581``, and its release
row the ``--release`` run of ``make signoff`` from a clean checkout of
``9edb007`` with an empty build folder, which failed sign-off's RTL check
on the candidate tags' array. Run 30 has the tags as a packed vector and is
release 2.0.2's layout. Its record row is the ``--record`` run on the main
build, committed at ``c2bbd15``, and its release row the ``--release`` run
of ``make signoff`` from a clean checkout of ``6eb9ab3`` with an empty build
folder.

Runs 12 to 14 were development builds of the supply strap pitch and the SRAM
clock lead. Their databases were not kept; the figures quoted from them are
those in the specification, section 10.2, and in the commit messages of the
flow changes that they led to.
