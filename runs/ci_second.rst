CI with the back-end stages
===========================

Commit e9eb0d1, ``bash .ci/run`` in a fresh clone with an empty ``HOME``, at
eight threads. The testbench now has twelve runs, and the early sign-off runs
read the run-time macro views.

==================== ====== ======= ================================================
Step                 Result Seconds What it showed
==================== ====== ======= ================================================
``model-tests``      PASS   3       functional model tests
``cycle-model``      PASS   32      cycle model at ``PAIRS`` = 12
``lane-flow``        PASS   75      lane through global placement, scan stitched
``eq-lane``          PASS   180     stitched netlist proved equal to the RTL
``early-lane``       PASS   691     constraints and taps of the legalized lane
``floorplan-lane``   PASS   3       floorplan and scan targets of the placed lane
``signoff-lane``     PASS   513     bench 15 of 15, mutants 29 of 30 and 17 of 20
``signoff-cluster``  PASS   960     bench 15 of 15, mutants 27 of 30 and 18 of 20
``early-cluster``    PASS   101     constraints of the synthesized top
==================== ====== ======= ================================================

The whole run took 17 min 42 s. Both benches gave ``bench_tile_cycles`` 2,838
at ``bench_pairs`` 12.

The try before it, on the commit ahead of e9eb0d1, failed both early runs,
because their timing read ``build/macros/*.lib`` before anything had written
them::

  ERROR sdc          0 of 1 items passed, 1 s
          error run: corner SS: there is no file build/macros/fakeram_256x64.lib

The macro views are now a prerequisite of both early runs and of the sign-off
steps, and each copy is written aside and moved into place, since the three CI
chains run side by side.

What was not run in CI: the clock tree, routing and every layout check after
the early run, which ``make signoff`` covers outside CI.

The same command passed again at c98f871, with the sign-off misses listed in
``signoff/pending`` and the flow's port buffers and slew margin in: 9 of 9
steps in 16 min 4 s.
