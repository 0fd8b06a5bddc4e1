.. ============================================================================
.. specification.rst : Fescue-DFM block specification
.. ============================================================================

=========================================
Fescue-DFM focus and lens-shift monitor
=========================================

1 Design
========

Fescue-DFM measures focus on natural edges in the luma stream of one camera
and flags defocus or lens shift against a factory baseline. It takes two
pixels per cycle of the 127.5 MHz pixel clock ``clk``, builds a 9-row window
from eight line buffers and computes, for every measured pixel, the Sobel
gradient energy, the energy of each band of a separable band-pass filter bank
and, on qualified edge pixels, the 10-90% edge width. Sums per 96x96 tile are
kept in SRAM. When a tile's last measured line has passed, tile statistics
computes its band ratios, mean edge width and weighted sharpness index, runs a
first-order drift filter against the tile's baseline, sends a report of three
64-bit records and raises an event when the drift passes a threshold.
Configuration and status are reached over APB on the asynchronous clock
``pclk``.

The block is hardened flat in IHP SG13G2 as one level, named ``fescue_dfm``.
Results are bit-exact against the reference model ``model/fescue_model.py``,
and the throughput is two pixels per cycle, sustained over whole frames.

The parameter ``BAND_COUNT`` (1 to 5) sets the number of band filters. Every
format below is defined for five bands, and bands at or above ``BAND_COUNT``
read as zero in every format below and in their band registers. The block is
built with ``BAND_COUNT`` = 3. The first synthesis of the whole block at four
bands gave 124,381 cells, and one band filter is about 18,000, so three bands
come nearest the planned 110,000 cells.

2 Frame and pixel format
========================

2.1 Pixel pairs
---------------

A frame is ``W`` pixels wide and ``H`` lines high, with ``W = 96 * TILES_X``
and ``H = 96 * TILES_Y``. The allowed sizes are given in the following table.

=========== ======= ======= ==============================
Quantity    Minimum Maximum Note
=========== ======= ======= ==============================
TILES_X     4       20      384 to 1920 pixels
TILES_Y     2       16      192 to 1536 lines
Pairs/line  192     960     ``W / 2``
=========== ======= ======= ==============================

Pixels arrive in pairs, one pair in each cycle in which ``pix_valid`` is high.
Pair ``n`` of line ``y`` holds pixels ``x = 2n`` (pixel 0, ``pix_data[15:0]``)
and ``x = 2n + 1`` (pixel 1, ``pix_data[31:16]``). Each pixel is
``{qualifier[3:0], luma[11:0]}``. Qualifier bit 0 marks a saturated pixel and
bit 1 a defect-corrected pixel. Bits 3:2 are ignored. A pixel is called *bad*
when bit 0 or bit 1 is set. ``Y(x, y)`` below is the luma of pixel ``(x, y)``.

``pix_sof`` marks the first pair of a frame and ``pix_sol`` the first pair of
every other line. ``pix_sol`` is not looked at in a pair that has ``pix_sof``.
There is no backpressure. Cycles with ``pix_valid`` low may fall anywhere
inside a frame and stall the whole pipeline.

2.2 Measured pixels and tiles
-----------------------------

A pixel is *measured* when its whole 9x9 neighbourhood lies inside the frame,
that is ``4 <= x <= W - 5`` and ``4 <= y <= H - 5``. Both pixels of a pair are
always measured together. A measured pixel belongs to tile
``(x div 96, y div 96)``. Tile rows and columns are numbered from zero, and
the tile index used for the baseline store is ``{tile_row[3:0], tile_col[4:0]}``.

The first measured line of tile row ``t`` is line 4 for ``t = 0`` and line
``96 t`` otherwise. The last measured line is ``96 t + 95``, except in the last
tile row, where it is ``H - 5``.

3 Per-pixel measures
====================

All arithmetic below is on integers. ``floor`` rounds toward minus infinity,
which for a division by a power of two is an arithmetic shift right.
``clamp(v, lo, hi)`` limits ``v`` to the range.

3.1 Gradient energy
-------------------

For every measured pixel the Sobel gradients are

::

  gx(x,y) = Y(x+1,y-1) + 2 Y(x+1,y) + Y(x+1,y+1) - Y(x-1,y-1) - 2 Y(x-1,y) - Y(x-1,y+1)
  gy(x,y) = Y(x-1,y+1) + 2 Y(x,y+1) + Y(x+1,y+1) - Y(x-1,y-1) - 2 Y(x,y-1) - Y(x+1,y-1)

Both lie in -16380 to 16380. The energy uses gradients truncated to 12 bits,
``gx12 = floor(gx / 8)`` and ``gy12 = floor(gy / 8)`` (range -2048 to 2047),
and is ``Eg = gx12^2 + gy12^2`` (0 to 8 388 608, 24 bits).

3.2 Band energies
-----------------

Band ``b`` has four signed 10-bit coefficients ``k0`` to ``k3``, which form the
symmetric 7-tap kernel ``t[-3..3] = (k3, k2, k1, k0, k1, k2, k3)``. The same
kernel is used vertically and horizontally. For a measured pixel:

::

  V(u)  = sum over j = -3..3 of t[j] * Y(u, y+j)        for u = x-3 .. x+3
  Vs(u) = floor(V(u) / 512)                             signed, fits 16 bits
  Hb    = sum over i = -3..3 of t[i] * Vs(x+i)          signed, fits 28 bits
  Fb    = clamp(floor(Hb / 512), -2048, 2047)
  Eb    = Fb^2                                          0 to 4 194 304, 23 bits

``Fb`` is the filter output truncated to 12 bits. ``Vs`` never needs a limit,
since ``|V| <= 4095 * 7 * 512``.

3.3 Edge qualification
----------------------

Every measured pixel is examined as an edge candidate by one of two edge
lanes (lane 0 takes pixel 0 of each pair, lane 1 pixel 1). With
``ax = |gx(x,y)|`` and ``ay = |gy(x,y)|`` at full precision:

