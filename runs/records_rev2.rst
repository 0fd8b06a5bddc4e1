.. ============================================================================
.. records_rev2.rst : frame runs' records, written by scripts/bench_excerpt.py
.. ============================================================================

Records of the frame runs, revision 2 record run
================================================

The frame runs compare every record with the reference model's. Their
results on the RTL and on both netlists are given in the following table.

============================ =================== ================== ======
Run                          Design              Records mismatched Result
============================ =================== ================== ======
test=basic,cases=cases       RTL                 0                  pass
test=basic,cases=cases       synthesized netlist 0                  pass
test=basic,cases=cases       final netlist       0                  pass
test=gaps,seed=3,cases=cases RTL                 0                  pass
test=gaps,seed=3,cases=cases synthesized netlist 0                  pass
test=gaps,seed=3,cases=cases final netlist       0                  pass
test=flat,cases=cases        RTL                 0                  pass
test=flat,cases=cases        synthesized netlist 0                  pass
test=flat,cases=cases        final netlist       0                  pass
============================ =================== ================== ======

test=basic,cases=cases, RTL (bench/run.test=basic,cases=cases.log)

::

  case basic: 26 ops, 36864 pairs, 24 records in 1 frames
  303982.915 ns: case basic done, 24 records received, 0 mismatched
  669568.674 ns: case basic done, 24 records received, 0 mismatched
  summary: test basic seed 1, 1331 checks, 0 failed, 48 records received, 522 APB transfers
  BENCH PASS

test=basic,cases=cases, synthesized netlist (gatesim/synth/run.test=basic,cases=cases.seed1.log)

::

  case basic: 26 ops, 36864 pairs, 24 records in 1 frames
  303982.915 ns: case basic done, 24 records received, 0 mismatched
  669568.674 ns: case basic done, 24 records received, 0 mismatched
  summary: test basic seed 1, 1331 checks, 0 failed, 48 records received, 522 APB transfers
  BENCH PASS

test=basic,cases=cases, final netlist (gatesim/final/run.test=basic,cases=cases.seed1.log)

::

  case basic: 26 ops, 36864 pairs, 24 records in 1 frames
  303982.915 ns: case basic done, 24 records received, 0 mismatched
  669568.674 ns: case basic done, 24 records received, 0 mismatched
  summary: test basic seed 1, 1331 checks, 0 failed, 48 records received, 522 APB transfers
  BENCH PASS

test=gaps,seed=3,cases=cases, RTL (bench/run.test=gaps,seed=3,cases=cases.log)

::

  case basic: 26 ops, 36864 pairs, 24 records in 1 frames
  429823.850 ns: case basic done, 24 records received, 0 mismatched
  gaps: 36864 pairs in 53100 cycles, 30.6% idle
  summary: test gaps seed 3, 180 checks, 0 failed, 24 records received, 69 APB transfers
  BENCH PASS

test=gaps,seed=3,cases=cases, synthesized netlist (gatesim/synth/run.test=gaps,seed=3,cases=cases.seed1.log)

::

  case basic: 26 ops, 36864 pairs, 24 records in 1 frames
  429823.850 ns: case basic done, 24 records received, 0 mismatched
  gaps: 36864 pairs in 53100 cycles, 30.6% idle
  summary: test gaps seed 3, 180 checks, 0 failed, 24 records received, 69 APB transfers
  BENCH PASS

test=gaps,seed=3,cases=cases, final netlist (gatesim/final/run.test=gaps,seed=3,cases=cases.seed1.log)

::

  case basic: 26 ops, 36864 pairs, 24 records in 1 frames
  429823.850 ns: case basic done, 24 records received, 0 mismatched
  gaps: 36864 pairs in 53100 cycles, 30.6% idle
  summary: test gaps seed 3, 180 checks, 0 failed, 24 records received, 69 APB transfers
  BENCH PASS

test=flat,cases=cases, RTL (bench/run.test=flat,cases=cases.log)

::

  case flat: 29 ops, 73728 pairs, 48 records in 2 frames
  592722.960 ns: case flat done, 48 records received, 0 mismatched
  case drift_rule: 76 ops, 184320 pairs, 120 records in 5 frames
  2067865.772 ns: case drift_rule done, 120 records received, 0 mismatched
  summary: test flat seed 1, 1146 checks, 0 failed, 168 records received, 400 APB transfers
  BENCH PASS

test=flat,cases=cases, synthesized netlist (gatesim/synth/run.test=flat,cases=cases.seed1.log)

::

  case flat: 29 ops, 73728 pairs, 48 records in 2 frames
  592722.960 ns: case flat done, 48 records received, 0 mismatched
  case drift_rule: 76 ops, 184320 pairs, 120 records in 5 frames
  2067865.772 ns: case drift_rule done, 120 records received, 0 mismatched
  summary: test flat seed 1, 1146 checks, 0 failed, 168 records received, 400 APB transfers
  BENCH PASS

test=flat,cases=cases, final netlist (gatesim/final/run.test=flat,cases=cases.seed1.log)

::

  case flat: 29 ops, 73728 pairs, 48 records in 2 frames
  592722.960 ns: case flat done, 48 records received, 0 mismatched
  case drift_rule: 76 ops, 184320 pairs, 120 records in 5 frames
  2067865.772 ns: case drift_rule done, 120 records received, 0 mismatched
  summary: test flat seed 1, 1146 checks, 0 failed, 168 records received, 400 APB transfers
  BENCH PASS
