.. ============================================================================
.. integration.rst : notes for placing Fescue-DFM in the chip
.. ============================================================================

=============================
Fescue-DFM integration notes
=============================

1 Block
=======

Fescue-DFM is the defocus and lens-shift monitor of the camera companion
processor, hardened as one flat block in IHP SG13G2. It takes the ISP's luma
stream at two pixels per cycle of ``clk`` (127.5 MHz), sends 64-bit tile
records to the statistics DMA and is configured over APB on ``pclk`` (50 MHz,
asynchronous to ``clk``). The block is a 4:1 rectangle placed in the channel
between the ISP back end to the north and the statistics DMA to the south.
It uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip grid.

The current release is 2.0.2, run 30's layout (section 13). Release 1.2
is revision 2 of the block, made on release 1.1's layout in
the metal and via layers alone (section 11). Release 1.1's layout is run
21's, with its rows in segments and spare cells for metal-only changes
(section 10). It passed a whole sign-off run
with the kit's whole DRC deck (SIGNOFF PASS, ``signoff/fescue_dfm_deck.toml``)
and the release's own sign-off runs (README, section 2). The outline, pins
and pin order are those of run 20, which was frozen. Each measured figure
below stands in one table, beside the run that made it. Functions, registers and resets are those of the
specification and of the interface document.

2 Hand-off views
================

The views are built from the final layout by the Makefile and kept in the
folder ``handoff/``, and those of revision 2 in ``handoff/rev2/`` (section
11). They are given in the following table.

==================== ========================== =================================== ============
View                 File                       Corner                              Committed
==================== ========================== =================================== ============
Abstract             ``fescue_dfm.lef``         none                                yes
Timing model, slow   ``fescue_dfm_slow.lib``    1.08 V, 125 C, maximum RC           yes
Timing model, fast   ``fescue_dfm_fast.lib``    1.32 V, -40 C, minimum RC           yes
Constraints, func    ``fescue_dfm_func.sdc``    all corners                         yes
Constraints, shift   ``fescue_dfm_shift.sdc``   all corners                         yes
Constraints, capture ``fescue_dfm_capture.sdc`` all corners                         yes
Pin table            ``fescue_dfm_pins.csv``    none                                yes
Spare cells          ``fescue_dfm_spares.csv``  none                                yes
Netlist              ``fescue_dfm.v``           none                                checksum
Layout               ``fescue_dfm.gds``         none                                checksum
==================== ========================== =================================== ============

The manifest ``handoff/MANIFEST`` lists each view with its SHA-256, the
stage of the flow and the commit that it came from, and its corner. The
netlist and the GDS are not committed, because the repository holds no
netlists or layouts. ``make views`` rebuilds them from the commit that the
manifest names, and ``make check-handoff`` holds them to the manifest's
checksums. The committed views are held to the rebuilt ones by the sign-off
command's rebuilt check.

The abstract covers the whole outline with obstructions on Metal1 to
TopMetal1. The chip's router therefore reaches the block only at its pins
and crosses it only on TopMetal2. Its origin is that of the layout, whose die
area starts at y = 1.26 um, and the abstract is taller than the outline by
that strip (section 3).

Each timing model was written in a session of its own corner, on that
corner's parasitics as sign-off extracts them (maximum RC at the slow
corner, minimum RC at the fast one), without the drivers of the SDC, so that
the chip's timer applies the real ones. Each model was timed in a wrapper
that gives it the block's clocks, port budgets, drivers and loads, and its
port slacks were compared with sign-off's on the block
(``runs/liberty_check.rst``). The SRAM macros are timed at -55 C in the fast
model, because the kit's fast SRAM libraries are characterized at that
temperature only. The netlist is that of the final layout, with the clock
tree and the stitched scan chains. The layout contains the kit's cell and
SRAM layouts under the top cell ``fescue_dfm``. The SPEF of each corner is
written by the flow's final stage but is not handed off. A flat timing of
the netlist takes its parasitics from a rebuild at the commit that the
manifest names.

The pin table holds one row for each signal pin, with its direction, edge,
layer, position and width. ``make check-pins`` holds its edges and order to
the interface document, section 7.

3 Outline and keep-out
======================

The outline was fixed at RTL freeze (specification, section 10.1). The block
is placed unrotated (R0), so that the pixel pins face the ISP back end and
the result pins face the statistics DMA. The outline and the margins of the
final layout are given in the following table.

