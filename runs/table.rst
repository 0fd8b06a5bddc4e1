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
with macros.

========== ========== ========= ========= ========= ======== ===== =========== ====================
Run        Stage      WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2)  Record
========== ========== ========= ========= ========= ======== ===== =========== ====================
1          placement  -0.108    -0.188    -0.615    0.099    n/a   3 772 106   first_placement.rst
1          clock tree  0.000     0.000     0.100    n/a      n/a   3 831 827   first_placement.rst
2          placement  +0.107     0.000    -0.647    0.099    n/a   3 783 286   top_placement.rst
========== ========== ========= ========= ========= ======== ===== =========== ====================