1. The pixel is disqualified if any pixel of its 3x3 neighbourhood is bad.
2. The orientation class is *horizontal* (H) if ``ax >= 2 ay``, else
   *vertical* (V) if ``ay >= 2 ax``, else the pixel is not an edge.
3. For class H, ``m- = |gx(x-1,y)|``, ``m0 = ax`` and ``m+ = |gx(x+1,y)|``. For
   class V, ``m- = |gy(x,y-1)|``, ``m0 = ay`` and ``m+ = |gy(x,y+1)|``.
4. The pixel is a candidate if ``m0 >= EDGE_THRESHOLD``, ``m0 > m-`` and
   ``m0 >= m+`` (non-maximum suppression).

Note that the neighbours' gradients are full Sobel values at ``(x +- 1, y)`` or
``(x, y +- 1)``, so the edge lanes need rows ``y - 2`` to ``y + 2``.

3.4 Sub-pixel location
----------------------

A candidate's peak is located by a parabolic fit through ``m-``, ``m0`` and
``m+``. With ``n = m+ - m-`` and ``d = 2 m0 - m- - m+`` (always positive for a
candidate), the offset in sixteenths of a pixel is

::

  q = sign(n) * floor(8 |n| / d)             range -8 .. 8

3.5 Profile and width
---------------------

The profile is the 9 luma samples across the edge through the pixel:
``p[k] = Y(x - 4 + k, y)`` for class H and ``p[k] = Y(x, y - 4 + k)`` for
class V, ``k = 0..8``. It is oriented to rise: if ``p[8] >= p[0]`` then
``s[k] = p[k]`` and ``dir = +1``, else ``s[k] = p[8 - k]`` and ``dir = -1``.

::

  r     = s[8] - s[0]                         0 .. 4095
  U[k]  = 10 * (s[k] - s[0])                  signed, -40950 .. 40950
  L10   = r
  L90   = 9 r

For each level ``L`` (``L10`` and ``L90``), ``j`` is the smallest index in 1..8
with ``U[j] > L`` and ``i = j - 1``. Such a ``j`` always exists when ``r >= 1``,
and then ``0 <= L - U[i] < U[i+1] - U[i]``. The crossing position in sixteenths
of a pixel is

::

  frac = floor(16 (L - U[i]) / (U[i+1] - U[i]))      0 .. 15
  pos  = 16 i + frac                                 0 .. 127

and the width is ``w = pos90 - pos10`` (0 to 127). The profile midpoint must
agree with the fitted peak. In the oriented frame the peak lies at
``c = 64 + dir * q``, and

::

  e = pos10 + pos90 - 2 c

The candidate is a *measured edge* when ``r >= 1`` and
``|e| <= 2 * OFFSET_LIMIT``. A measured edge adds 1 to the tile's edge count
and ``w`` to its width sum.

3.6 Worked example
------------------

A clean vertical step of height ``h`` between ``x0`` and ``x0 + 1`` in a flat
area gives ``gx = 4h`` at ``x0`` and ``x0 + 1`` and zero elsewhere. Only ``x0``
passes suppression (``m0 = m+``). Then ``n = 4h``, ``d = 4h``, ``q = 8``,
``s = p``, ``pos10 = 65``, ``pos90 = 78``, ``w = 13`` and ``e = -1``.

4 Tile sums
===========

4.1 Contents
------------

Every measured pixel adds to the sums of its tile. The sums are exact and are
held as one 320-bit vector, stored as five 64-bit words (word ``k`` is bits
``64k + 63 : 64k``). The layout is the same for every ``BAND_COUNT``.

======== ========== ======================================================
Bits     Name       Content
======== ========== ======================================================
36:0     SUM_G      sum of ``Eg``
72:37    SUM_B0     sum of ``Eb`` of band 0
108:73   SUM_B1     band 1
144:109  SUM_B2     band 2
180:145  SUM_B3     band 3
216:181  SUM_B4     band 4
230:217  PIXELS     number of measured pixels (at most 9216)
244:231  EDGES      number of measured edges
265:245  WIDTHS     sum of ``w`` over measured edges
319:266  (zero)
======== ========== ======================================================

4.2 Storage
-----------

The running sums of the current tile row are kept in two 64x64 macros, tile
column ``c`` using words ``3c`` to ``3c + 2`` of the first (sum words 0 to 2)
and words ``2c`` to ``2c + 1`` of the second (sum words 3 and 4). A tile's
sums are reloaded when the line enters it and spilled when the line leaves
it. In the first measured line of a tile row the reload is replaced by zero.
In the last measured line of a tile row the spill is also handed to tile
statistics as the tile's final sums, and the slot is not read again before the
next tile row's first measured line rewrites it.

5 Tile statistics
=================

5.1 Ratios and means
--------------------

Ratios and means are 16-bit fractions computed by

::

  frac16(A, B) = 0                         if B = 0
               = 65535                     if A >= B > 0
               = floor(65536 A / B)        otherwise

The results of tile statistics for one tile are given in the following table.

========== ================================================ ===========================
Result     Definition                                       Unit
========== ================================================ ===========================
R_b        ``frac16(SUM_Bb, SUM_G)``                        fraction of gradient energy
MEAN_W     ``frac16(WIDTHS, 128 * EDGES)``                  2^-13 pixel
SHARP      ``min(65535, floor(sum_b WEIGHT_b R_b / 256))``  index
NO_DATA    ``EDGES = 0`` or ``SUM_G = 0``
========== ================================================ ===========================

The sum for SHARP runs over ``b < BAND_COUNT``.

5.2 Drift filter
----------------

The baseline store is one 512x64 macro with one word per tile at its tile
index. Bits 31:0 are written over APB and bits 63:32 by the drift filter. The
word's fields are given in the following table.

======= ========= ======== =====================================
Bits    Name      Type     Meaning
======= ========= ======== =====================================
15:0    BASE_S    unsigned baseline sharpness index
31:16   BASE_W    unsigned baseline mean width
47:32   DRIFT_S   signed   filtered loss of sharpness
63:48   DRIFT_W   signed   filtered growth of mean width
======= ========= ======== =====================================

