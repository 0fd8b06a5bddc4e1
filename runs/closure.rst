.. ============================================================================
.. closure.rst : run record of the timing closure, runs 19 to 21
.. ============================================================================

===========================================
Run record: flow timed as sign-off times it
===========================================

1 Correlation with sign-off
===========================

Run 18 passed sign-off with +0.066 ns of setup slack, while the flow read
+0.171 ns on the same layout. Runs 16 and 9 showed the same gap (+0.215
against +0.010, +0.429 against +0.018). Four causes were found, each by
timing run 18's layout again.

* The flow extracted the slow corner with the nominal rules. Sign-off loads
  the slow corner with the maximum RC (the rules' capacitance times 1.12)
  and the fast corner with the minimum (times 0.88).
* The platform's wire values give every via 2 ohm. Sign-off takes the
  technology LEF's 20 ohm (Via1 to Via4), 4 ohm and 2.2 ohm. This alone
  moved run 18's worst path by 8 ps.
* The router's extractor reads 3.5% more capacitance than the extractor
  that sign-off runs (all nets of run 18; 7% on nets under 10 fF, 1% on nets
  over 30 fF). With its own extraction scaled to the corners, the flow read
  run 18's worst path at -0.076 ns, 0.14 ns under sign-off.
* The routed report of the old final stage timed a session in which the
  extraction never reached the timer, and the final report timed the
  repair's own parasitics.

The timer is not a cause. The router's timer, given sign-off's own SPEF
files of run 18, read +0.0663 ns of setup and +0.0542 ns of hold, as
sign-off did (+0.066282 and +0.054058).

The flow now times each corner with its own RC from global routing on
(``flow/corners.tcl``). Global routing and its repair take the platform's
layer values with the capacitance scaled to each corner and the LEF's via
resistance. The routed layout is extracted by the same OpenROAD extraction
that sign-off runs, on the saved DEF, and each corner's SPEF is scaled as
sign-off scales it. The final layout is timed in a session of its own for
each mode (``flow/timing.tcl``), and the skew, lead, enable fan-out checks
and the Liberty models read the same SPEF files. The routed repair still
extracts with the router's own extractor after each round, so it runs twice:
setup and limits on rules scaled to the slow corner (1.12 / 1.035), then hold
alone on rules scaled to the fast one (0.88 / 1.035).

The flow and sign-off on the same layout are given in the following table.

======= ======================================= ========== ========== ========== ==========
Run     Flow                                    Setup,     Setup,     Hold,      Hold,
                                                flow (ns)  sign-off   flow (ns)  sign-off
======= ======================================= ========== ========== ========== ==========
18      nominal RC, in the repair's session     +0.171     +0.066     +0.076     +0.054
19      corner RC, one repair on slow rules     +0.340     +0.341     +0.065     +0.065
20      corner RC, setup and hold repaired      +0.360     +0.362     +0.078     +0.085
        apart, tree evened on routed wires
======= ======================================= ========== ========== ========== ==========

Runs 19 and 20 were timed by ``signoff run --only slack,electrical`` (and
``clocks`` on run 20) on their layouts. Over sign-off's 10 worst setup
endpoints at the slow corner and 10 worst hold endpoints at the fast corner
in both modes, run 19's flow lay within 11 ps of sign-off and run 20's within
7 ps. The table for the signed-off run is ``runs/correlation.rst``.

With the flow reading what sign-off reads, the routed repair aims at
+0.12 ns of setup (the +0.10 ns target, and 20 ps for what the repair's own
extraction misses) and +0.06 ns of hold. Its slew and capacitance margin
went from 15% to 10%, since its rules now carry the slow corner's load.

2 Worst paths
=============

Run 18's worst paths fell into the classes of the following table, read
from its sign-off run.

================================== ================ ===================================================
Class                              Slack, run 18    What the report shows
================================== ================ ===================================================
Tile statistics divider            +0.066 setup     ``sg13g2_inv_2`` and ``inv_4`` drove 169 fF and
                                                    162 fF, with 0.53 ns of slew, ahead of a chain of 28
                                                    small gates (``a221oi``, ``a21oi``, ``o21ai``)
Tile accumulator working sums      +0.179 setup     from ``pair_tag``; path not read in full
Band filter group sums             +0.215 to +0.375 from the Booth digit registers; not read in full
SRAM write data and address hold   +0.054 hold      SRAM input pins of the tile sums and baseline
Scan shift into ``SCD``            +0.068 hold      from the previous flip-flop of a chain
================================== ================ ===================================================

The divider's path shows the cause that the three setup classes share:
repairs had seen the slow corner's wires 12% lighter than sign-off did, so
drivers were sized for a smaller load. Once global routing and its repair
saw the corner's load, the divider, the accumulator and the band filters
left the 200 worst endpoints of run 20 (all above +0.506 ns). No placement
or floorplan change was made.

Run 20's 20 worst paths in each mode are listed in ``runs/worst_paths.rst``,
as the flow's final timing reads them, which lies within 7 ps of sign-off on
the worst endpoints (``runs/correlation.rst``).
The worst setup path runs from ``u_pixel_input.row_source_q[12]`` to a
window register (+0.362 ns in sign-off). Its largest stages are the source
flip-flop (0.719 ns) and an ``sg13g2_buf_1`` (0.652 ns) in a repair chain
that fans the row source out over the window. The next nineteen are SRAM
read captures at +0.447 ns and more, in which the macro's 6.76 ns access
time at the slow corner is most of the path, and the capture
flip-flops already sit beside the macros (the next stage is 0.11 ns). The
shift mode's worst setup paths are configuration handshake registers at
+5.76 ns. The worst hold paths are scan inputs into chains' first
flip-flops (+0.085 ns), APB and pixel inputs (+0.10 ns and more) and SRAM
write data (+0.113 ns).

3 Core skew
===========

The core skew check takes the latest late arrival at a ``clk`` flip-flop
against the earliest early arrival, with the 5% derates. It now splits that
figure into the spread of the tree, what the SRAM capture flip-flops add on
top of it, and the derates. The figures at the slow corner are given in the
following table.

===== ======================== ======== ========= ====== ======= ==================================
Run   Parasitics               Skew     Tree      Lead   Derates Latest, earliest flip-flop
                                        spread
===== ======================== ======== ========= ====== ======= ==================================
18    nominal                  0.558    0.378     n/a    0.180   ``u_pixel_input.row_source_q[12]``,
                                                                 ``u_band[0].u_filter.correction[0][5]``
19    maximum RC               0.612    0.421     0.000  0.192   ``u_line_buffer.held_pair_q[0]``,
                                                                 ``u_band[0].u_filter.correction[0][5]``
20    maximum RC               0.503    0.266     0.012  0.225   ``u_line_buffer.read_capture_q[329]``,
                                                                 ``u_edge[0].u_lane.limit[6]``
===== ======================== ======== ========= ====== ======= ==================================

The intended SRAM clock lead moves the SRAM clock pins, which are not
flip-flops. It adds nothing at the slow corner of run 19 and 12 ps in run 20,
where a capture flip-flop is the latest. The rest is the tree and the
derates. The tree was balanced to 0.30 ns on estimated wires when it was
built. On the slow corner's extracted wires, its spread grew to 0.42 ns, and
the skew of run 19 broke the 0.6 ns limit. The cause is that the branch
delays were set on wires lighter than the routed ones. The final stage now
evens out the routed tree on extracted wires (0.25 ns aim) before the data
paths are repaired. That took the spread to 0.27 ns, but it also added
0.33 ns of insertion delay (mean arrival 2.47 ns, against 2.14 ns in run 19),
so the derates' share grew by 33 ps. The SRAM leads stayed inside their
window (0.217 to 0.281 ns).

4 Not done
==========

The SRAM read capture paths were left as they are, since the macro's access
time, not the layout, sets them. The pixel input path with a ``buf_1`` in
its repair chain was not reworked, because it is over the +0.10 ns target.
The whole-run figures of run 20's layout are in ``runs/signoff.csv``.
