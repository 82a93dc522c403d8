First whole CI run
==================

Commit 7788a7a, ``bash .ci/run`` in a fresh clone with an empty ``HOME`` and
``THREADS=8``. It took 17 min 52 s and ended ``9 passed, 0 failed``.

==================== ====== ======= ===============================================
Step                 Result Seconds What it showed
==================== ====== ======= ===============================================
model-tests          PASS   3       16 model tests
cycle-model          PASS   31      PAIRS 12 within its tile limit
lane-flow            PASS   59      lane placed and stitched, CI rules held
eq-lane              PASS   137     placed lane equal to its RTL, scan held off
signoff-lane         PASS   520     lock, design, bench (10 runs), mutants
signoff-cluster      PASS   975     lock, design, bench (10 runs), mutants
early-lane           PASS   809     sdc, constrained, exceptions, taps
floorplan-lane       PASS   2       13 of 13 floorplan and scan rules
early-cluster        PASS   95      sdc, constrained, exceptions
==================== ====== ======= ===============================================

Figures from the sign-off reports::

  figures: bench_tile_cycles=2838 bench_pairs=12
  stc_cluster mutants all: 90 % (at least 85), 27 of 30 caught
  stc_cluster mutants control: 90 % (at least 70), 18 of 20 caught
  stc_lane mutants all: 97 % (at least 85), 29 of 30 caught
  stc_lane mutants control: 75 % (at least 70), 15 of 20 caught

The tile figure gives 2,838 x 12 = 34,056 against the locked 35,200. The lane
placed in this run with a worst setup slack of +37.8 ps at SS (ideal clock),
61.0% utilization after legalization and a global placement overflow of 0.100.

Survivors
---------

The cluster survivors before the ``gate`` run and the tighter ``virus`` and
``config`` runs were 25 of 30; these runs caught mutants 23, 24 and 103.

========= =========================================================== ====================================
Mutant    Change                                                      Why it survives
========= =========================================================== ====================================
5         encoder flags a zero byte at position 5 as nonzero          a zero adds zero products, and the
                                                                      tile time at the ports is unchanged
7         reset term of a column-queue clock-gate enable removed      power only, no output changes
26        clock-gate test enable inverted                             power only in functional mode
94        loader's lost flag set without a request                    the loader takes one slot early,
                                                                      fill is not the limit at PAIRS 12
99        a group's end-of-tile marker one output early               the last word drained is at least
                                                                      255 cycles later, not seen at ports
lane 10   clock-gate test enable inverted                             power only in functional mode
lane 90,  match window, loader take and write priority, drain reset   not yet analysed; the control bar
95, 96,                                                               passes at 15 of 20
108, 109
========= =========================================================== ====================================

Coverage was run separately at 678a214 (``signoff run
signoff/stc_cluster.toml --only coverage``, 1 min 44 s)::

  lines pass 100 % (at least 90), 1001 of 1001 covered
  branches pass 100 % (at least 90), 375 of 375 covered

What was not run: gate-level simulation and every layout check beyond the early
ones. The lane survivors 90, 95, 96, 108 and 109
still need tests of their own.