For a tile without NO_DATA, with ``k = GAIN_SHIFT`` (0 to 7):

::

  err_s  = clamp(BASE_S - SHARP, -32768, 32767)
  err_w  = clamp(MEAN_W - BASE_W, -32768, 32767)
  D'     = err                                  if k = 0
         = D + floor((err - D + 2^(k-1)) / 2^k) if k > 0      (each of S and W)
  event  = DRIFT_S' > SHARP_LIMIT  or  DRIFT_W' > WIDTH_LIMIT      revision 2
  event  = |DRIFT_S'| > SHARP_LIMIT  or  |DRIFT_W'| > WIDTH_LIMIT  revision 1

In revision 2 the signed drift is compared with the unsigned limit, so only a
loss of sharpness or a growth of edge width raises an event. A tile that has
grown sharper than its baseline, or whose edges have narrowed, is neither
defocused nor shifted, and in revision 1 its event woke software for nothing.
A drift clamped to -32768 therefore raises no event in revision 2, and a
limit of 0x7FFF can never be passed. Section 13 gives the revisions.

The new drift state is written back into bits 63:32. A tile with NO_DATA
keeps its drift state and raises no event. The update is a read-modify-write
of one word, and a drift event sets status bit DRIFT.

A baseline write over APB writes the whole word, with bits 63:32 cleared. The
records of a tile are defined only after its baseline has been written once
since power-up.

5.3 Blur detection
------------------

A frame in which many tiles have no measured edge is plainly out of focus,
although no tile can update its drift. After the last tile of every completed
frame, ``z`` is the number of the frame's tiles with ``EDGES = 0``. With a run
counter ``run`` (0 to 15, cleared by a core reset):

::

  run' = min(run + 1, 15)   if BLUR_TILES > 0 and z >= BLUR_TILES
       = 0                  otherwise
  blur event when BLUR_FRAMES > 0, run' != run and run' = BLUR_FRAMES

A blur event sets status bit BLUR. An abandoned frame leaves ``run``
unchanged.

5.4 Records
-----------

Each tile sends a report of three records on ``rec_data``, in the order R0,
R1, R2. Reports leave in the order in which tiles finish, which is tile row by
tile row and column 0 first. The record layouts are given in the following
table.

====== ======== ================================================
Record Bits     Field
====== ======== ================================================
R0     63:62    kind, 0
R0     61       EVENT (drift event of this tile)
R0     60       NO_DATA
R0     59:56    frame number modulo 16
R0     55:52    tile row
R0     51:47    tile column
R0     46       0
R0     45:32    EDGES
R0     31:16    MEAN_W
R0     15:0     SHARP
R1     63:0     ``{R_3, R_2, R_1, R_0}``
R2     63:62    kind, 2
R2     61:48    PIXELS
R2     47:32    DRIFT_W (new value, or the kept one with NO_DATA)
R2     31:16    DRIFT_S
R2     15:0     R_4
====== ======== ================================================

The first frame after a core reset is frame 0, and each accepted
start-of-frame pair after it adds one.

Reports wait in a record FIFO of 32 records, not counting the two registers
of the output stage, which take records from the FIFO whenever they have
room. A report is written only if three places of the FIFO are free.
Otherwise the whole report is dropped and status bit OVERFLOW is set, so the
sink never sees a partial report. A core reset discards the rest of a
report being transferred, and the sink restarts its record count at a core
reset because R1 has no kind field.

6 Pipeline, stall and drain
===========================

6.1 Advance enable
------------------

The pin registers load in every cycle. The registered ``pix_valid`` of an
accepted pair is the advance enable. Every pipeline register after the pin
registers up to the tile accumulator, every line-buffer and tile-sum SRAM
enable and every accumulator loads only in a cycle in which the advance
enable is high. The input stage's own state, tile statistics, the record
FIFO, the output stage and the APB side run every cycle.

Signals that pass from the advancing part to a part that runs every cycle are
one-cycle pulses made in an advance cycle (``job_valid``). ``frame_abandon``
passes the other way as a one-cycle pulse in the cycle after the abandoning
pair, which need not be an advance. Every unit that holds a measure tag keeps
its tags in registers on the free-running clock and clears them in that
cycle, whether or not the pipeline advances.

6.2 Latency
-----------

The window register holds 9 rows of 10 pixels. When it holds the window of
pair ``n`` of centre line ``y``, lane 0 is at column 4 and lane 1 at column 5,
and the newest column pair (columns 8 and 9) is pair ``n + 2`` of line
``y + 4``. Every unit that reads the window (gradient unit, band filters, edge
lanes) has exactly ``L = 20`` register stages after the window register, all
loaded by the advance enable, so all measures of one pair reach the tile
accumulator together, 20 advances after their window.

Read data of every SRAM (line buffers, tile sums, baseline store) is
captured in a register placed at the macro's pins with no logic before it.
At the slow corner the 512x64 read data comes about 6.9 ns after the clock
with derate, which leaves 7.843 - 0.24 - 6.9 = 0.7 ns for the wire and the
capture register's setup. The window and the working sums load from these
capture registers one advance later. The clock of each SRAM leads the mean
clock arrival of its read capture registers by 0.2 to 0.3 ns at the slow
corner, which adds the lead to that margin (section 10.3).

6.3 Drain
---------

After the last pair of a frame the pipeline advances in every cycle for
exactly ``D = 40`` cycles. This moves the last pair into the window, through
``L`` and through the final spill of the last tile. Each stage carries a
measure tag, so drain bubbles are never summed.

6.4 Frame gap and errors
------------------------

The next start of frame must come at least 128 cycles after the last pair of
a completed frame (if the last pair is accepted at edge ``t``, the next
``pix_sof`` pair at edge ``t + 128`` or later). This covers ``D``, the last
tile's statistics (at most 46 cycles) and a margin, so the back end and tile
statistics are idle at every start of frame that follows a completed frame.

The input stage is in one of three states. After a core reset it is idle.
The outcome of each input case is given in the following table.

