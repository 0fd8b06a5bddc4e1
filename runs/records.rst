.. ============================================================================
.. records.rst : frame runs' records, written by scripts/bench_excerpt.py
.. ============================================================================

Records of the frame runs
=========================

The frame runs compare every record with the reference model's. Their
results on the RTL and on both netlists are given in the following table.

================ =================== ================== ======
Run              Design              Records mismatched Result
================ =================== ================== ======
test=basic       RTL                 0                  pass
test=basic       synthesized netlist 0                  pass
test=basic       final netlist       0                  pass
test=gaps,seed=3 RTL                 0                  pass
test=gaps,seed=3 synthesized netlist 0                  pass
test=gaps,seed=3 final netlist       0                  pass
================ =================== ================== ======

test=basic, RTL (bench/run.test=basic.log)

::

  case basic: 26 ops, 36864 pairs, 24 records in 1 frames
  303982.915 ns: case basic done, 24 records received, 0 mismatched
  669568.674 ns: case basic done, 24 records received, 0 mismatched
  summary: test basic seed 1, 1331 checks, 0 failed, 48 records received, 522 APB transfers
  BENCH PASS

test=basic, synthesized netlist (gatesim/synth/run.test=basic.seed1.log)

::

  case basic: 26 ops, 36864 pairs, 24 records in 1 frames
  303982.915 ns: case basic done, 24 records received, 0 mismatched
  669568.674 ns: case basic done, 24 records received, 0 mismatched
  summary: test basic seed 1, 1331 checks, 0 failed, 48 records received, 522 APB transfers
  BENCH PASS

test=basic, final netlist (gatesim/final/run.test=basic.seed1.log)

::

  case basic: 26 ops, 36864 pairs, 24 records in 1 frames
  303982.915 ns: case basic done, 24 records received, 0 mismatched
  669568.674 ns: case basic done, 24 records received, 0 mismatched
  summary: test basic seed 1, 1331 checks, 0 failed, 49 records received, 522 APB transfers
  BENCH PASS

test=gaps,seed=3, RTL (bench/run.test=gaps,seed=3.log)

::

  case basic: 26 ops, 36864 pairs, 24 records in 1 frames
  429823.850 ns: case basic done, 24 records received, 0 mismatched
  gaps: 36864 pairs in 53100 cycles, 30.6% idle
  summary: test gaps seed 3, 180 checks, 0 failed, 24 records received, 69 APB transfers
  BENCH PASS

test=gaps,seed=3, synthesized netlist (gatesim/synth/run.test=gaps,seed=3.seed1.log)

::

  case basic: 26 ops, 36864 pairs, 24 records in 1 frames
  429823.850 ns: case basic done, 24 records received, 0 mismatched
  gaps: 36864 pairs in 53100 cycles, 30.6% idle
  summary: test gaps seed 3, 180 checks, 0 failed, 24 records received, 69 APB transfers
  BENCH PASS

test=gaps,seed=3, final netlist (gatesim/final/run.test=gaps,seed=3.seed1.log)

::

  case basic: 26 ops, 36864 pairs, 24 records in 1 frames
  429823.850 ns: case basic done, 24 records received, 0 mismatched
  gaps: 36864 pairs in 53100 cycles, 30.6% idle
  summary: test gaps seed 3, 180 checks, 0 failed, 25 records received, 69 APB transfers
  BENCH PASS
