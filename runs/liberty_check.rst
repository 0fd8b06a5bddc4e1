.. ============================================================================
.. liberty_check.rst : Liberty model port slacks against sign-off
.. ============================================================================

Run 30, release 2.0.2's layout, with its models from make views in the release
run of 6eb9ab3, against the timing of that run's sign-off (build/signoff-full).

The models build/fescue_dfm/views/fescue_dfm_slow.lib and
build/fescue_dfm/views/fescue_dfm_fast.lib were timed in a wrapper of one
instance, with the port constraints of constraints/func.sdc, and compared with
the sign-off timing in build/signoff-full at the same ports. Setup is compared
at the slow corner and hold at the fast corner. A difference larger than 20 ps
fails unless a cause is stated in scripts/liberty_causes.txt. This record is
written by liberty_check.py (make check-liberty). The worst slack of every port
or bus is given in the following table.

=========== ====== ===== ========== ============= =============== ======
Port        Corner Check Model (ns) Sign-off (ns) Difference (ps) Result
=========== ====== ===== ========== ============= =============== ======
pix_sof     slow   setup +2.363     +2.366        -3              pass
pix_sof     fast   hold  +0.409     +0.410        -1              pass
pix_sol     slow   setup +1.989     +1.990        -2              pass
pix_sol     fast   hold  +0.508     +0.509        -2              pass
pix_valid   slow   setup +1.989     +1.991        -2              pass
pix_valid   fast   hold  +0.495     +0.496        -1              pass
pix_data    slow   setup +2.983     +2.985        -3              pass
pix_data    fast   hold  +0.153     +0.155        -1              pass
rec_ready   slow   setup +1.357     +1.360        -4              pass
rec_ready   fast   hold  +0.257     +0.258        -1              pass
rec_valid   slow   setup +2.905     +2.907        -2              pass
rec_valid   fast   hold  +0.333     +0.333        +0              pass
rec_data    slow   setup +1.966     +1.967        -1              pass
rec_data    fast   hold  +0.254     +0.253        +0              pass
apb_penable slow   setup +9.528     +9.529        -1              pass
apb_penable fast   hold  +0.128     +0.128        -0              pass
apb_pready  slow   setup +8.578     +8.578        +0              pass
apb_pready  fast   hold  +0.216     +0.217        -0              pass
apb_psel    slow   setup +9.460     +9.461        -1              pass
apb_psel    fast   hold  +0.144     +0.144        -0              pass
apb_pslverr slow   setup +8.193     +8.193        +0              pass
apb_pslverr fast   hold  +0.328     +0.329        -0              pass
apb_pwrite  slow   setup +9.374     +9.374        -1              pass
apb_pwrite  fast   hold  +0.161     +0.161        -0              pass
apb_paddr   slow   setup +9.256     +9.257        -1              pass
apb_paddr   fast   hold  +0.121     +0.121        -0              pass
apb_prdata  slow   setup +7.881     +7.881        -1              pass
apb_prdata  fast   hold  +0.204     +0.204        -0              pass
apb_pwdata  slow   setup +9.125     +9.126        -1              pass
apb_pwdata  fast   hold  +0.115     +0.115        -0              pass
irq         slow   setup +8.234     +8.234        +0              pass
irq         fast   hold  +0.319     +0.319        -0              pass
=========== ====== ===== ========== ============= =============== ======

Sign-off counts the port budgets from the register nearest the mean clock
arrival. The wrapper counts them from the model's clock insertion, halfway
between its early and late clock tree paths at the slew that reaches its clock
pin, scaled by the derates (0.95 early, 1.05 late) as sign-off scales its
reference. The two insertions are compared in the following table.

===== ====== ==================== =======================
Clock Corner Model insertion (ns) Sign-off reference (ns)
===== ====== ==================== =======================
clk   slow   2.180                2.159
pclk  slow   1.388                1.385
clk   fast   0.920                0.905
pclk  fast   0.602                0.600
===== ====== ==================== =======================

The following commands of the block's constraints were left out of the
wrapper's.

::

  source /opt/signoff/sdc.tcl