=============================== ====================== ==========================================
State                           Pair                   Outcome
=============================== ====================== ==========================================
idle                            ``pix_sof``, no gap    frame starts
idle                            within 127 cycles of   ignored, ERR_GAP
                                a completed frame
idle                            no ``pix_sof``         ignored, ERR_GAP
in frame                        expected               taken; the last pair completes the frame
in frame                        ``pix_sof``            ERR_SOF, frame abandoned, new frame starts
in frame                        ``pix_sol`` not at     ERR_LINE, frame abandoned, pair ignored,
                                pair 0, or pair 0      state becomes *discarding*
                                without ``pix_sol``
discarding                      no ``pix_sof``         ignored, no error
discarding                      ``pix_sof``            frame starts
=============================== ====================== ==========================================

An abandoned frame clears the measure tags in flight and the working sums.
Tiles whose final sums were already handed to tile statistics finish
normally, send their reports and update their drift with the configuration of
their own frame. No other tile of the abandoned frame sends a report, and the
frame does not count for blur detection.

A tile is handed over between 22 and 32 advances after the input pair that
completes the window of its last measured pair, which is pair ``n + 2`` of
line ``96 t + 99`` (or ``H - 1`` in the last tile row), where ``n`` is the
tile's last measured pair in the line. A tile is therefore reported when at
least 32 further pairs of its frame were accepted after that input pair
before the abandoning pair, and not reported when fewer than 22 were. Between
the two the outcome is free.

7 Configuration
===============

7.1 Commit and apply
--------------------

The APB side holds staging copies of the configuration (interface,
section 5.1). A write to COMMIT copies the staging registers into
a payload register that ``presetn`` does not clear and starts a four-phase
handshake to the core. The core copies the payload when it sees the request,
then acknowledges. The copy is applied at the next accepted start of frame.
Until the handshake has returned to idle on both sides, COMMIT_BUSY is set and
writes to staging registers, and COMMIT writes with bit 0 set, end with
``apb_pslverr`` and change nothing.

Each tile report is computed with the weights, gain and limits applied at its
own frame's start, which the tile's job carries from its final spill. The
blur limits used after a frame are those applied at its start.

7.2 Baseline access
-------------------

A write to BASE_CMD copies BASE_INDEX, BASE_WDATA and the command into a
payload register that ``presetn`` does not clear and starts a four-phase
handshake. The core performs the access in a cycle in which the drift filter
is not between its read and its write, because the drift filter has
priority, then acknowledges with the read data held. BASE_BUSY stays set
until the handshake is idle. When a baseline write and a drift update meet on
one tile word, the order is free: the result is either the drift update
followed by the write (drift state zero) or the write followed by an update
that starts from zero against the new baseline. Hosts rewrite baselines
between frames.

8 Clocks, resets and crossings
==============================

8.1 Clocks
----------

The clocks are given in the following table.

===== ============ ======================================= ==========
Clock Function     Period                                  Shift mode
===== ============ ======================================= ==========
clk   core         7.843 ns (127.5 MHz)                    40 ns
pclk  APB          20 ns (50 MHz) or longer, asynchronous  40 ns
===== ============ ======================================= ==========

8.2 Resets
----------

``rst_n`` resets the core. It is sampled by a two-stage synchronizer, so both
its assertion and its release take effect on ``clk`` edges. Synchronous
assertion keeps every SRAM input register stable around the clock edge, so a
reset in the middle of an access can never disturb a baseline word. The reset
minimum lengths are given in the following table.

======== ======================================= ==================================
Reset    Minimum low time                        Covers
======== ======================================= ==================================
rst_n    8 cycles of clk and 4 cycles of pclk,   synchronizer, core-in-reset flag
         both clocks running                     seen by the APB side, handshakes
presetn  4 cycles of pclk and 4 cycles of clk    synchronizer release, handshake
                                                 request dropped
======== ======================================= ==================================

``presetn`` asserts asynchronously and is released through a two-stage
synchronizer. ``test_mode`` bypasses both synchronizers.

A core reset alone clears the pipeline, the working sums, tile statistics, the
record FIFO and the output stage, drops ``rec_valid``, returns the core's copy
of the configuration to its defaults, clears the frame number and the blur
run, and ignores the pixel input. Pairs sampled at the first three rising
edges of ``clk`` after ``rst_n`` rises are ignored without an error. While the
core is in reset the APB side reports CORE_RESET, and COMMIT writes with bit 0
set and BASE_CMD writes with bit 0 or 1 set end with ``apb_pslverr``. A COMMIT
or BASE_CMD accepted just before CORE_RESET becomes visible waits and is
performed after the core's reset ends. A core reset during a commit handshake
leaves the core's copy either at its defaults or at the payload, so the host
commits again after every core reset. The baseline store is not cleared. A
baseline read met by a core reset ends with the stored word in BASE_RDATA_LO
and BASE_RDATA_HI.

An APB reset alone returns the APB registers to their defaults and drops
``irq``. The core keeps its configuration. ``apb_pready`` stays low while the
APB side is in reset. An access whose setup phase ends at the first or
second rising edge of ``pclk`` after ``presetn`` rises is started from its
access phase once the release has passed the synchronizer, and ends with two
or three wait states. Every other access has exactly one.

8.3 Crossings
-------------

The crossings between ``pclk`` and ``clk`` are given in the following table.
Every crossing path has a ``set_max_delay`` of at most one core period.

=================== ============ ===============================================
Crossing            Direction    Scheme
=================== ============ ===============================================
commit              pclk to clk  four-phase request and acknowledge, payload held
baseline access     pclk to clk  four-phase, payload and read data held
events              clk to pclk  four-phase request and acknowledge, one per event
core-in-reset flag  clk to pclk  two-stage synchronizer
=================== ============ ===============================================

Each event source in the core has a pending bit and a request. The request
rises when the event is pending and the synchronized acknowledge is low, and
falls when the acknowledge is seen high. Events that arrive meanwhile merge
into the pending bit, so two events in consecutive cycles always set the
status bit. The APB side sets the status bit on a rising edge of the
synchronized request only, and answers with the acknowledge. A core reset
clears the request, which is a falling edge and never counts. While the APB
side is in reset its last-seen request follows the synchronized request, so
a request that is already high when ``presetn`` ends is not counted again.
A reset of either side therefore never raises a false event. An event
whose request is high when the APB side is reset is lost, and one that is
pending but not yet requested when the core is reset is lost.

