.. ============================================================================
.. spares_route.rst : spare clusters planned in the route stage
.. ============================================================================

=====================================================
Run record: spare clusters planned in the route stage
=====================================================

1 Cause and change
==================

Release 1.1 planned its spare clusters at placement, before repair, the
clock tree and hold repair added about 8% more cells. One repair buffer,
``rebuffer1459``, then lay 200.8 to 205.0 um from five spare kinds against
the limit of 200 um of the specification, section 10.5 (``runs/spares.rst``).
Smaller planning radii at placement moved SRAM clock leads out of their
window at the clock tree.

The clusters are now planned at the start of the route stage, before global
routing, on the cells as the clock tree's repair left them. The plan keeps
the hexagonal lattice of 175 um and the splitting of the busiest cluster.
Each cluster's flip-flop, the widest spare at 16.8 um, is put on a free
stretch of its row within 40 um of the site, and the rest of the cluster is
legalized with every other cell held in place. An audit then measures every
kind from every logic cell and every empty row bin, and adds a cluster
wherever one is farther than 190 um. Where no stretch is free within reach,
the flip-flop is put over the fewest small logic cells, which the legalizer
moves aside. No cell of a clock tree is moved.

2 Reach and share
=================

The layouts compared are release 1.2's, on release 1.1's base, the flow of
``80432fa`` (spares at placement) on the current netlist, and the new flow
at a share of 1.00% and 1.05% of the cells at the plan. Each column is the
project's ``make check-spares`` on the final layout. The reach figures are
the straight-line distance from the farthest logic cell to the nearest spare
of the kind, in um.

=================== =========== ============ =========== ===========
Figure              Release 1.2 ``80432fa``  New, 1.00%  New, 1.05%
=================== =========== ============ =========== ===========
Inverter            202.9       181.2        167.5       167.5
Buffer              185.9       188.3        170.1       167.7
NAND2               205.0       183.8        171.6       171.6
NOR2                202.8       181.7        174.0       172.2
AOI21               201.0       189.0        170.1       169.6
OAI21               200.8       183.0        174.0       174.0
XOR2                198.5       181.5        168.8       168.8
MUX2                188.2       189.0        167.9       169.9
Flip-flop           191.5       182.8        181.9       181.9
Clusters            126         127          123         129
Share of final      0.993%      0.997%       0.963%      1.020%
check-spares        13 of 18    18 of 18     18 of 18    18 of 18
=================== =========== ============ =========== ===========

Repair on global and routed wires added 4,700 to 5,900 cells after the plan,
about 5%, so the share at the plan is 1.05% (121,767 cells, 128 clusters
planned). The route stage reported the following lines for that plan.

::

  spare_plan: 121767 logic cells, 92 clusters to cover, 128 planned, farthest cell 166.3 um, cells per cluster 0 to 1608, 115 flip-flops on free stretches
  spare_plan: audit at 190.0 um of 1280 spares, farthest cell 236.8 um (sdfr at 24.2 1173.7), 28 cells and 4 row bins beyond, 1 clusters added
  spares: 3 logic cells moved aside for spare flip-flops, at most 33.66 um
  spare_plan: audit at 190.0 um of 1290 spares, farthest cell 181.9 um (sdfr at 19.0 761.7), 0 cells and 0 row bins beyond, 0 clusters added

The 28 cells stand in the row pieces 20 um wide west of the tile macros, at
the APB pins. Those rows are full, so the legalizer carried that cluster's
flip-flop 237 um off, and no free stretch of 16.8 um lies within 190 um of
them. The added cluster's flip-flop covers three small cells there, which
moved by up to 33.7 um.

3 Timing, skew and SRAM clock leads
===================================

The flow's timing of the final layout and the project's skew and lead checks
are given in the following table. ``80432fa`` is the same netlist through
the previous flow.

=============================== ============ =========== ===========
Figure                          ``80432fa``  New, 1.00%  New, 1.05%
=============================== ============ =========== ===========
Setup, global routes, slow      -0.356 ns    -0.296 ns   +0.075 ns
Setup, func, slow               +0.171 ns    +0.369 ns   +0.440 ns
Hold, func, fast                +0.064 ns    +0.065 ns   +0.056 ns
Hold, capture, fast             +0.032 ns    +0.062 ns   +0.056 ns
Core skew, slow (limit 0.6 ns)  0.879 ns     0.563 ns    0.531 ns
SRAM leads out of 0.2 to 0.3 ns 5            3           3
Router violations, final        0            0           0
=============================== ============ =========== ===========

The spares move no clock tree cell, so each SRAM lead at the final layout is
the one that the clock tree stage set, within routing. On the new flow's
placement, which no longer holds spares, the tree stage left
``memory[6]``, ``memory[7]`` and ``u_sums_b`` at 0.376, 0.377 and 0.342 ns.
They end at 0.402, 0.401 and 0.355 ns. The previous flow's tree on the same
netlist left five leads out of the window and a core skew of 0.879 ns. The
leads and the skew follow the tree stage's result on a given placement, and
are not mended by this change.

4 What was run and what was not
===============================

The build ran synthesis through the final stage on the current netlist, then
``make check-spares``, ``check-spares-bad``, ``check-spares-taken-bad``,
``check-skew``, ``check-lead``, ``spare-table`` and ``eco-spare-test``. The
change test and the taken bad input were moved to the new neighbours of
cluster ``c010``, because the old bad input named a cell that the current
netlist no longer holds. The sign-off command, the equivalence proofs, the
scan checks and the power figure were not run on these layouts. The hand-off
spare table was not rewritten. A cluster's cells lie a median of 27 um from
its first inverter, but five flip-flops were carried 50 to 85 um off their
cluster and the flip-flop of ``c091`` 237 um.