=================================== ================================== ========
Quantity                            Value                              Run
=================================== ================================== ========
Outline                             4738.08 x 1184.40 um               run 20
Abstract size                       4738.08 x 1185.66 um               run 20
Core, inset 10.08 um on each side   4717.92 x 1164.24 um               run 20
Nearest cell or supply shape        9.45 um inside outline             run 20
Nearest inner-net wire, centre line 0.42 um inside outline             run 20
=================================== ================================== ========

The layers from Metal1 to TopMetal1 belong to the block up to its outline,
because the router also ran signal wires in the margin outside the core. The
chip must keep its shapes on those layers out of the outline and at the
layer's spacing from it. No keep-out beyond that was derived for the block.
The room that the chip's router needs to reach the pins of section 4 is left
to the chip floorplan.

4 Pins
======

Each signal pin is a shape 0.20 um wide and 0.72 um deep at the outline, on
Metal2 on the north and south edges and on Metal3 on the west and east
edges. The groups run in the order of the interface document, section 7.
Their positions in the final layout are given in the following table, in
the coordinates of the abstract.

===== ========================================== ====== ===================== ====== ========
Edge  Pins, in order                             Layer  Span (um)             Pitch  Run
                                                                              (um)
===== ========================================== ====== ===================== ====== ========
north ``clk``, ``rst_n``                         Metal2 x 2351.04 to 2353.44  2.4    run 20
north ``pix_valid``, ``pix_sof``, ``pix_sol``,   Metal2 x 3949.44 to 4031.04  2.4    run 20
      ``pix_data[0..31]``
south ``rec_valid``, ``rec_ready``,              Metal2 x 673.44 to 829.44    2.4    run 20
      ``rec_data[0..63]``
west  ``pclk`` to ``scan_in[15]``, 102 pins      Metal3 y 954.24 to 742.14    2.1    run 20
east  ``scan_out[0..15]``                        Metal3 y 607.74 to 576.24    2.1    run 20
===== ========================================== ====== ===================== ====== ========

The supply pins are the TopMetal1 straps of section 8. The abstract carries
the antenna data of the signal pins.

5 Clocks
========

The clocks are given in the following table. In functional and shift mode
the two clocks are never related inside the block, and all paths between
them are bounded to one core period. The chip may therefore take ``pclk``
from any source. In capture mode both clocks come from the tester's scan
clock (section 9).

===== ============ ============ ============ ============ ============ ============
Clock Function     Period,      Period,      Period,      Setup        Hold
                   func (ns)    shift (ns)   capture (ns) uncertainty  uncertainty
                                                          (ns)         (ns)
===== ============ ============ ============ ============ ============ ============
clk   pixel clock  7.843        40           40           0.24         0.05
pclk  APB clock    20           40           40           0.60         0.05
===== ============ ============ ============ ============ ============ ============

The port budgets of section 6 count from the mean arrival of each clock at
the block's registers, not from its pin. The chip's tree must therefore
balance the block's clock pin, plus the insertion delay below, against the
clock of the ISP back end's launch registers and of the statistics DMA's
capture registers, at the slow and at the fast corner. The same holds for
``pclk`` against the APB master.

The insertion delays are given in the following table. The mean is the
sign-off command's, midway between the early and the late arrival at each
register. The earliest and latest are the late arrivals (with the 5% late
derate) at the ``clk`` flip-flops from the project's skew check, so they can
lie above the mean. The last column gives the register at a port that lies
furthest from the mean. Shift mode has the same arrivals.

===== ====================== ========= ============ ============ ============== ========
Clock Corner                 Mean (ns) Earliest     Latest       Port register  Run
                                       (ns)         (ns)         from mean (ns)
===== ====================== ========= ============ ============ ============== ========
clk   slow, 1.08 V, 125 C    2.159     2.134        2.462        0.185          run 30
clk   typical, 1.20 V, 25 C  1.363     not measured not measured 0.130          run 30
clk   fast, 1.32 V, -40 C    0.905     0.872        1.082        0.125          run 30
pclk  slow, 1.08 V, 125 C    1.385     not measured not measured 0.017          run 30
pclk  typical, 1.20 V, 25 C  0.887     not measured not measured 0.024          run 30
pclk  fast, 1.32 V, -40 C    0.600     not measured not measured 0.023          run 30
===== ====================== ========= ============ ============ ============== ========

The means and the port registers' distance from them are sign-off's, from
its clock check in the release run of run 30, and the earliest and latest
come from the project's skew check on the same layout. The latest ``clk``
arrival at the slow corner lies 0.30 ns after the mean, at
``u_line_buffer.read_pending_q[1]``, and the core skew of the project's check is 0.531 ns
there (README, section 1).