9 Test
======

Full scan uses 16 chains shifted at 25 MHz. Fifteen chains hold ``clk``
flip-flops and one holds ``pclk`` flip-flops. No chain mixes clocks or ends on
a synchronizer's first stage. ``scan_en`` opens every clock gate, and
``test_mode`` bypasses both reset synchronizers and holds every SRAM enable
low. Flip-flops become ``sg13g2_sdfrbpq_1`` after the floorplan, and the
chains are stitched by location after global placement. Chain 0 lies in the
northernmost band, so the scan pins follow the chains' order on their edges.

The scan port budgets are the project's own and are given in the following
table. ``scan_in[14:0]`` and ``scan_out[14:0]`` are timed against ``clk`` and
bit 15 against ``pclk``.

===== ============ ========================== ==========================
Mode  Clock period ``scan_in`` input delay    ``scan_out`` output delay
===== ============ ========================== ==========================
shift 40 ns        0 to 8.0 ns                0 to 8.0 ns
func  as func      0 to 2.0 ns                0 to 2.0 ns
===== ============ ========================== ==========================

In shift mode the functional ports keep their functional budgets.

10 Physical design
==================

10.1 Floorplan
--------------

The outline is a 4:1 rectangle. Utilization is (standard-cell area + macro
area) / core area. The outline was derived at RTL freeze (``BAND_COUNT`` = 3)
for 62% on the frozen netlist, with every flip-flop counted as its scan
flip-flop, and from then on the outline is the frozen figure. A later netlist
keeps the outline and pins, and its utilization is reported, not bounded.
Release 2.0 lost the load multiplexers of 4,276 flip-flops to clock gates, so
its floorplan utilization is 60.6%. The utilization check (``make
check-utilization``) holds a floorplan at RTL freeze to 62% within 0.5
points, and every later floorplan to the frozen core and die below, and
prints its utilization. The derivation is given in the following table.

=========================================== ======================
Quantity                                    Value
=========================================== ======================
Standard cells, flip-flops as scan cells    1 954 107 um2
Macros                                      1 451 900 um2
Core needed at 62%                          5 493 560 um2
Core margin                                 10.08 um
Core                                        4717.92 x 1164.24 um
Die                                         4738.08 x 1184.40 um
Rows and sites                              308 rows of 9829 sites
=========================================== ======================

The die is 4.0 times as wide as it is high. Data flows from east to west.
The zones, from west to east, are given in the following table.

========== ============== ====================================================
Zone       x (um)         Contents
========== ============== ====================================================
Tile       0 to 850       APB registers, tile accumulator, tile statistics,
                          baseline macro, both 64x64 macros, result pins south
Consumers  850 to 2730    band filters, gradient unit, edge lanes, window
Line       2730 to 4400   two columns of four 512x64 macros, pixel input band
buffers                   of about 160 um along the north edge
========== ============== ====================================================

The macro sizes are 784.48 x 191.34 um (512x64) and 784.48 x 64.36 um (64x64).
The macro area is 9 x 0.1501 + 2 x 0.0505 = 1.452 mm2.

Every cell row is cut into segments after the power grid is built. Within a
row pair, the filler cells' N+ ``Activ`` abuts the substrate tie under the
VSS rail, so an uncut row pair carries one tie polygon, and one ``NWell``,
``pSD`` and ``NWell`` tie polygon, as long as the row. The kit's latch-up rule
``LU.c`` and its device rules test every piece of ``Activ`` against such a
polygon, and their run time grows with the square of its length or more
(``runs/drc_deck.rst``). The gap between segments holds no cell and no
filler, and the Metal1 rails run through it. Its width is set by ``NW.b``
(0.62 um of ``NWell`` space), because the cells' ``NWell`` extends 0.24 um past
their edges. Two sites would leave 0.48 um of space and three sites leave
0.96 um. ``pSD`` (0.07 um past the edges, ``pSD.b`` 0.31 um) and ``Activ`` (to
the edges, ``Act.b`` 0.21 um) need less. Each cut lies midway between two
TopMetal1 straps, away from their via stacks, and a row keeps no cut within
20 um of its ends, so that no short piece is left against a macro's keep-out.
The segments are given in the following table.

=========================================== ======================
Quantity                                    Value
=========================================== ======================
Cut pitch, from the core's west edge        288 um, 8 strap pitches
Longest segment                             286.56 um
Gap                                         1.44 um, 3 sites
Cut positions                               16
Cuts made in rows                           3,384
Row segments                                4,240
Area of the gaps                            18,420 um2, 0.34% of the core
=========================================== ======================

The pitch was taken from the cost per tie measured on run 20's layout.
Full-height windows of the block 300 um wide took 99 s for ``LU.c`` with
``LU.c1`` and 156 s for the 179 device and well rules, so 16 segments of
288 um predict about 25 and 40 minutes. The placed and filled run 21 took 32
and 52 minutes (``runs/drc_deck.rst``, section 1).

10.2 Power
----------

The block uses Metal1 to TopMetal1. Cell rows use Metal1 rails joined to
vertical TopMetal1 straps, which are the block's supply pins. Metal5 stripes
cross every SRAM's Metal4 supply pins. The grid is given in the following
table.

========== ================================= ======= =====================
Layer      Use                               Width   Pitch of one net
========== ================================= ======= =====================
Metal1     cell rails                        0.44 um 7.56 um
TopMetal1  straps and supply pins            4.0 um  36 um, VSS 18 um from VDD
Metal5     SRAM stripes over the Metal4 pins 2.0 um  24 um
========== ================================= ======= =====================

