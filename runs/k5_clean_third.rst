Third clean-checkout sign-off of the K5 build
=============================================

We cloned commit d9aadac into a new folder beside the locked limits, linked
``build/`` to an empty folder, and ran ``make signoff THREADS=4
SIGNOFF_RECORD=--record``. The design, the K5 ECO and the flow are those of
e211f6b (``runs/k5_clean_second.rst``); since then only the lane's job
count in ``make signoff`` changed, from 8 to 4 (c9f6ecc). Every slack,
power and IR figure rests on the typical-only macro views and is an
estimate.

All 18 steps passed in 3 hours 26 minutes, with SIGNOFF PASS at both
levels, and ``make handoff`` and ``make handoff-readback`` then passed on
the same build in 94 s. This is the build of release 1.1. The sign-off
command's release runs of both levels followed on the same build and gave
SIGNOFF PASS.

Lane
----

The first phase built the lane from the frozen RTL to the routed release-1.0
lane and then the K5 ECO; the second ran the lane's whole sign-off in
``signoff/stc_lane_k5.toml`` at ``-j 4``::

  synth-cluster            PASS     5 s
  lane-layout              PASS   381 s
  check-reset-x            PASS     1 s
  check-virus-replay       PASS     5 s
  signoff-lane             PASS  6800 s  SIGNOFF PASS stc_lane_k5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``coverage``, which the kernel killed at ``-j 8`` in the clean run of
e211f6b, passed::

  PASS  coverage     3 of 3 items passed, 4350 s
          note: lines: 100.0% by the design's own bench alone, which is what binds at a release
          note: branches: 100.0% by the design's own bench alone, which is what binds at a release

The lane's figures are those of the clean runs of d2921a0 and e211f6b:
setup +49.87 ps at SS, hold +9.53 ps at FF, 62.46 mW, 71,208 cells after
synthesis, and the ECO at 90 cells added, 23 removed, none moved or
resized, 193 nets routed again. The lane GDS is again ``00c8f5d8...``, and
the final DEFs of the release-1.0 lane and of the ECO ``307ff5e1...`` and
``f261f8f8...``, so the layout is byte for byte that of d2921a0 and the
picture of ``runs/k5_clean.rst`` stands.

Own checks
----------

The third phase ran the top's layout, the lane's sustained power run and
the own checks beside each other. Neither stream built the lane again, and
the lane GDS kept the digest that the lane's run judged::

  cluster-layout           PASS   209 s
  check-slvt               PASS     5 s
  check-floorplan-lane     PASS     1 s
  check-floorplan-cluster  PASS     3 s
  check-clock-tree         PASS     7 s
  check-flat-timing        PASS   122 s
  check-scan-lane          PASS    11 s
  check-scan-cluster       PASS    13 s
  check-grid-drc           PASS   589 s
  ir-sustained-lane        PASS  1880 s  SIGNOFF PARTIAL stc_lane_k5 (not signed off): 3 passed; ...

Every figure is that of the two earlier clean runs. Flat timing finds all
104 macros at 0.90/1.10 in each of its four sessions::

  flat_timing func slow: 104 macros, 0 not derated 0.90/1.10
  flat_timing func slow: setup 38.62 ps (TNS 0.00 ps)
  flat_timing func slow: hold 12.16 ps (TNS 0.00 ps)
  flat_timing func fast: hold 7.93 ps (TNS 0.00 ps)

The clock tree gives a register skew of 20.0 and 17.6 ps at the lane and
14.2 and 17.5 ps at the top (SS and FF), the lane pins within 7.1 ps of the
top mean at SS; the SLVT share is 6.1% and 5.2%; 15 lane chains and 125
cluster chains shift; and the floorplan rules pass, 13 and 23. The lane's
sustained run draws 64.06 mW with a drop of 0.368%.

Top
---

The fourth phase ran the top's whole sign-off at ``-j 10``. It read the
lane GDS that the lane's run had judged, and ``levels`` passed::

  PASS  mutants      2 of 2 items passed, 1427 s
  PASS  drc          3 of 3 items passed, 2626 s
          note: the deck ran on 639 of the die's 3192 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS stc_cluster: 30 passed; not applicable: frozen, antenna, faults, record