Each SRAM clock pin leads the mean arrival of its read capture registers by
0.2 to 0.3 ns (specification, section 10.3), but for ``u_line_buffer.memory[3]``
(0.166 ns) and ``u_line_buffer.memory[4]`` (0.304 ns) in run 30, which are
listed. This lies inside the block and
asks nothing of the chip.

6 Port budgets
==============

The block was closed against the budgets and loads in the following table,
in functional mode. The input delay is the latest and the earliest arrival
of the data after the clock edge. The output delay is the time that the
receiver needs before the next edge, and the time that it must hold the data
after the edge. Each input is driven by ``sg13g2_buf_4`` (pin X).

===== ================================== ===== ============ ============ ======
Edge  Ports                              Clock Input delay  Output delay Load
                                               (ns)         (ns)
===== ================================== ===== ============ ============ ======
north ``pix_valid``, ``pix_sof``,        clk   3.1, 0.0
      ``pix_sol``, ``pix_data``
south ``rec_ready``                      clk   3.5, 0.0
south ``rec_valid``, ``rec_data``        clk                3.5, 0.0     20 fF
west  ``apb_psel``, ``apb_penable``,     pclk  9.0, 0.0
      ``apb_pwrite``, ``apb_paddr``,
      ``apb_pwdata``
west  ``apb_prdata``, ``apb_pready``,    pclk               10.0, 0.0    50 fF
      ``apb_pslverr``, ``irq``
west  ``scan_in[14:0]``                  clk   2.0, 0.0
west  ``scan_in[15]``                    pclk  2.0, 0.0
east  ``scan_out[14:0]``                 clk                2.0, 0.0     20 fF
east  ``scan_out[15]``                   pclk               2.0, 0.0     20 fF
===== ================================== ===== ============ ============ ======

The earliest arrival and the receiver's hold are both 0.0 ns from the mean
clock arrival. The balance of section 5 therefore also covers hold at the
boundary. In shift mode the functional ports keep these budgets, and the
scan ports take 8.0 ns in and out of the 40 ns period. The APB budgets
assume the APB master across the die, and each APB access has one wait
state. The timing in both modes uses a 5% on-chip variation on cell and
wire delays.

``rst_n`` and ``presetn`` reach only their synchronizers. Their paths from
the pin are bounded to one core period (7.843 ns), and their hold is not
checked, so the chip can drive them from any clock or none. ``test_mode`` is
a constant in each mode (0 in functional mode, 1 in shift and capture).
``scan_en`` is held at 0 in functional mode and at 1 in shift.

In capture mode every input and output has a budget of 8.0 ns and an
earliest arrival of 0.0 ns, a fifth of the 40 ns period, because the tester
drives and strobes them all. ``scan_en`` and ``rst_n`` are timed against
both clocks, since they reach flip-flops of both domains, and ``presetn``
against ``pclk``. With ``test_mode`` high the resets bypass their
synchronizers, so their recovery and removal are timed from the pins.

7 Resets
========

The core reset ``rst_n`` and the APB reset ``presetn`` are active low and
are synchronized inside the block. ``rst_n`` asserts and releases on ``clk``
edges, and ``presetn`` asserts at once and releases on ``pclk`` edges. Each
reset must be held for the minimum length of the specification, section
8.2, with both clocks running. The chip brings the block up in the following
order:

1. Start ``clk`` and ``pclk``, with ``test_mode`` and ``scan_en`` low.
2. Hold ``rst_n`` and ``presetn`` low for their minimum lengths, then
   release them in either order.
3. Write the baseline of each tile and the configuration over APB, then
   write COMMIT. The baseline store is not cleared by a reset, and the
   records of a tile are defined only once its baseline was written after
   power-up.
4. Start the pixel stream. Pairs at the first three rising edges of ``clk``
   after ``rst_n`` rises are ignored.

A reset of one domain alone is allowed at any time. After each core reset
the host writes COMMIT again, because the core's copy of the configuration
returns to its defaults. An APB access that starts in the first two ``pclk``
cycles after ``presetn`` rises ends with two or three wait states.

8 Supply
========

8.1 Straps
----------

The block's supply pins are vertical TopMetal1 straps, joined to the Metal1
cell rails and to Metal5 stripes over the SRAM supply pins. The power grid
script places the first strap at an offset of 20.0 um from the core's west
edge and leaves 14.0 um between a VSS strap and the next VDD strap. The
straps are given in the following table, in the coordinates of the abstract.