The static IR drop limit is 3% per rail. The flow's own analysis judges it
on the routed layout at the slow corner (1.08 V), with the default switching
activity (about 0.55 W) and every strap taken as a source. Most of the drop
lies along the Metal1 rails between two straps of one net over the band
filters, where that activity is highest, and the rest in the via stacks from
Metal1 to TopMetal1. The rail part grows with the square of the strap pitch
and the stack part with the pitch. The pitch is derived from the routed
drops in the following table.

========= ======== ======== ======================================
Pitch     VDD      VSS      Layout
========= ======== ======== ======================================
60 um     3.57%    4.07%    routed, run 9
40 um     2.08%    2.34%    routed, runs 12 to 14
36 um     1.90%    1.80%    routed, run 15
========= ======== ======== ======================================

A pitch of 36 um keeps about a third of the limit in hand, which covers the
0.5 points seen between two placements of the same netlist. The straps take
22% of TopMetal1, and their via stacks a 4 um column of Metal2 to Metal5
every 18 um.

10.3 SRAM clock lead
--------------------

The clock tree balances the ``clk`` flip-flops within the core skew of
0.6 ns. Each SRAM clock pin is then moved to lead the mean arrival of its
read capture registers by 0.25 ns, the middle of the 0.2 to 0.3 ns window of
section 6.2. The pin is tried on the ungated tree's nets that drive fewer
than eight loads and whose driver or a cell load lies within 200 um, directly
or through a chain of its own (one ``sg13g2_buf_4``, ``sg13g2_buf_2`` or
``sg13g2_buf_1``, or two ``sg13g2_buf_2``), and keeps the tap whose lead comes
nearest 0.25 ns with a slew under 0.15 ns. A tap that the tree builder left
out of reach is always replaced. The pins of a macro pair share taps, so up
to three further rounds run on fresh global routes. The leads are estimated
on global routes priced by
the extraction rules. The placement estimate was up to 0.3 ns off the routed
layout on the long trunks of the tree, and global routes priced by the
platform's layer values up to 0.2 ns. The lead is measured on the routed
netlist and parasitics.

Hold into the SRAM pins eases by the lead, and their address, write data and
enables lose it from their setup. These nets run from one register to
several SRAMs. One address path whose stages ran at 0.7 to 1.3 ns of slew
read +0.77 ns of setup in the flow and +0.01 ns in sign-off (run 16), so
repair keeps every slew under 0.75 ns from global routing on, after the
clock tree, so that the leads stay as set.

In release 2.0 the read captures sit behind clock gates of their own, and
the leads moved by up to 0.2 ns between the tree stage and the routed
layout. The tree stage therefore also tries chains of three and four
buffers, and the routed repair stage measures each lead again on sign-off's
extraction and brings a lead outside 0.21 to 0.29 ns back by resizing its
last lead buffer, adding or removing one, or moving its tap one tree level
up, with the chain's nets routed again and a change that moves the lead
away taken back.

10.4 Timing corners
-------------------

From global routing on, every timing of the flow uses the RC of the corner
that it times, as sign-off does. The slow corner takes the extraction rules'
capacitance times 1.12 and the fast corner times 0.88, with the via
resistance of the technology LEF. The routed layout is extracted by the
extraction that sign-off runs, and the final layout is timed in a session of
its own for each mode. The flow's slack then lies within 7 ps of sign-off's
on the worst endpoints (run 20).

The routed repair aims at +0.12 ns of setup and +0.06 ns of hold. That is the
+0.10 ns setup margin and the +0.05 ns hold margin kept for the chip, and
20 ps and 10 ps for the repair's own extraction, which reads 3.5% more
capacitance than sign-off's and is scaled down by that much. The routed
clock tree is kept as built. Runs 18 to 20 evened it out again on extracted
wires to 0.25 ns, because run 18's tree spread to 0.42 ns at the slow
corner's RC. On run 21 that step also moved the nets upstream of the SRAM
clock pins and took three leads to 0.31 and 0.37 ns, out of their window.
Without it, run 21's tree spreads 0.372 ns, for a core skew of 0.582 ns with
the derates.

10.5 Spare cells
----------------

Spare cells are placed for metal-only changes. They sit in clusters, and
every cluster holds the same mix, given in the following table.

==================== ======== ======================================
Cell                 Number   Use
==================== ======== ======================================
``sg13g2_inv_2``     2        inverter
``sg13g2_buf_2``     1        buffer
``sg13g2_nand2_1``   1        NAND2
``sg13g2_nor2_1``    1        NOR2
``sg13g2_a21oi_1``   1        AND-OR, inverted
``sg13g2_o21ai_1``   1        OR-AND, inverted
``sg13g2_xor2_1``    1        XOR2
``sg13g2_mux2_1``    1        MUX2
``sg13g2_sdfrbpq_1`` 1        scan flip-flop with reset
``sg13g2_tielo``     3        ties of the cluster's 23 inputs
==================== ======== ======================================

Instances are named ``spare_cNNN_KIND_I`` (for example ``spare_c010_nand2_0``)
and their ties ``spare_cNNN_tie_I`` on the nets ``spare_cNNN_tie_I_lo``. Every
input is tied low, at most eight inputs to a tie, and every output is left
open. The flip-flop's ``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` are all
low, so it is held in reset with its clock stopped. It is on no clock tree
and no scan chain.

The clusters are planned at the start of the route stage, after the clock
tree and its repair and before global routing, from the logic cells where
they stand and from every row. They start on a hexagonal lattice whose
circles of 175 um cover the core, one for each lattice point that serves a
row, moved onto the logic where a point falls on a macro, and clusters are
added until the spares are 1.05% of the cells. Only the spares are
legalized, and every other cell is held in place, so no logic cell, clock
buffer or SRAM lead buffer moves. Up to three audit rounds then add a
cluster wherever a logic cell or an empty row lies more than 190 um from a
spare of some kind. Routing repair adds a few more cells, so the spares end
near 1% of the final cells within the limit of 200 um from every logic cell
to a spare of each kind.

