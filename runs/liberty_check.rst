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
pix_sof     slow   setup +2.128     +2.138        -10             pass
pix_sof     fast   hold  +0.451     +0.458        -7              pass
pix_sol     slow   setup +2.047     +2.057        -10             pass
pix_sol     fast   hold  +0.479     +0.486        -7              pass
pix_valid   slow   setup +2.233     +2.243        -10             pass
pix_valid   fast   hold  +0.440     +0.448        -7              pass
pix_data    slow   setup +2.679     +2.688        -10             pass
pix_data    fast   hold  +0.162     +0.170        -7              pass
rec_ready   slow   setup +1.052     +1.064        -12             pass
rec_ready   fast   hold  +0.135     +0.142        -7              pass
rec_valid   slow   setup +2.710     +2.702        +9              pass
rec_valid   fast   hold  +0.411     +0.404        +7              pass
rec_data    slow   setup +2.176     +2.167        +9              pass
rec_data    fast   hold  +0.298     +0.291        +7              pass
apb_penable slow   setup +9.582     +9.585        -3              pass
apb_penable fast   hold  +0.120     +0.121        -1              pass
apb_pready  slow   setup +8.612     +8.610        +2              pass
apb_pready  fast   hold  +0.219     +0.218        +0              pass
apb_psel    slow   setup +9.554     +9.557        -3              pass
apb_psel    fast   hold  +0.127     +0.128        -1              pass
apb_pslverr slow   setup +8.055     +8.053        +2              pass
apb_pslverr fast   hold  +0.382     +0.382        +0              pass
apb_pwrite  slow   setup +9.267     +9.270        -3              pass
apb_pwrite  fast   hold  +0.211     +0.212        -1              pass
apb_paddr   slow   setup +9.078     +9.081        -3              pass
apb_paddr   fast   hold  +0.123     +0.124        -1              pass
apb_prdata  slow   setup +7.771     +7.769        +2              pass
apb_prdata  fast   hold  +0.330     +0.330        +0              pass
apb_pwdata  slow   setup +9.190     +9.192        -2              pass
apb_pwdata  fast   hold  +0.123     +0.124        -1              pass
irq         slow   setup +8.023     +8.021        +3              pass
irq         fast   hold  +0.390     +0.390        +0              pass
=========== ====== ===== ========== ============= =============== ======

Sign-off counts the port budgets from the register nearest the mean clock
arrival. The wrapper counts them from halfway between the model's earliest and
latest register, scaled by the derates (0.95 early, 1.05 late) as sign-off
scales its reference. The two insertions are compared in the following table.

===== ====== ==================== =======================
Clock Corner Model insertion (ns) Sign-off reference (ns)
===== ====== ==================== =======================
clk   slow   2.212                2.198
pclk  slow   1.009                1.003
clk   fast   0.960                0.964
pclk  fast   0.445                0.444
===== ====== ==================== =======================

The following commands of the block's constraints were left out of the
wrapper's.

::

  source /opt/signoff/sdc.tcl
