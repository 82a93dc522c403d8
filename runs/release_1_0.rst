Release 1.0: clean-checkout sign-off and hand-off
=================================================

We cloned commit 85de78a into a new folder, linked ``build/`` to an empty
folder, and ran ``make signoff``, then ``make handoff`` and ``make
handoff-readback``, all at ``THREADS=4``. 85de78a differs from the f1cbd7d
build of ``runs/signoff_fourth.rst`` in comments, the four phases of ``make
signoff`` and the lane's ``patience = 3``, which lets its sustained power run
build its netlist simulator beside another run. Both levels were built from
their RTL (the 3baf568 freeze). Every power and IR figure below rests on the
typical-only macro views and the fixed macro power, and is an estimate.

``make signoff`` ran its four phases in 3 hours 52 minutes, and every one of
its 18 steps passed::

  synth-cluster            PASS     6 s
  lane-layout              PASS   383 s
  cluster-layout           PASS   730 s
  ir-sustained-lane        PASS  3971 s  SIGNOFF PARTIAL stc_lane (not signed off): 3 passed; ...
  signoff-lane             PASS  5021 s  SIGNOFF PASS stc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  check-slvt               PASS    16 s
  check-floorplan-lane     PASS     4 s
  check-floorplan-cluster  PASS     9 s
  check-clock-tree         PASS    17 s
  check-flat-timing        PASS   230 s
  check-grid-drc           PASS  1565 s
  signoff-cluster          PASS  6920 s  SIGNOFF PASS stc_cluster: 31 passed; not applicable: frozen, antenna, faults
  check-scan-lane          PASS    23 s
  check-scan-cluster       PASS    33 s
  check-reset-x            PASS     1 s
  check-virus-replay       PASS     8 s
  check-ir-maps            PASS  1563 s  SIGNOFF PARTIAL stc_cluster (not signed off): 2 passed; ...
  check-ir-top             PASS    22 s
  0 of 18 steps failed

The two PARTIAL lines are the sustained power and IR runs (``--only
power,ir``), which the IR maps read. The synthesized netlists and both final
DEFs equal those of the f1cbd7d build byte for byte, and so do the layout
pictures below. Every figure of both whole runs but the simulator's own run
time equals that build's, so ``record`` passes at both levels against
``runs/signoff.csv``.

.. image:: pictures/lane_final.png
   :width: 200
   :alt: Routed lane

.. image:: pictures/cluster_final.png
   :width: 420
   :alt: Routed cluster with the eight lanes and the M8 and M9 mesh

The memory peaked at 47.7 of 48.3 GB in the second phase, when the lane's
whole run and its sustained run each built a 10 GB netlist simulator. No step
of ``make signoff`` was killed. The top's release run, started beside the third
phase, was (below).

Lane whole run
--------------

::

  PASS  coverage     3 of 3 items passed, 1704 s
          note: lines: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  slack        36 of 36 items passed, 2113 s
  PASS  bench        15 of 15 items passed, 3323 s
  PASS  drc          3 of 3 items passed, 4390 s
          note: the deck ran on 68 of the die's 338 windows; --seed draws others
  PASS  gatesim      24 of 24 items passed, 4488 s
  PASS  mutants      2 of 2 items passed, 4596 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release
  PASS  power        3 of 3 items passed, 4728 s
  PASS  ir           2 of 2 items passed, 5001 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS stc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top whole run
-------------