With the lanes' power counted (62.46 mW each, from the lane's run), the top
draws 516.06 mW under the power virus and its drop is 1.258%, under the
1.8% of the top. Setup is +44.05 ps at SS, hold +9.50 ps at SS and +5.99 ps
at FF, in both modes. The mutants check catches 28 of 30 and 18 of 20
control mutants, and lines and branches are covered to 100%. The slack,
mutant and coverage figures equal those of the top's run in the clean run
of d2921a0 (``runs/k5_clean.rst``), which left out the lanes' power after
``levels`` failed; the power and drop are those of the top's run at 7e42c72
with the released lane, 516.05 mW and 1.258% (``runs/k5_signoff.rst``).

IR maps
-------

The fifth phase drew the drop maps of both workloads at both levels, now
with the lanes' power counted at the top in both, and judged the top's drop
with each lane's current spread over its pins::

  check-ir-top             PASS     7 s
  check-ir-maps            PASS   719 s  SIGNOFF PARTIAL stc_cluster (not signed off): 2 passed; ...

  ir maps: cluster virus: each stc_lane counts 62.46 mW, its virus run gave 62.46 mW
  ir maps: cluster sustained: each stc_lane counts 64.06 mW, its sustained run gave 64.06 mW
  ir maps: cluster VDD virus: worst drop 1.233% (8.63 mV) at (346.8, 436.1) um against 1.8%, pass
  ir maps: cluster VSS sustained: worst drop 1.289% (9.02 mV) at (346.8, 134.2) um against 1.8%, pass
  PASS VDD: 0.864% (6.05 mV) at lane_pad_2_1_2 (348.408, 304.020), 739241 pins, limit 1.8%
  PASS VSS: 1.176% (8.23 mV) at register_delay_1 (265.950, 279.450), 739241 pins, limit 1.8%

The sustained workload draws 529.10 mW at the top against 516.06 mW for
the virus, 2.5% more, and 64.06 against 62.46 mW at the lane. The eight
maps, drawn by ``checks/ir_maps/ir_maps.py`` in ``make check-ir-maps``, are
``pictures/ir_maps_release_1_1.png``; they differ from those of release 1.0
by at most 0.001 points.

.. image:: pictures/ir_maps_release_1_1.png
   :width: 440
   :alt: Drop maps of VDD and VSS at both levels for the virus and sustained workloads, release 1.1

We drew the top's routed picture again from this build's final DEF with the
flow's picture script; the file equals ``pictures/cluster_final.png`` of
release 1.0 byte for byte, so it stands.

Hand-off
--------

``make handoff`` wrote the twelve SDC files from the database, SPEF and
lane views that ship beside them (``build/lane/k5/final.odb`` and
``final.spef`` for the lane, the top's with ``build/lane/k5/views``), the
top's three timing views, and the 42 files with their manifest::

  handoff: build/signoff/stc_lane_k5: PASS, read this build's layout
  handoff: build/signoff/stc_cluster: PASS, read this build's layout
  handoff: 42 files, 1102.4 MB, commit d9aadace3a56cb9aa7c45b5151acd24878a74dc0-dirty, in build/handoff

The manifest names the commit as changed because the sign-off runs'
``--record`` had rewritten ``runs/signoff.csv`` in the clone; no other file
differed. The lane's SDCs carry the macro derate, which the timer writes
against the three macro cells::

  set_timing_derate -cell_delay -early 0.900 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
  set_timing_derate -cell_delay -late 1.100 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]

``make handoff-readback`` opened every file and timed every SDC on the
shipped netlist and SPEF. For each of the twelve it recomputed every
register's clock arrival and found the SDC's reference register again::

  readback: stc_lane func slow: reference u_lane_in.spn_credit$_DFF_P_/CLK at 380.340 ps, mean 380.340 ps over 22607 registers; recomputed u_lane_in.spn_credit$_DFF_P_/CLK at 380.340 ps
  readback: stc_lane func slow: setup 44.4 ps (TNS 0.0), hold 28.4 ps, 443351 instances
  readback: stc_cluster func fast: setup 254.0 ps (TNS 0.0), hold 7.9 ps, 739241 instances
  readback: abstracts and timing views PASS
  readback: manifest, Liberty headers, GDS and netlists PASS