===== ========= ====== ====== ============ ============ ============ ========
Net   Layer     Width  Pitch  Centres x    Full-height  Common       Run
                (um)   (um)   (um)         straps       span y (um)
===== ========= ====== ====== ============ ============ ============ ========
VSS   TopMetal1 4.0    36     30.08 to     131          11.12 to     run 20
                              4710.08                   1175.80
VDD   TopMetal1 4.0    36     48.08 to     130          11.12 to     run 20
                              4692.08                   1175.80
===== ========= ====== ====== ============ ============ ============ ========

Short strap segments are pin shapes too. There are six on VDD near the west
and east edges (centres at x 17.42 um and 4721.06 um) and three on VSS in the
gap between the two line-buffer columns (centre at x 3891.14 um).

The chip grid on TopMetal2 must run east to west across the straps and land
a via on each full-height strap of both nets, and on the short segments
where its lines cross them. The block has no TopMetal2 shapes. The chip
grid must keep 5 um between TopMetal2 lines wider than 5 um that run side by
side for over 50 um (the kit's rule TM2.bR).

8.2 Power and drop
------------------

The power of the block is given in the following table. The workload is the
testbench's sustained-throughput run in functional mode, with ``clk`` at
7.843 ns and ``pclk`` at 20 ns. Its activity comes from a simulation without
cell delays, so glitch power is left out.

=================================== ============ ========================== ==========================
Figure                              Value        Conditions                 Run
=================================== ============ ========================== ==========================
Total power                         172.5 mW     typical, workload          run 25, sign-off
Internal power                      131.7 mW     typical, workload          run 25, sign-off
Switching power                     40.8 mW      typical, workload          run 25, sign-off
Leakage power                       0.03 mW      typical, workload          run 25, sign-off
Clock network                       22.9 mW      typical, workload          run 25, sign-off
Sequential cells                    80.1 mW      typical, workload          run 25, sign-off
Combinational cells                 31.2 mW      typical, workload          run 25, sign-off
SRAM macros                         38.3 mW      typical, workload          run 25, sign-off
Workload length                     1.173 ms     typical, workload          run 25, sign-off
Workload energy                     202.3 uJ     typical, workload          run 25, sign-off
=================================== ============ ========================== ==========================

The static drop and the current density are given in the following table.
The limit is 3% per rail at the block's pins. The sign-off command holds
each TopMetal1 pin shape at the supply and uses the workload's activity.
The flow's analysis takes each strap as a source with the default
activity at the slow corner, which is the harder case, and judges current
density against the limits of the kit's LEF.

=========================================== ===================== ==========================
Figure                                      Value                 Run
=========================================== ===================== ==========================
Static drop, typical, workload              0.046% (0.552 mV)     run 25, sign-off
Static drop on VDD, slow, default activity  1.15% (12.4 mV)       run 25, flow
Static drop on VSS, slow, default activity  1.00% (10.8 mV)       run 25, flow
Worst current density, Metal5               35.8% of limit        run 25, flow
Worst current density, Via1 to Via4         21.9% of limit        run 25, flow
=========================================== ===================== ==========================

Both analyses assume a supply on each strap along its whole length. The
drop of the chip grid down to the straps, and the drop along each strap
between two TopMetal2 lines, add to the block's drop. The chip's limit
must therefore be shared out between the two levels. The currents through
the TopMetal2 vias and the chip grid are checked by the chip.

9 Test
======

Full scan uses 16 chains, shifted at 25 MHz on both clocks. ``scan_in[i]``
and ``scan_out[i]`` belong to chain ``i``. Chains 0 to 14 hold ``clk``
flip-flops in horizontal bands, chain 0 the northernmost, and chain 15 holds
the ``pclk`` flip-flops. No chain mixes the clocks, so their phase during
shift is free. The chains and the result of the flush test, which shifts a
sequence of its own through each chain of the final netlist, are given in
the following table.

===== ===== ========== ========== ========
Chain Clock Flip-flops Flush test Run
===== ===== ========== ========== ========
0     clk   1084       pass       run 25
1     clk   1083       pass       run 25
2     clk   1083       pass       run 25
3     clk   1083       pass       run 25
4     clk   1083       pass       run 25
5     clk   1083       pass       run 25
6     clk   1083       pass       run 25
7     clk   1083       pass       run 25
8     clk   1083       pass       run 25
9     clk   1083       pass       run 25
10    clk   1083       pass       run 25
11    clk   1083       pass       run 25
12    clk   1083       pass       run 25
13    clk   1083       pass       run 25
14    clk   1083       pass       run 25
15    pclk  748        pass       run 25
===== ===== ========== ========== ========

``test_mode`` bypasses both reset synchronizers and holds all SRAM enables
low, and ``scan_en`` opens all clock gates and selects the scan inputs. Both
clocks are driven from the tester's 25 MHz scan clock, in phase at the
block's pins. One clock domain is captured at a time, so a capture cycle
pulses either ``clk`` (chains 0 to 14) or ``pclk`` (chain 15), never both.
The tester drives the pins in the following order:

1. With both clocks running, hold ``rst_n`` and ``presetn`` high, because in
   test mode they reach the flip-flops directly.
2. Assert ``test_mode``, then ``scan_en``, and shift on both clocks for at
   least 1,084 cycles, the length of the longest chain.
3. Drop ``scan_en`` between 0.0 and 8.0 ns after the last shift edge.
4. One period (40 ns) after the last shift edge, give one capture pulse on
   the clock of the domain under test. The other clock stays low for the
   whole cycle.
5. Raise ``scan_en`` between 0.0 and 8.0 ns after the capture edge, and shift
   the response out on both clocks. The next pattern can be loaded in the
   same shift.
6. To leave test mode, drop ``scan_en``, assert ``rst_n`` and ``presetn``,
   drop ``test_mode``, and release the resets after their minimum lengths
   (section 7).

A path from one domain to the other is launched at the last shift edge and
captured one period later, and its setup is timed that way. Its hold is not
checked, because the launching clock does not pulse in the capture cycle.
Pulsing both clocks in one capture cycle is not allowed. A trial on run 20
that timed both clocks together found at least 200 endpoints between the
domains (synchronizer first stages, held configuration and baseline data)
missing hold by up to 0.97 ns at the fast corner. Any skew between the two clocks at the pins during test comes off
the setup slack of these paths, which is above 22 ns.

The capture mode's timing on run 25's layout is given in the following
table.

==================================== ============= ============= ========
Item                                 Slow corner   Fast corner   Run
==================================== ============= ============= ========
Setup slack                          +9.31 ns      +23.73 ns     run 25
Hold slack                           +0.312 ns     +0.090 ns     run 25
``scan_en`` to 16,994 flip-flops'    +10.42 ns     +0.114 ns     run 25
scan-enable pins, setup and hold
``scan_en`` to 83 clock gates'       +9.32 ns      +1.638 ns     run 25
test enables, setup and hold
==================================== ============= ============= ========

The gate-level capture test of the final netlist loads a pattern into all
16 chains, gives one capture pulse with ``scan_en`` low, unloads the chains
and compares every flip-flop with the synthesized netlist, whose registers
are set to the same values by name and clocked once. The SRAM read data are
set to the same random words in both simulations. On run 25's netlist it
compared all 16,994 flip-flops after each of ten captures, four random
patterns and the all-ones pattern on each clock, with no mismatch. The
122 unused spare flip-flops are on no chain and are left out.

The baseline store keeps its contents through a scan test, because its
enable stays low while ``test_mode`` is high.

10 Spare cells and metal-only changes
=====================================

Release 2.0's layout carries 122 clusters of spare cells, 1,220 spares and
366 tie cells, so that a later functional change can be made in the metal
layers alone (specification, section 10.5). Every logic cell has a spare of each kind within 182.2 um (the flip-flop; the other kinds within 167.6 to 178.4 um, ``make check-spares``, run 25), because the clusters are planned after the tree's repair. The clusters per
zone are given in the following table.

========== ============== ========== ==========
Zone       x (um)         Clusters   Spares
========== ============== ========== ==========
Tile       0 to 850       22         220
Consumers  850 to 2730    65         650
Line       2730 to 4738   35         350
========== ============== ========== ==========

The hand-off view ``fescue_dfm_spares.csv`` lists every spare and tie with its
cell, the origin of its placement (x and y in um) and its zone. It is written
from the final layout by ``make spare-table``, and held to the rebuilt one by
the sign-off command.

A metal-only change is made in the following order.

1. The RTL change is written as a patch in ``eco/``, which ``make`` applies to
   a copy of the frozen RTL. Its testbench changes go in the same patch.
2. The change is mapped onto spares by name in a change file, one edit a line
   (``connect INSTANCE PIN NET``, ``connect INSTANCE PIN new:NAME``,
   ``disconnect INSTANCE PIN``, and ``reconnect INSTANCE PIN NET`` for a data
   input of a logic cell). Only spare pins may be connected or disconnected,
   and a used input must leave its tie first. A logic cell keeps its place
   and size, and only its inputs may move. A spare flip-flop joins the clock
   tree and a scan chain as the specification, section 10.5, describes.
3. ``make eco ECO_CHANGES=FILE`` reads the release's final database, applies
   the edits and reroutes only the touched nets (stage ``8_eco``). No cell is
   added, removed, moved or resized, and no fill changes. The stage refuses
   an edit of any other cell, and ``scripts/eco_compare.py`` holds the result
   to its start: the same cells in the same places and only the named nets
   changed, with no router or antenna violation.
4. The changed layout is signed off in a configuration of its own with the
   same limits and a ``[frozen]`` table whose start is the release's final
   database. It keeps ``base_layers``, ``netlist``, ``pins``, ``pin_order``,
   ``outline`` and, where no spare flip-flop is taken, ``clock_tree``. The
   command holds the wires of the layers named under ``layers`` unchanged, so
   these are the layers that the change does not route on. ``except`` names
   the spares taken and the logic cells whose inputs moved, as the netlist
   item reports them, with the reason. Its ``equiv`` check compares the
   changed layout with the resynthesized RTL.

``make eco-spare-test`` runs a neutral change of this kind on the final
layout at every ``make signoff``: one spare inverter of cluster 10 takes a
register output as its input and drives a spare NAND2. The compare passes
with exactly the three named nets changed and no router violation. Revision
2 is the first functional change made in this way (section 11).

11 Revision 2
=============

Revision 2 is release 1.2. It changes two functions at the registers and
nothing at the pins (specification, sections 5.2 and 13), and it was made on
release 1.1's layout in the metal and via layers alone (``runs/rev2.rst``).
The changes seen by software are given in the following table.

=================== ====================================== ======================================
Item                Revision 1 (release 1.1)               Revision 2 (release 1.2)
=================== ====================================== ======================================
ID (0x000)          ``0x4644_01nn``                        ``0x4644_02nn``
Drift event         ``|DRIFT_S'| > SHARP_LIMIT`` or        ``DRIFT_S' > SHARP_LIMIT`` or
                    ``|DRIFT_W'| > WIDTH_LIMIT``           ``DRIFT_W' > WIDTH_LIMIT``
R0 EVENT, STATUS    follow the event rule                  follow the event rule
DRIFT and ``irq``
=================== ====================================== ======================================

Software reads the revision from ID bits 15:8 (1 or 2) and keeps BAND_COUNT
in bits 7:0 as before. A driver that must serve both revisions needs no
other register, since the drift fields of R2 are the same in both and hold
the sign. With the reset limits of 0x7FFF, revision 2 never raises a drift
event, while revision 1 raised one for a drift clamped to -32768.

The change takes the NAND2 and the MUX2 of spare cluster c098 (at x = 1261
to 1272 um, y = 813 to 820 um) for ID bits 8 and 9, and ties one input of the
drift event's NOR2 low with a tie of cluster c104. It adds, removes, moves
and resizes no cell and changes no fill. It touches 12 nets, and the router
also moved the wires of three neighbouring nets, all on Metal1 to Metal5.
The hand-off spare table of revision 2 marks the two spares and the tie as
taken.

The views of revision 2 are kept in ``handoff/rev2/``, beside release 1.1's,
with their own manifest, which also holds the checksums of both corners'
SPEF. They were compared with release 1.1's as given in the following table.

====================== ===========================================================
View                   Revision 2 against release 1.1
====================== ===========================================================
Abstract (LEF)         identical, byte for byte
Pin table              identical, byte for byte
SDC of three modes     identical, byte for byte
Timing model, slow     20,396 of 53,668 values differ, by 3.2 ps at most
Timing model, fast     20,012 of 53,800 values differ, by 2.1 ps at most
Netlist, GDS, SPEF     new checksums
====================== ===========================================================

Revision 2 was signed off in a configuration of its own
(``signoff/fescue_dfm_rev2.toml``) with the same locked limits. In the
``--release`` run of release 1.2 from a clean clone it ended SIGNOFF PASS
with 32 checks passed, among them the frozen check against release 1.1's
final layout (9 of 9) and its goals of no cell added, removed, resized or
moved (README, section 2). Its whole-deck configuration
(``signoff/fescue_dfm_rev2_deck.toml``) also ended SIGNOFF PASS, with the
kit's 862 DRC rules and no marker. Its timing, power, drop, LVS and DRC
figures equal release 1.1's, so sections 5 to 9 hold for both revisions.

An integrator therefore redoes nothing at the pins, in the floorplan or in
the chip's routing. The chip's GDS merge, DRC and LVS take the new GDS and
netlist, and the chip's timing takes the new models or the new SPEF. The
drivers and any software that counts drift events must follow the new rule.

12 Release 2.0
==============

Release 2.0 is a new base layout at revision 2's function. Software sees
revision 2, and ID reads ``0x4644_02nn`` as in release 1.2. Its power on
the workload falls from release 1.2's 223.7 mW to 172.5 mW, because 74
clock gates stop register loads that the workload seldom needs
(specification, section 11.7, and ``runs/power.rst``). The power by group is
given in the following table, both from sign-off runs at the typical corner
on the same workload.

=============================================== ============ ============
Group                                           Release 1.2  Release 2.0
                                                (mW)         (mW)
=============================================== ============ ============
Flip-flops, no load enable, behind a clock gate  85.5         73.8
Clock-tree buffers                               39.7         22.5
SRAM macros                                      38.3         38.3
Other logic                                      32.3         31.3
Flip-flops, load enable, clocked every cycle     20.4         1.8
Flip-flops, no load enable, clocked every cycle  4.9          3.9
Flip-flops, load enable, behind a clock gate     2.6          0.5
Clock gates                                      0.06         0.28
Total                                            223.7        172.5
=============================================== ============ ============

The abstract was compared with release 1.1's (``scripts/lef_compare.py``).
All 223 pins keep their layer, shape and place, and the outline is the same 4738.08 by 1185.66 um. The floorplan places every pin from release 1.1's pin table
(``constraints/pins.csv``), so the chip's routing to the block does not
change. The antenna data of the pins follow the new routing inside.

The timing models changed where the clock tree did. The clock insertion and
the worst port timing of the slow model against release 1.1's are given in
the following table (``scripts/liberty_compare.py``).

========================= =============== =============== ===========
Arc (slow model)          Release 1.1     Release 2.0     Change of
                          (ns, least to   (ns, least to   the most
                          most)           most)           (ns)
========================= =============== =============== ===========
clk, late insertion       2.303 to 2.864  2.260 to 2.874  +0.010
clk, early insertion      1.883 to 2.388  1.761 to 2.288  -0.101
pclk, late insertion      0.944 to 1.441  1.226 to 1.772  +0.331
pclk, early insertion     0.914 to 1.409  1.173 to 1.698  +0.289
pix_sol hold              -0.217 to 0.974 -0.820 to 0.186 -0.788
pix_sol setup             -0.467 to 0.712 0.393 to 1.367  +0.655
apb_pwrite setup          -0.404 to 0.642 -0.835 to 0.199 -0.443
scan_out clock to output  0.027 to 6.295  0.036 to 5.845  -0.450
rec_data clock to output  0.033 to 5.661  0.033 to 5.331  -0.330
========================= =============== =============== ===========

Every one of the 42 arcs of the slow model changed by at most 0.79 ns, and
none appeared or disappeared. The ``pclk`` tree grew by about 0.3 ns at the
slow corner, because it now also drives the APB register gates. The fast
model's insertion moved by -0.029 to +0.138 ns.

An integrator redoes the chip's timing with the new models or the new SPEF,
since the insertion delays and port timing above moved, and balances the
chip's clock tree against the new insertion delay (section 5). The chip's
GDS merge, DRC and LVS take the new GDS and netlist, and the power grid
analysis takes the new power figure. Pins, outline, keep-out, supply straps
and the constraints of the three modes are unchanged, so the floorplan and
the chip's routing stay as they are. The spare table is new, because the
spare clusters were planned again on the new layout.

Release 2.0's release run passed 30 of the sign-off command's checks and
failed its RTL check alone, which cannot read the arrays that the gated
registers write and stands as a listed tool item; the project's two-step
proof stands in for it (README, sections 1.1 and 2). Four of the project's
own layout items are listed as open: the core skew of 0.674 ns, one SRAM
clock lead of 0.194 ns, the floorplan utilization of 60.6% and seven port
groups of the Liberty check, which lie 41 to 45 ps from sign-off
(section 5 gives the insertion delays that the chip balances against).

13 Release 2.0.2
================

Release 2.0.2 is release 2.0.1's function with two reset mends, on a new
layout (run 30). Software sees one change: a baseline read met by a core
reset ends with the stored word in BASE_RDATA_LO and BASE_RDATA_HI, where
release 2.0.1 could return zeros with no error. The edge lanes' candidate
tags are cleared by every core reset, which changes no result. ID reads
``0x4644_02nn`` as before.

Pins, outline, keep-out, supply straps and the constraints of the three
modes are unchanged. The placement, clock tree and routing are new, so the
GDS, netlist, abstract, timing models, spare table and the insertion delays
of section 5 are new, and ``handoff/MANIFEST`` tells them apart by their
checksums. An integrator takes the new views and redoes the chip's timing
and the balance of its clock tree against the new insertion delay.

14 Release 2.0.1
================

Release 2.0.1 is release 2.0's function, registers, clock gates, ports,
outline and pins, signed off. Software sees no change, and ID reads
``0x4644_02nn`` as before. Three things changed against release 2.0.

* Register names. Every register behind a clock gate of its own has a name
  of its own, so that no array is written from several clocks: the record
  FIFO entries are ``u_tile_statistics.g_fifo_entry[i].word`` and the edge
  lanes' stage registers ``u_edge[n].u_lane.g_<array>[s].stored`` (for
  example ``g_remainder90[12].stored``), where release 2.0 had
  ``fifo_memory[i]`` and ``remainder90[12]`` (specification, section 12).
  The netlist, the scan chains and the spare table carry the new names.