A change that takes a spare disconnects each input that it uses from the
tie and connects it to its new net, and connects the output to a new net or
to one without a driver. A spare flip-flop that is taken has its ``CLK``
connected to a leaf net of the ``clk`` or ``pclk`` tree within reach, whose
buffer then drives one more load, and its ``RESET_B`` to the reset net of
that domain. It joins a scan chain between two neighbouring flip-flops of
the same clock: the ``SCD`` of the one after it moves to its ``Q``, and its
``SCD`` takes the ``Q`` of the one before. Its ``SCE`` moves to the buffered
``scan_en`` net of those flip-flops. The chain then grows by one, and the
scan checks of section 9 require every spare with any pin off its tie to be
on a chain. The checks treat unused spares as given in the following table.

=================================== =====================================================
Check                               Unused spares
=================================== =====================================================
Sign-off structure                  Outputs have no net, so no constant output is seen,
                                    and no ``[[allow]]`` entry is needed (run 21).
Sign-off equivalence and RTL        The spare flip-flops drive nothing, so they are in no
                                    compare point's cone (run 21).
Sign-off crossings and timing       Clocks are tied low, so the flip-flops are in no
                                    domain and start or end no path.
Sign-off power                      Their leakage is counted, and they do not switch.
Scan shift and capture tests        Spare flip-flops whose every input is on a spare tie
                                    are left off the chains and the compare, and counted.
``scan_en`` timing                  Their tied ``SCE`` pins are left out, and counted.
Project's equivalence               The layout netlist's spares drive nothing and are not
                                    compared.
=================================== =====================================================

11 Units
========

11.1 Hierarchy
--------------

The units are listed in data-flow order in the following table. Every unit
is one module in one file under ``rtl/``.

================== ===================== ==========================================================
Instance           Module                Contents
================== ===================== ==========================================================
u_pixel_input      pixel_input           pin registers, position counters, frame state, drain,
                                         advance enable and its copies, error events
u_line_buffer      line_buffer           8 x sram_512x64, read and write slots, row rotation
u_window           window                9 x 10 pixel window register and its measure tag
u_gradient         gradient              Sobel and gradient energy of both lanes, and the
                                         gradients that the edge lanes need
u_band[b]          band_filter           one band, b = 0 .. BAND_COUNT - 1
u_edge[l]          edge_lane             one lane, l = 0, 1
u_tile_accumulator tile_accumulator      tag delay line, working sums, 2 x sram_64x64, jobs
u_tile_statistics  tile_statistics       dividers, sharpness, drift over sram_512x64, blur run,
                                         record FIFO and output stage
u_apb_registers    apb_registers         APB slave, staging, payloads, handshakes, events, irq
u_core_reset       reset_sync            rst_n synchronizer, synchronous assertion
u_apb_reset        reset_sync            presetn synchronizer, asynchronous assertion
================== ===================== ==========================================================

The wrappers are ``sram_512x64``, ``sram_64x64`` (the kit macros, ``A_DLY``
tied high, BIST inputs inactive, enable forced low by ``test_mode``),
``clock_gate`` (``sg13g2_slgcp_1``, test enable ``scan_en``), ``sync_bit``
(two or three ``clk``-edge stages, parameter ``STAGES``) and ``reset_sync``.

11.2 Advance enable copies
--------------------------

``pixel_input`` drives six copies of the advance enable from six registers,
each loaded from the same next-state value. The registers are named
``adv_copy_q[0]`` to ``adv_copy_q[5]`` and are kept through synthesis. The
copies serve the regions in the following table.

===== =====================================
Copy  Loads
===== =====================================
0     line_buffer (SRAM enables, slots)
1     window
2     gradient
3     band_filter (all bands)
4     edge_lane (both lanes)
5     tile_accumulator (and its SRAM enables)
===== =====================================

Each region's pipeline registers are clocked through its own ``clock_gate``
instances enabled by its copy.

11.3 Window interface
---------------------

The window cluster (``pixel_input``, ``line_buffer``, ``window``) hands the
following signals to the consumers. All change only on an advance.

=============== ====== =========================================================
Signal          Bits   Meaning
=============== ====== =========================================================
win_pixels      1440   pixel of row r (line y - 4 + r), column c (x - 4 + c) at
                       bits ``16 (10 r + c) + 15 : 16 (10 r + c)``
win_meas        1      the centre pair is measured and of a live frame
win_pair        10     pair index n of lane 0 (x = 2n)
win_line        11     centre line y
win_frame       4      frame number modulo 16
frame_abandon   1      one-cycle pulse when a frame is abandoned
=============== ====== =========================================================

11.4 Measures into the tile accumulator
---------------------------------------

Each consumer drives its results from its twentieth register stage after the
window register. The signals are given in the following table, one set per
lane (suffix 0 or 1).

=============== ====== ===================================================
Signal          Bits   Source
=============== ====== ===================================================
grad_energy     24     gradient, ``Eg``
band_energy     23     band_filter b, ``Eb`` (zero above BAND_COUNT)
edge_hit        1      edge_lane, measured edge
edge_width      7      edge_lane, ``w`` (zero without a hit)
=============== ====== ===================================================

11.5 Tile jobs
--------------

``tile_accumulator`` hands each tile's final sums to ``tile_statistics`` in
the advance that adds the tile's last measured pair of the tile row's last
measured line, as a one-cycle ``job_valid`` with ``job_sums[265:0]`` (section
4.1 layout), ``job_row``, ``job_col``, ``job_frame`` and ``job_last`` (last
tile of the frame). The first and the last tile of a line have 46 measured
pairs and the others 48, so jobs can come 46 cycles apart. ``tile_statistics``
takes a new job into its input buffer while it works on the previous one,
together with the applied weights, gain, drift limits and blur limits, and
finishes every job within 46 cycles of taking it from the buffer.

11.6 Configuration inside the core
----------------------------------

``apb_registers`` keeps the core's committed copy and the applied copy of the
configuration in the ``clk`` domain. ``pixel_input`` raises ``config_apply``
in the cycle in which it accepts a start-of-frame pair and reads the frame
size from the committed copy in that cycle. Every other unit reads the
applied copy, which changes on the following edge.

11.7 Clock gates on loads
-------------------------