::

  PASS  power        3 of 3 items passed, 1354 s
          note: each stc_lane counts with the 62.45 mW of its own run
  PASS  gatesim      24 of 24 items passed, 1553 s
  PASS  ir           2 of 2 items passed, 2122 s
  PASS  mutants      2 of 2 items passed, 2318 s
  PASS  drc          3 of 3 items passed, 6906 s
          note: the deck ran on 639 of the die's 3192 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS stc_cluster: 31 passed; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane (limit)
     - Top (limit)
   * - Setup at SS, func
     - +49.9 ps (0)
     - +44.1 ps (0)
   * - Hold at SS and FF, func
     - +28.2 and +9.5 ps (0)
     - +9.5 and +6.0 ps (0)
   * - Register skew (``clocks``, at most 27 ps)
     - 21.0 ps
     - 18.6 ps
   * - Power, virus workload, TT
     - 62.45 mW
     - 516.0 mW
   * - Static drop, ``VDD`` and ``VSS``, virus
     - 0.369% and 0.313% (0.6%)
     - 1.232% and 1.258% (1.8%)
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20 (26, 14)
     - 28 of 30, 18 of 20 (26, 14)
   * - Lines and branches covered
     - 100% (90%)
     - 100% (90%)
   * - Die area
     - 32,757 um2 (32,760)
     - 316,402 um2 (316,410)

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Check
     - Figures
     - Result
   * - ``check-clock-tree``
     - register skew 20.0 and 17.6 ps (lane, SS and FF), 14.2 and 17.5 ps
       (top); lane pins 0.0 to +6.9 ps from the top mean at SS; 40 of 40
       figures
     - PASS
   * - ``check-flat-timing``
     - func setup +38.88 ps at SS, hold +12.16 ps (SS) and +7.93 ps (FF);
       shift setup +5,982.75 ps, hold the same as func
     - PASS
   * - ``check-slvt``
     - lane 6.1%, top 5.2% (1,433 of 27,449 cells), at most 32%
     - PASS
   * - ``check-floorplan-lane``, ``check-floorplan-cluster``
     - 13 of 13 and 23 of 23 rules; 22,592 and 6,931 scan flops, none off a
       chain
     - PASS
   * - ``check-grid-drc``
     - 45 rules on V7 to V9 of the whole top GDS, 0 broken, 182
       ``V7.M8.AUX.2`` markers counted
     - PASS
   * - ``check-scan-lane``, ``check-scan-cluster``
     - 15 lane chains, 3,034 cycles; 125 cluster chains, 190,167 bits
       compared, 0 errors
     - PASS
   * - ``check-reset-x``
     - no unknown top output, lane port or ``scan_out`` bit after 8 reset
       edges
     - PASS
   * - ``check-virus-replay``
     - 19,068 cycles, 4,291 operand and 6,656 result beats, digest
       ``b7d8a4fec7984114``, as written
     - PASS
   * - ``check-ir-maps``
     - the table below
     - PASS
   * - ``check-ir-top``
     - ``VDD`` 0.864% at ``lane_pad_2_1_2``, ``VSS`` 1.175% at
       ``register_delay_1``, limit 1.8%
     - PASS

IR of both workloads
--------------------

The sustained maps are drawn on this build for the first time since the grid
changes of ``runs/top_ir.rst``. The sustained runs read the same DEFs, and
each lane counts at its own sustained run's power::

  ir maps: lane VDD sustained: worst drop 0.368% (2.58 mV) at (44.4, 251.4) um against 0.6%, pass
  ir maps: lane VSS sustained: worst drop 0.313% (2.19 mV) at (100.0, 239.7) um against 0.6%, pass
  ir maps: cluster VDD sustained: worst drop 1.263% (8.84 mV) at (346.8, 436.1) um against 1.8%, pass
  ir maps: cluster VSS sustained: worst drop 1.289% (9.02 mV) at (346.8, 134.2) um against 1.8%, pass
  ir maps: PASS

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level and workload
     - Power, TT
     - ``VDD`` drop
     - ``VSS`` drop
     - Limit
   * - Lane, virus
     - 62.45 mW
     - 0.369%
     - 0.313%
     - 0.6%
   * - Lane, sustained
     - 64.05 mW
     - 0.368%
     - 0.313%
     - 0.6%
   * - Top, virus
     - 516.00 mW
     - 1.232%
     - 1.258%
     - 1.8%
   * - Top, sustained
     - 529.03 mW
     - 1.263%
     - 1.289%
     - 1.8%

The sustained workload draws 2.6% more than the virus at the lane and 2.5%
more at the top. Its worst top drop is 0.03 points higher, at the same two
points, which lie on the centre line of the third lane column (over
``u_lane_2`` for ``VDD`` and ``u_lane_6`` for ``VSS``), away from the
keep-out. Both workloads stay at least 0.5 points inside the top's limit. The
lane's worst drop is the same to a thousandth of a point, at the same points.

.. image:: pictures/ir_maps.png
   :width: 440
   :alt: Drop maps of VDD and VSS at both levels for the virus and sustained workloads

Hand-off
--------

``make handoff`` took 2 min 39 s after ``make signoff``: it wrote the twelve
SDC files and the three cluster timing views, drew the map picture and
collected the views::

  handoff: build/signoff/stc_lane: PASS, read this build's layout
  handoff: build/ir/lane-sustained: PARTIAL, read this build's layout
  handoff: build/signoff/stc_cluster: PASS, read this build's layout
  handoff: build/ir/cluster-sustained: PARTIAL, read this build's layout
  handoff: 42 files, 1101.9 MB, commit 85de78a2cddde04d00d3369f5e3680a6a508dbe0, in build/handoff

