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
pix_sof     slow   setup +1.690     +1.733        -43             FAIL
pix_sof     fast   hold  +0.700     +0.688        +12             pass
pix_sol     slow   setup +1.367     +1.411        -43             FAIL
pix_sol     fast   hold  +0.758     +0.746        +12             pass
pix_valid   slow   setup +2.682     +2.726        -44             FAIL
pix_valid   fast   hold  +0.416     +0.403        +13             pass
pix_data    slow   setup +3.118     +3.161        -43             FAIL
pix_data    fast   hold  +0.171     +0.159        +12             pass
rec_ready   slow   setup +0.772     +0.817        -45             FAIL
rec_ready   fast   hold  +0.274     +0.261        +13             pass
rec_valid   slow   setup +2.904     +2.864        +41             FAIL
rec_valid   fast   hold  +0.333     +0.346        -13             pass
rec_data    slow   setup +2.488     +2.446        +41             FAIL
rec_data    fast   hold  +0.266     +0.279        -13             pass
apb_penable slow   setup +9.427     +9.447        -20             pass
apb_penable fast   hold  +0.141     +0.145        -4              pass
apb_pready  slow   setup +8.734     +8.715        +19             pass
apb_pready  fast   hold  +0.190     +0.186        +4              pass
apb_psel    slow   setup +9.451     +9.470        -20             pass
apb_psel    fast   hold  +0.136     +0.140        -4              pass
apb_pslverr slow   setup +8.177     +8.158        +19             pass
apb_pslverr fast   hold  +0.345     +0.341        +3              pass
apb_pwrite  slow   setup +9.393     +9.412        -19             pass
apb_pwrite  fast   hold  +0.148     +0.152        -4              pass
apb_paddr   slow   setup +9.122     +9.141        -19             pass
apb_paddr   fast   hold  +0.118     +0.123        -4              pass
apb_prdata  slow   setup +7.940     +7.922        +18             pass
apb_prdata  fast   hold  +0.196     +0.193        +4              pass
apb_pwdata  slow   setup +9.045     +9.065        -19             pass
apb_pwdata  fast   hold  +0.119     +0.123        -4              pass
irq         slow   setup +8.183     +8.164        +19             pass
irq         fast   hold  +0.345     +0.341        +4              pass
=========== ====== ===== ========== ============= =============== ======

Sign-off counts the port budgets from the register nearest the mean clock
arrival. The wrapper counts them from halfway between the model's earliest and
latest register, scaled by the derates (0.95 early, 1.05 late) as sign-off
scales its reference. The two insertions are compared in the following table.

===== ====== ==================== =======================
Clock Corner Model insertion (ns) Sign-off reference (ns)
===== ====== ==================== =======================
clk   slow   2.188                2.142
pclk  slow   1.304                1.283
clk   fast   0.964                0.947
pclk  fast   0.563                0.566
===== ====== ==================== =======================

The following commands of the block's constraints were left out of the
wrapper's.

::

  source /opt/signoff/sdc.tcl