* Clock tree. The tree is balanced on sign-off's slow wires and evened out
  on global routes (``runs/clock_trace.rst``), so every insertion delay of
  section 5 moved, and the placement and routing are new.
* Timing models. The clock tree paths of ``clk`` and ``pclk`` give the
  arrival at the register nearest the mean arrival of that clock's
  registers, the register from which the port budgets of section 6 count.
  Release 2.0's models gave the earliest and the latest sink there, with
  the SRAM clock pins included.

Each timing model gives the clock insertion of ``clk`` and ``pclk`` as the
arrival, from the clock pin, at the register nearest the mean arrival of
that clock's registers. The minimum and the maximum clock tree path both
hold this arrival. It is measured without derates at the model's corner,
for both edges and at each slew at the clock pin, and a comment in the
clock pin names the register. The setup, hold and clock-to-output arcs are
measured from the clock pin and contain the clock arrival at each port's
own registers, so the chip's timing adds no insertion to them. The chip's
tree balances the block's clock pin, plus this insertion, against the
launch and capture registers outside the block. The spread of the block's
sinks is not held in the models and is given in section 5.

The two layouts are told apart by the checksums of ``handoff/MANIFEST``
(GDS, netlist, LEF, models and tables), by the register names above in the
netlist, and by the comment of the models' clock pins, which release 2.0's
models do not have. An integrator takes the new GDS, netlist, models and
spare table, and redoes the chip's timing and the balance of its clock
tree against the new insertion delay. Pins, outline, keep-out, supply
straps and the constraints of the three modes are unchanged.