On the uncommitted build of 4261e23 the lane's func SS SDC written from the
release-1.0 database named ``u_operand.row_first[6]$_DFFE_PP_/CLK`` at
380.165 ps, and the readback failed on it (``runs/k5_clean.rst``); on this
build, written from the ECO's database, it names ``u_lane_in.spn_credit``
at 380.340 ps.

Release runs
------------

After the hand-off we ran ``make signoff-release-lane`` under the step
runner at ``-j 4``, with the output in ``build/release/stc_lane_k5``. The
release run counts the design's own bench alone, so the lane bench's
``lastword`` run leaves mutant 109 uncaught, and its ``record`` check
compares the figures with those that this build's lane run wrote::

  PASS  coverage     3 of 3 items passed, 2406 s
  PASS  mutants      2 of 2 items passed, 4517 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS stc_lane_k5: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lines and branches are 100% covered, and 29 of 30 and 17 of 20 control
mutants are caught, against bars of 85% and 70%. The run took 4,529 s with
a machine peak of 37.14 GiB.

Then ``make signoff-release-cluster`` at ``-j 10``, in
``build/release/stc_cluster``, with the same figures as the top's run::

  PASS  mutants      2 of 2 items passed, 1485 s
  PASS  drc          3 of 3 items passed, 3021 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS stc_cluster: 31 passed; not applicable: frozen, antenna, faults

It took 3,028 s with a machine peak of 39.20 GiB, under the 85% bar.

Memory
------

Each phase's machine peak, from ``make signoff``'s own sampler, with the
peak resident set of the largest steps::

  phase 1   2.52 GiB   lane-layout 2.26 GiB
  phase 2  38.06 GiB   signoff-lane at -j 4 37.13 GiB, largest process 21.06 GiB
  phase 3  21.23 GiB   ir-sustained-lane 19.10 GiB, check-flat-timing 7.29 GiB
  phase 4  36.32 GiB   signoff-cluster at -j 10 35.67 GiB, largest process 12.68 GiB
  phase 5  11.66 GiB   check-ir-maps 10.92 GiB

The phase's sampler and the steps' sample the machine at different moments;
the highest machine figure of the third phase, 21.59 GiB, is that of
``check-flat-timing``'s runner.

The lane's phase stayed under the 85% bar (40.1 GiB of 47.2), where it
took the whole machine at ``-j 8`` in the clean run of e211f6b. It took
6,800 s, against 6,131 s at ``-j 8`` in the clean run of e211f6b and 9,374 s
at ``-j 4`` in the run again on that build; we did not look for the cause of
the gap between the two runs at ``-j 4``.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - e211f6b, clean run
     - d9aadac, clean run
   * - Steps passed
     - 14 of 15 run, stopped after the third phase
     - 18 of 18
   * - Lane sign-off
     - SIGNOFF FAIL on ``coverage``, killed for memory at -j 8
     - SIGNOFF PASS, 29 checks, at -j 4
   * - Top sign-off
     - not run
     - SIGNOFF PASS, 30 checks, ``levels`` among them
   * - Lane phase, machine peak and time
     - 47.20 GiB, 6,131 s
     - 38.06 GiB, 6,800 s
   * - Lane setup at SS, hold at FF, power, cells added
     - +49.87 ps, +9.53 ps, 62.46 mW, 90
     - the same
   * - Top setup at SS, hold at FF, virus power, drop
     - not run
     - +44.05 ps, +5.99 ps, 516.06 mW, 1.258%
   * - IR maps
     - not run
     - eight drawn, all pass
   * - Hand-off and readback
     - not run
     - 42 files, 12 reference registers found again
   * - Whole ``make signoff``
     - stopped after 3 of 5 phases
     - 3 hours 26 minutes

Failed or not run
-----------------

- Nothing failed.
- CI passed 9 of 9 steps on a fresh clone of 733150d, which holds this
  record, with an empty ``HOME``, in 1,498 s; it runs no whole sign-off and
  no layout past placement.
- The top's minimum-period item at SS passes by 0.004 ps on every lane
  clock pin: the lane's slow timing view states a minimum period of
  908.996 ps against the 909 ps period, in the release-1.0 views and the
  K5 views alike, while the lane's own setup slack at SS is +49.9 ps. We did
  not trace which path the view's writer takes that figure from.
- Every slack, power and IR figure rests on the typical-only macro views and
  is an estimate.