Release 2.0 adds 74 clock gates to the nine advance gates, so that
registers that load seldom are not clocked in every cycle (``runs/power.rst``).
Each is a ``clock_gate`` with ``scan_en`` as its test enable, so scan shift
clocks every flip-flop. The gates and their enables are given in the
following table.

================================== ====== ====================================== ======================
Gates                              Clock  Enable                                 Registers
================================== ====== ====================================== ======================
``u_tile_statistics``, 32 entries  clk    push to that FIFO entry                ``g_fifo_entry[i].word``
``u_tile_statistics`` job, busy    clk    job valid, divider busy                job inputs, divider
                                                                                 and drift registers
``u_tile_statistics`` command,     clk    baseline command accepted, read held,  baseline command and
read data, next word                      record word taken (``rec_ready``)      read data, next word
``u_tile_statistics`` store        clk    baseline read done                     ``store_capture``
``u_apb_registers`` write,         pclk   APB write accepted, commit started,    staging, payload,
payload, command, read word               baseline request started, read word    baseline command,
                                          taken                                  read word
``u_apb_registers`` committed,     clk    commit request arrived, configuration  ``committed``,
applied                                   applied at a frame start               ``applied``
``u_tile_accumulator`` buffer,     clk    advance with a swap or prefetch,       ``buffer``,
working                                   advance with a measured pair           ``working``
``u_tile_accumulator`` captures    clk    read of tile-sum memory A or B done    ``capture_a``,
                                                                                 ``capture_b``
``u_line_buffer``, 8 captures      clk    advance with a read of that memory     ``read_capture_q``
                                          pending
``u_edge[0..1]``, stages 6 to 14   lane   candidate tag of the stage before      fit, divide, level,
                                   gated                                         crossing, width
================================== ====== ====================================== ======================

The edge lanes' stage gates sit below each lane's advance gate, so a stage
loads on an advance that carries a candidate into it. The candidate tags,
the result stage and stages 1 to 5 still load on every advance, so the
latency of section 6.2 and the advance rule of section 6.1 hold unchanged.
The tags are loaded on ``clk`` with the advance as enable and are cleared by
every core reset, so no stage is read before it has loaded.

A register behind a stage gate or a capture gate (a narrowed load) holds a
stale value while its tag is low. That value is never read: a stage reads
the one before only on an advance that carries its own tag, and a capture
is skipped only when the macro output has not changed since the last read.
Each narrowed register carries an RTL assertion of this rule.

Gates whose registers all have a reset value take the reset into their
enable, so the register takes its value at reset whatever the clock does in
simulation. The hardware reset is asynchronous and does not need it.

12 RTL freeze
=============

The RTL is frozen at the state of commit ``75b4b8a`` (``BAND_COUNT`` = 3,
105,652 synthesized cells), with the outline of section 10.1. After the
freeze an RTL change needs a reason from a report, a review finding or a
failing test, given in its commit, and coverage is held to its bars at every
landing.

Release 2.0 changes the RTL for power alone, with the power report of
release 1.2 as its reason (``runs/power.rst``): the clock gates of section
11.7 take 4,276 flip-flops off the free-running clocks and stop 2,684 more
under the advance gates between their loads. 2,401 of these loads are
narrowed (the edge lanes' stages 6 to 14 and the four kinds of SRAM
capture), the others follow the enables that their multiplexers had. No register,
port, result or latency changes, and the bench cases are unchanged.
Synthesis gives 97,321 cells, 8,331 fewer than at the freeze, because the
load multiplexers are gone.

Release 2.0.1 changes register names alone. Every register behind a clock
gate of its own is a separate register in a generate block of its own
(``g_fifo_entry[i].word`` in the record FIFO, ``g_divisor[s].stored`` and
the like in the edge lanes, where stage 5's divisor and slope sign take the
same form on the lane clock). The FIFO entries are read through a
multiplexer on the read pointer, and the stage registers through wire
arrays that keep the old names, so that no array is written from several
clocks. The reason is release 2.0's sign-off record (run 25), in which
sign-off's RTL check could not map the arrays that these registers formed
and stopped on them. The function, the clock gates and their enables, the
narrowed loads and their assertions are unchanged.

Release 2.0.2 changes the reset of two groups of registers. ``base_read_data``
in ``u_tile_statistics`` is kept through a core reset (section 8.2), and the
edge lanes' candidate tags are cleared by every core reset (section 11.7).

13 Revisions
============

Revision 1 is release 1.1's layout (commit ``2b006f9``, run 21). Revision 2
is made from it by a change in the metal and via layers alone, on the spare
cells of section 10.5, and keeps every base layer. The revisions differ only
as given in the following table.

============ ======================================== ========================================
Item         Revision 1                               Revision 2
============ ======================================== ========================================
Drift event  ``|DRIFT_S'| > SHARP_LIMIT`` or          ``DRIFT_S' > SHARP_LIMIT`` or
(5.2)        ``|DRIFT_W'| > WIDTH_LIMIT``             ``DRIFT_W' > WIDTH_LIMIT``
ID           ``0x4644_01nn``                          ``0x4644_02nn``
============ ======================================== ========================================

ID bits 15:8 hold the revision, and ``nn`` is ``BAND_COUNT`` in both. The
drift filter's state update, the drift fields of R2, NO_DATA handling and the
clamping are the same in both revisions. R0's EVENT bit, STATUS bit DRIFT and
``irq`` follow the event rule of the revision.

Release 2.0 is a new base layout, in every layer, at revision 2's
function. It changes no register, port or result, so its ID stays
``0x4644_02nn`` and software sees revision 2. Software cannot tell release
1.2 and release 2.0 apart. An integrator tells them apart by the hand-off
manifests (``handoff/MANIFEST``, whose GDS and netlist checksums differ)
and by the netlist, which holds 83 ``sg13g2_slgcp_1`` clock gates in
release 2.0 and nine in release 1.2.

Release 1.1's base and revision 2's metal-only change are built from their
release commits (``2b006f9`` and ``2707d99``), where revision 2's RTL,
model and testbench were a patch that the build applied to a copy. From
release 2.0 on they are the RTL, model and testbench of the repository.

