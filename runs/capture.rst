Scan capture, run 20
====================

Scan capture is the cycle in which ``scan_en`` is low with ``test_mode``
high, so every flip-flop loads its functional input. Release 1.0 timed only
the functional and the shift mode, and its scan simulation only shifted.
The capture mode was added on run 20's layout without a change to the
layout: the constraints are ``constraints/capture.sdc``, the sign-off mode
is ``capture`` in ``signoff/fescue_dfm.block.toml``, and the flow times it
with the others (``make final``).

Cause and fix
-------------

Both clocks run at the tester's 40 ns scan period, and every port has an
8.0 ns budget. The first form of the constraints kept the functional
mode's 7.843 ns bound on paths between ``clk`` and ``pclk``. The bound
counts the input delay of a port, so ``scan_en``, timed against ``clk``,
failed it by 10.8 ns on its way to the ``pclk`` flip-flops, and ``rst_n``
by 5.4 ns on its way to the core-running synchronizer. Removing those port
paths with false paths left them with no bound at all, which sign-off's
``constrained`` check refused (``crossings/capture``, 18,584 endpoints).
Timing the two clocks as one tester clock, with hold checked between them,
gave hold misses of up to 0.97 ns on at least 200 endpoints between the
domains.

The procedure therefore captures one domain at a time, and the
constraints say so. A path between the domains is launched at the last
shift edge and captured one period later, so its setup is timed as it is.
Its hold is not checked, because the launching clock does not pulse in the
capture cycle. ``scan_en`` and ``rst_n`` carry an input delay against each
clock, so that both domains' pins have setup and hold checked against
their own clock.

Sign-off timing
---------------

``signoff run --only timing,crossings`` on run 20's layout (out folder of its
own, commit ``510fa78``'s constraints) passed every timing check in the
three modes. The capture mode's worst slacks are given in the following
table.

================= ================= ================= ===============================================
Check             Slow (ns)         Fast (ns)         Worst endpoint
================= ================= ================= ===============================================
setup             +22.02            +28.14            ``scan_en`` to ``u_line_buffer.read_capture_q``
hold              +0.203            +0.042            ``scan_en`` to ``u_tile_statistics.fifo_memory``
recovery          +24.17            +28.81            ``rst_n`` to ``u_tile_statistics.read_pointer``
removal           +0.284            +0.097            ``presetn`` to ``u_apb_reset.sync_first_q``
================= ================= ================= ===============================================

The lines below are from the sign-off command's report::

  PASS  crossings    14 of 14 items passed
  PASS  slack        57 of 57 items passed
  PASS  constrained  26 of 26 items passed
  PASS  exceptions   3 of 3 items passed
  hold_slack_capture_fast_1p32V_m40C_ns 0.042116
  setup_slack_capture_slow_1p08V_125C_ns 22.022757

The whole ``--record`` run from a clean clone at ``5cba16c`` gave the same
figures in all three modes.

``make check-scan-enable`` times ``scan_en`` from its pin to every
scan-enable pin at both corners. All 16,968 flip-flop pins and 9 clock-gate
pins are timed, with worst setup +22.004 ns (slow) and worst hold
+0.042 ns (fast). A netlist with one scan enable tied low is refused
(``make check-scan-enable-bad``).

Capture test
------------

``make scan-capture`` loads each pattern into the 16 chains of the final
netlist, gives one capture pulse with ``scan_en`` low on the chosen clock
only, unloads the chains, and compares each flip-flop, named through the
traced chain order, with the synthesized netlist whose registers were set to
the same values by name and clocked once. The SRAM read data are set to the
same random words in both simulations. The run on run 20's netlist is given
in the following table (20 s).

===== ======== ========== ================= ========== ===============
Clock Pattern  Flip-flops Changed by the    Mismatches X in reference
                          capture
===== ======== ========== ================= ========== ===============
clk   seed 1   16,968     5,244             0          0
clk   seed 2   16,968     2,800             0          0
clk   seed 3   16,968     2,985             0          0
clk   seed 4   16,968     3,099             0          0
clk   all ones 16,968     2,785             0          0
pclk  seed 1   16,968     57                0          0
pclk  seed 2   16,968     56                0          0
pclk  seed 3   16,968     55                0          0
pclk  seed 4   16,968     96                0          0
pclk  all ones 16,968     62                0          0
===== ======== ========== ================= ========== ===============

``make scan-capture-bad`` swaps two flip-flops of chain 1 in the order that
the test reads. The test then failed 4 of its 14 checks, with 35 mismatches
on 19 flip-flops, both swapped names among them.

Release run
-----------

Release 1.0.1 (commit ``529a9a2``) was run with ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone whose flow had been built at
``5cba16c``. Lines from its log::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  slack        57 of 57 items passed, 884 s
  PASS  constrained  26 of 26 items passed, 1344 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fescue_dfm: 31 passed; not applicable: frozen, levels, faults
  layout checks: 0 of 7 failed
  scan capture: 0 of 14 checks failed
  signoff: 0 of 3 parts failed

Not checked
-----------

The simulation runs without delays, so its timing rests on the sign-off
above. Both resets were held inactive, so a reset through the test-mode
bypass and the exit from test mode were not simulated. The ``pclk``
captures change only 55 to 96 of the 733 APB flip-flops, because the bus
inputs are idle apart from their random values. The SRAMs are not read or
written in a capture, since ``test_mode`` holds their enables low.
