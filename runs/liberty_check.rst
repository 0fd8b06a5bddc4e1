.. ============================================================================
.. liberty_check.rst : Liberty model port slacks against sign-off
.. ============================================================================

The models build/fescue_dfm/views/fescue_dfm_slow.lib and
build/fescue_dfm/views/fescue_dfm_fast.lib were timed in a wrapper of one
instance, with the port constraints of constraints/func.sdc, and compared with
the sign-off timing in build/signoff-full at the same ports. Setup is compared
at the slow corner and hold at the fast corner. A difference larger than 20 ps
fails unless a cause is stated in scripts/liberty_causes.txt. The worst slack
of every port or bus is given in the following table.

=========== ====== ===== ========== ============= =============== ======
Port        Corner Check Model (ns) Sign-off (ns) Difference (ps) Result
=========== ====== ===== ========== ============= =============== ======
pix_sof     slow   setup +2.129     +2.109        +20             pass
pix_sof     fast   hold  +0.469     +0.466        +3              pass
pix_sol     slow   setup +2.027     +2.009        +18             pass
pix_sol     fast   hold  +0.490     +0.487        +3              pass
pix_valid   slow   setup +2.130     +2.111        +19             pass
pix_valid   fast   hold  +0.463     +0.460        +3              pass
pix_data    slow   setup +3.103     +3.085        +18             pass
pix_data    fast   hold  +0.117     +0.114        +2              pass
rec_ready   slow   setup +1.146     +1.128        +18             pass
rec_ready   fast   hold  +0.237     +0.235        +2              pass
rec_valid   slow   setup +2.745     +2.764        -19             pass
rec_valid   fast   hold  +0.394     +0.396        -2              pass
rec_data    slow   setup +2.459     +2.477        -19             pass
rec_data    fast   hold  +0.282     +0.284        -2              pass
apb_penable slow   setup +9.541     +9.556        -16             pass
apb_penable fast   hold  +0.145     +0.145        +0              pass
apb_pready  slow   setup +8.584     +8.569        +15             pass
apb_pready  fast   hold  +0.232     +0.233        -1              pass
apb_psel    slow   setup +9.518     +9.533        -16             pass
apb_psel    fast   hold  +0.151     +0.151        +0              pass
apb_pslverr slow   setup +7.726     +7.712        +14             pass
apb_pslverr fast   hold  +0.455     +0.456        -1              pass
apb_pwrite  slow   setup +9.105     +9.121        -16             pass
apb_pwrite  fast   hold  +0.241     +0.240        +1              pass
apb_paddr   slow   setup +9.226     +9.241        -15             pass
apb_paddr   fast   hold  +0.108     +0.108        +0              pass
apb_prdata  slow   setup +7.447     +7.432        +15             pass
apb_prdata  fast   hold  +0.339     +0.340        -1              pass
apb_pwdata  slow   setup +8.878     +8.894        -16             pass
apb_pwdata  fast   hold  +0.112     +0.112        +0              pass
irq         slow   setup +8.105     +8.090        +15             pass
irq         fast   hold  +0.369     +0.370        -1              pass
=========== ====== ===== ========== ============= =============== ======

Sign-off counts the port budgets from the register nearest the mean clock
arrival. The wrapper counts them from halfway between the model's earliest and
latest register, scaled by the derates (0.95 early, 1.05 late) as sign-off
scales its reference. The two insertions are compared in the following table.

===== ====== ==================== =======================
Clock Corner Model insertion (ns) Sign-off reference (ns)
===== ====== ==================== =======================
clk   slow   2.333                2.349
pclk  slow   0.990                0.973
clk   fast   0.969                0.965
pclk  fast   0.429                0.427
===== ====== ==================== =======================

The following commands of the block's constraints were left out of the
wrapper's.

::

  source /opt/signoff/sdc.tcl
