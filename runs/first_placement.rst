.. ============================================================================
.. first_placement.rst : first full-size floorplan and placement
.. ============================================================================

==============================================
Run 1: first full-size floorplan and placement
==============================================

1 Purpose
=========

The run derives the outline from the synthesized area of every unit at
``BAND_COUNT`` = 4 and takes the layout through the scan stitch and detailed
placement. The top module ``rtl/fescue_dfm.sv`` was not yet in the tree, so
the units were joined for this run by a top that follows the hierarchy and
port names of the specification. The figures are replaced by the first run on
the committed top.

2 Synthesis
===========

The synthesized netlist is summarized in the following table.

============================================ ============
Figure                                       Value
============================================ ============
Cells                                        123 721
Cells without buffers and ties               119 706
Flip-flops                                   18 562
Cell area, flip-flops as sg13g2_sdfrbpq_1    2 219 292 um2
Macro area                                   1 451 900 um2
============================================ ============

The count is 12% over the planned 110,000 cells. Standalone synthesis of
each band filter gave about 18,100 cells, against the plan's 14,000, and
``BAND_COUNT`` = 3 would come nearest 110,000.

3 Outline
=========

The core area is (2 219 292 + 1 451 900) / 0.62 = 5 921 278 um2. A die of
width 4h with a 10.08 um core margin gives h = 1229.8 um, so the die is
4917.1 x 1229.8 um and the core 4897.0 x 1209.6 um, at 62.0% utilization.
The line-buffer columns are 905.4 um tall, which leaves a pixel input band
of 304 um above them.

4 Placement
===========

Timing-driven global placement ended at an overflow of 0.099. The 16
chains were stitched by location, 15 of 1,175 or 1,176 clk flip-flops and
one of 815 pclk flip-flops. Repair added 1,613 buffers, and detailed
placement ended at 64.3% utilization. The worst setup path runs inside a
band filter, from a recoded coefficient digit through 14 buffers and inverters
of its fan-out tree into the horizontal pass:

::

  Startpoint: g_band[2].g_on.u_band.digit[3][2][2]$_DFF_PP0_
  Endpoint: g_band[2].g_on.u_band.horizontal_group[1][1][26]$_DFF_P_
                                       7.251   data required time
                                      -7.359   data arrival time
                                      -0.108   slack (VIOLATED)

The worst hold misses are the pixel write data into the line-buffer SRAMs
(-0.254 ns at the fast corner), which the clock-tree stage repairs.

5 Clock tree
============

The clk tree reaches 17,752 sinks with a latency of 1.73 to 1.97 ns, a skew
of 238 ps (limit 600 ps) and a largest slew of 88 ps at a register. Repair
after the tree inserted 2,313 buffers for setup and 431 hold buffers, and
the stage ends at a setup WNS of 0.000 ns and a hold slack of 0.100 ns,
both on placement parasitics.

6 Outcome
=========

The floorplan check passed every item. Setup misses by 0.108 ns at
placement, on coefficient digits that fan out to every multiplier of a band.
Copies of those digit registers per multiplier group would shorten the tree.
Both are met after the clock tree on placement estimates. Routing and
extracted timing are not covered by this record.
