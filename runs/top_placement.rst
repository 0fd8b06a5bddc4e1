.. ============================================================================
.. top_placement.rst : placement of the committed top level
.. ============================================================================

============================================
Run 2: placement of the committed top level
============================================

1 Purpose
=========

The run repeats run 1 with ``rtl/fescue_dfm.sv`` in place of the provisional
top, through synthesis, floorplan, power grid, scan stitch and detailed
placement (``make place``, 76 s on 8 threads).

2 Figures
=========

The figures of both runs are compared in the following table.

============================================ ================ ================
Figure                                       Run 1            Run 2
============================================ ================ ================
Cells                                        123 721          124 381
Cells without buffers and ties               119 706          120 130
Flip-flops                                   18 562           18 610
Cell area, flip-flops as sg13g2_sdfrbpq_1    2 219 292 um2    2 230 106 um2
Die (um)                                     4917.1 x 1229.8  4924.3 x 1229.8
Utilization at floorplan                     62.0%            62.1%
Utilization after placement                  64.3%            64.4%
Worst setup slack at placement               -0.108 ns        +0.107 ns
Worst hold slack before repair               -0.615 ns        -0.647 ns
============================================ ================ ================

The chains hold 1,173 or 1,174 clk flip-flops each and 821 pclk flip-flops.
The worst setup path is again inside band filter 0, from a coefficient digit
into the vertical pass:

::

  Startpoint: u_band[0].present.u_filter.digit[2][3][1]$_DFF_PP0_
  Endpoint: u_band[0].present.u_filter.vertical_group[5][1][23]$_DFF_P_
                                      -7.147   data arrival time
                                       0.107   slack (MET)

3 Outcome
=========

Setup is met at placement at the slow corner with the derates and the
uncertainty, and the floorplan check passed all 248 items. Hold is left to
the clock-tree stage. The clock tree, routing and extracted timing were not
run on this netlist.
