Sign-off runs on the K5 ECO build
=================================

We ran the whole sign-off of both levels on the ECO build of
``runs/eco_k5.rst``, in the build folder of that work and not from a clean
checkout, at ``THREADS=4``. Each run went through ``make signoff`` with
``SIGNOFF_PHASES`` naming the one step, so that the step runner recorded its
memory, and each phase held that step alone, as the new phase layout places
it. These runs decide the ECO and the memory layout. Release 1.1 still needs
its clean-checkout ``make signoff``, hand-off and release runs. Every power
and IR figure rests on the typical-only macro views and is an estimate.

Benches on the patched RTL
--------------------------

With ``cfgchunk``, ``cfgpair`` and ``cfgrace`` added (commit 4eb24da), a
scratch clone ran ``--only design,bench`` at both levels on the patched RTL::

  stc_cluster  PASS  bench  15 of 15 items passed, 223 s
  stc_lane_k5  PASS  bench  15 of 15 items passed, 239 s

The cluster entries ``config,cfgtile,cfgchunk,cfgpair`` and ``fill,cfgrace``
run 81,351 and 56,232 cycles. On the release-1.0 RTL every K5 run stops at its
first hang (``runs/k5_test.rst``).

Lane
----

The first whole run (commit 6269c92) passed 29 checks and failed ``record``,
because ``runs/signoff.csv`` had no row for the ECO's configuration::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for stc_lane_k5: run once with --record, and commit it
  SIGNOFF FAIL stc_lane_k5 (not signed off): 29 passed; failed: record

We ran it again with ``--record`` (commit 7e42c72, after 3c64e6c added the
three new runs to the lane's extra bench) and committed the row (``ab6f763``)::

  PASS  frozen       6 of 6 items passed, 277 s
  PASS  equiv        6 of 6 items passed, 346 s
  PASS  coverage     3 of 3 items passed, 1162 s
          note: lines: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  slack        36 of 36 items passed, 1213 s
  PASS  bench        15 of 15 items passed, 1810 s
  PASS  rtl          7 of 7 items passed, 2212 s
  PASS  drc          3 of 3 items passed, 2581 s
  PASS  gatesim      24 of 24 items passed, 2718 s
  PASS  mutants      2 of 2 items passed, 2777 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release
  PASS  ir           2 of 2 items passed, 2835 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS stc_lane_k5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``gatesim`` runs every bench entry, the K5 runs among them, on the
synthesized and the final netlists. ``frozen`` keeps ports, placement, pins,
pin order and outline against the release-1.0 DEF with the 23 removed cells
excepted, and ``equiv`` and ``rtl`` prove the ECO netlist against the new
netlist and the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 lane
     - Release 1.1 lane
   * - Setup at SS, hold at SS and FF
     - +49.9, +28.2, +9.5 ps
     - +49.9, +28.2, +9.3 ps
   * - Register skew, port skew
     - 21.0 ps
     - 21.0 ps, 11.0 ps
   * - Power, virus workload, TT
     - 62.45 mW
     - 62.46 mW
   * - Static drop, ``VDD``, virus
     - 0.369%
     - 0.369%
   * - Mutants, all and control, with the lane bench
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Lines and branches
     - 100%
     - 100%
   * - Cells after synthesis
     - 71,536
     - 71,208 (the patched RTL)
   * - Cells added, removed, resized, moved by the ECO
     - 
     - 105, 23, 0, 0, and 199 nets rerouted

Top
---

The top kept its release-1.0 layout and read the released lane's views and
GDS (commit 7e42c72, the same ECO build). The first start stopped at
``lvs`` (``stc_lane is not drawn as in its library``): the top GDS in the
build folder had been merged with the release-1.0 lane before the rule took
the ECO lane's GDS. ``make cluster-layout`` merged it again, and the run was
started afresh::

  PASS  equiv        6 of 6 items passed, 122 s
  PASS  rtl          6 of 6 items passed, 404 s
  PASS  slack        36 of 36 items passed, 494 s
  PASS  bench        15 of 15 items passed, 611 s
  PASS  power        3 of 3 items passed, 717 s
          note: each stc_lane counts with the 62.46 mW of its own run
  PASS  gatesim      24 of 24 items passed, 730 s
  PASS  lvs          7 of 7 items passed, 843 s
  PASS  ir           2 of 2 items passed, 1034 s
  PASS  mutants      2 of 2 items passed, 1545 s
  PASS  drc          3 of 3 items passed, 2881 s
          note: the deck ran on 639 of the die's 3192 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS stc_cluster: 31 passed; not applicable: frozen, antenna, faults

``levels`` accepts the released lane, and ``bench`` and ``gatesim`` run every
K5 entry through the cluster's ports on the RTL and on both netlists.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 top
     - With the released lane
   * - Setup at SS, hold at SS and FF
     - +44.1, +9.5, +6.0 ps
     - +44.1, +9.5, +6.0 ps
   * - Register skew
     - 18.6 ps
     - 18.6 ps
   * - Power, virus workload, TT
     - 516.0 mW
     - 516.05 mW
   * - Static drop, ``VSS``, virus
     - 1.258%
     - 1.258%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Lines and branches
     - 100%
     - 100%

Own checks on the same build, run by hand beside the top's run from its 34th
minute, all passed: ``check-slvt`` (lane 6.1%, top 5.2%),
``check-floorplan-lane`` and ``check-floorplan-cluster`` (13 and 23 rules, on
the placed release-1.0 databases, which the ECO does not change),
``check-scan-lane`` (15 chains, 3,036 cycles, two more than release 1.0 for
the two added flops), ``check-scan-cluster`` (125 chains, 190,183 bits),
``check-clock-tree`` (40 of 40 figures), ``check-grid-drc`` (45 rules, 0
broken), and, after the ECO, ``check-flat-timing``, ``check-reset-x`` and
``check-virus-replay`` (digest ``b7d8a4fec7984114``, as release 1.0).

Memory
------

The step runner's records of the two lane runs, on a machine of 47.20 GiB
(the 48.3 GB of earlier records)::

  signoff-lane  FAIL  2728 s  peak RSS 39.53 GiB  largest process 11.88 GiB
  phase 1: machine peak 39.85 of 47.20 GiB, 15.6% free
  signoff-lane  PASS  2850 s  peak RSS 39.49 GiB  largest process 21.06 GiB
  phase 1: machine peak 40.10 of 47.20 GiB, 15.0% free

and of the top's run at ``SIGNOFF_CLUSTER_JOBS=10``, with the own checks above
beside it from its 34th minute::

  signoff-cluster  PASS  2891 s  peak RSS 36.02 GiB  largest process 12.50 GiB
  phase 1: machine peak 36.74 of 47.20 GiB, 22.2% free

The lane's whole run at ``SIGNOFF_LANE_JOBS=8`` alone takes 85% of the
machine, which is the most that the layout allows. Nothing can run beside it,
and a larger bench or netlist would push it over. Its phase is at the limit,
not under it.

Not run
-------

The sustained power runs, ``check-ir-maps`` and ``check-ir-top``, the
hand-off, the release runs, and ``make signoff`` from a clean checkout. The
memory of the layout steps, the sustained run, the IR maps and the own checks
under the runner is not measured yet.