``make handoff-readback`` (1 min 23 s) opened every view once. The router read
both abstracts and the six timing views, timed each level in both modes at
each corner from its hand-off netlist, SPEF and SDC, and KLayout read both
GDS files::

  readback: stc_lane LEF: 128.520 x 254.880 um, 361 signal pins on M5, 361 south; supply pins VDD 47 on M6 (longest 98%); VSS 47 on M6 (longest 98%); ...
  readback: stc_cluster LEF: 555.120 x 569.970 um, 774 signal pins on M4, M6, 512 west, 262 east; supply pins VDD 114 on M7 (longest 0%), 201 on M8 (longest 100%), 195 on M9 (longest 100%); ...
  readback: abstracts and timing views PASS
  readback: stc_lane func slow: setup 45.3 ps (TNS 0.0), hold 28.4 ps, 443493 instances
  readback: stc_lane func fast: setup 223.0 ps (TNS 0.0), hold 9.8 ps, 443493 instances
  readback: stc_cluster func slow: setup 45.3 ps (TNS 0.0), hold 12.2 ps, 739241 instances
  readback: stc_cluster func fast: setup 254.0 ps (TNS 0.0), hold 7.9 ps, 739241 instances
  readback: MANIFEST.csv: 42 files, 1101.9 MB, 13 marked as estimates, commit 85de78a2cddde04d00d3369f5e3680a6a508dbe0
  readback: stc_cluster.gds: 8 stc_lane instances; the lane cell has the lane GDS's bounding box yes, own shapes yes, child cells yes
  readback: manifest, Liberty headers, GDS and netlists PASS

The read-back timing is the router's own, one corner a session, and is a
little more optimistic than sign-off's (top setup +45.3 against +44.1 ps, hold
at FF +7.9 against +6.0 ps); both are positive.

Release runs
------------

The release runs (``make signoff-release-lane SIGNOFF_JOBS=4`` and ``make
signoff-release-cluster``) ran on the same build after the lane's whole run
had passed. At a release, an extra bench does not count for mutants or
coverage, and nothing may be open.

The lane's release run passed in 2 hours 28 minutes, beside the third and
fourth phases. The bench alone catches 29 of 30 mutants and 17 of 20 control
mutants (the bars are 26 and 14), since the ``lastword`` run no longer counts
and 109 joins the survivors::

  PASS  mutants      2 of 2 items passed, 8846 s
          note: survivor 10 (all): rtl/stc_clock_gate.sv:9: u_operand.g_row_dpg[0].g_pass[0].g_row[0].g_half[0].u_row_gate.test_en inverted at pin SE of ...
          note: survivor 90 (control): rtl/stc_match.sv:225: u_match.g_dpg[1].cur_spent stuck at 0 in '!cur_spent', in the logic of u_match.g_dpg[1].stay_at
          note: survivor 96 (control): rtl/stc_loader.sv:66: u_lane_in.wgt_ready stuck at 1 in 'wgt_valid && wgt_map && wgt_ready', in the logic of u_loader.take_wmap
          note: survivor 109 (control): rtl/stc_drain.sv:160: g_accum[0].u_accum.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_drain.drn_last
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS stc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the lane's whole run.

The top's first release run, at ``-j 12`` beside the third phase of ``make
signoff``, was killed by the kernel 12 minutes in, when the machine's memory
ran out (47.8 of 48.3 GB in use). It had been given the highest kill
priority, so that no step of ``make signoff`` would be the one taken. It was
started again after ``make signoff`` at ``-j 11``, beside the end of the
lane's release run, and passed in 1 hour 37 minutes::

  PASS  mutants      2 of 2 items passed, 2432 s
  PASS  drc          3 of 3 items passed, 5847 s
          note: the deck ran on 639 of the die's 3192 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS stc_cluster: 31 passed; not applicable: frozen, antenna, faults

The top has no extra bench, so its mutant and coverage figures are those of
the whole run (28 of 30 and 18 of 20; 100% of lines and branches). Every
figure of both release runs but the simulator's run time equals that of the
whole run of its level.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Verdict
     - Checks passed
     - Time
   * - Lane, whole (``make signoff``)
     - SIGNOFF PASS
     - 29
     - 1 h 24 min
   * - Top, whole (``make signoff``)
     - SIGNOFF PASS
     - 31
     - 1 h 55 min
   * - Lane, ``--release``
     - SIGNOFF PASS
     - 29
     - 2 h 28 min
   * - Top, ``--release``
     - SIGNOFF PASS
     - 31
     - 1 h 37 min

The open items of ``signoff/pending`` (lane mutants 90 and 96, the
configuration sequence of design review K5 and the virus's power) name no
check of the command, and no check failed, so neither release run is OPEN.

What failed or went unchecked
-----------------------------

- ``drc`` checks a fifth of each level's windows (68 of 338 and 639 of
  3,192), as the command does. The top's V7 to M9 are checked whole by
  ``check-grid-drc``.
- Lane mutants 90 and 96 survive at the lane, and the cluster's survivors
  are not tried for outputs that nothing uses (the design is too large). Both
  levels pass their bars.
- The power virus is not the highest-power workload (2.6% below the
  sustained run), so IR is judged at both workloads.
- The configuration sequence of design review K5 still stops a lane; the RTL
  is frozen.
- ``equiv`` and ``rtl`` compare with ``scan_en`` = 0 only; the chains are
  flushed by ``check-scan-lane`` and ``check-scan-cluster``.