15 Left to the chip and not checked
===================================

The items that the block leaves to the chip, or that were not checked on the
block, are given in the following table with their reasons.

================================ ==============================================================
Item                             Reason
================================ ==============================================================
Metal fill and density rules     The block places filler cells only. Density is judged over
                                 windows of the whole die. The chip's fill run therefore covers
                                 the block's area, and the block's DRC did not check density.
Decoupling capacitance           None was placed, because the kit's decap cells break Metal1
                                 spacing.
DRC and LVS inside the SRAMs     The kit's macros were checked as black boxes.
Antennas of the chip's wires     The block checked its nets. The wires that reach its pins
                                 belong to the chip's antenna run, which reads the pins'
                                 antenna data from the abstract.
DRC at the outline and above     Spacing to the outline and the TopMetal2 rules of the chip
                                 grid are checked by the chip's DRC run.
Dynamic drop                     Only the static drop was analysed, because that is the limit
                                 that the block was given.
Workload power at slow and fast  The sign-off command measured the workload's power at the
                                 typical corner only (run 21).
Scan test exit and patterns      The exit from test mode was not simulated, and the capture
                                 test holds both resets inactive. The capture test runs without
                                 delays, so its timing rests on the capture mode's sign-off.
                                 No test patterns were generated for the tester.
Equivalence with the RTL         Sign-off's RTL check leaves 778 to 1,036 of 56,480 compare
                                 points on 20,000 random cycles (two runs on run 21). The
                                 project's own proofs cover them (README, section 1.1). The
                                 scan outputs were not compared, since the RTL ties them low.
================================ ==============================================================
