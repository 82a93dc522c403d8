Third pass: sign-off on the fine top grid
=========================================

This pass runs the sign-off command and the own checks on the build of
f553356, the top grid with M8 and M9 pairs every 10 um (``runs/top_grid.rst``).
Both levels were rebuilt from a clean ``build/`` at f73eaf2, whose RTL, flow and
constraints equal f553356's, with ``make THREADS=8 lane-layout cluster-layout``.
The lane took 5 minutes to GDS and the top 10. The flow's final reports gave
the same figures as the f553356 build before it::

  lane final: setup 45.0 ps at SS (TNS 0.0)
  lane final: hold 25.1 ps at slow
  lane final: hold 8.7 ps at fast
  cluster final: setup 94.4 ps (TNS 0.0), hold 27.5 ps (TNS 0.0) at slow
  cluster final: setup 265.6 ps (TNS 0.0), hold 9.8 ps (TNS 0.0) at fast

The bump sources written by the floorplan equal the committed
``signoff/stc_cluster.sources.toml``. Every power and IR figure rests on the
typical-only macro views and the fixed macro power, and is an estimate.

Lane whole run
--------------

The lane's GDS (SHA-256 ``b0f45e0e...``) took three tries:

- The first, at ``-j 6`` beside the lane's sustained run and the flat timing
  check, was killed by the kernel 14 minutes in when the machine's 47 GB ran
  out: the sustained run's 10 GB simulator build and a 6 GB one of the run's
  own came on top of the run's own 10 GB.
- The second, at ``-j 8`` beside the sustained run alone, passed every check
  and ended ``SIGNOFF FAIL`` on ``record``, since ``runs/signoff.csv`` had no
  row for the lane yet.
- The third, ``make signoff-lane SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record``,
  wrote that row and passed, in 85 minutes::

    PASS  routing      6 of 6 items passed, 3960 s
    PASS  drc          3 of 3 items passed, 4221 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
            note: 55231 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 4364 s
    PASS  mutants      2 of 2 items passed, 4461 s
    PASS  power        3 of 3 items passed, 4833 s
    PASS  ir           2 of 2 items passed, 5107 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its main figures, the same in the second and third runs:

======================================= ====================
Figure                                  Lane
======================================= ====================
Setup at SS, func                       +50.3 ps
Hold at SS and FF, func                 +25.4 and +9.1 ps
Power, virus workload, TT               60.15 mW (36.51 mW macros)
Static drop, ``VDD`` and ``VSS``        0.385% and 0.327% (at most 0.6%)
Mutants caught, all and control         29 of 30, 17 of 20
Lines and branches covered              833 of 833, 319 of 319
Clock skew, port skew                   27 ps, 9 ps
Cells placed, fill and taps aside       93,962
======================================= ====================

The mutants that survive are 10 (a clock gate's test enable inverted, power
only in functional mode), 90 (``cur_spent`` held at 0 in the match window), 96
(``wgt_ready`` held at 1 in the loader's bitmap take) and 109 (an accumulator's
reset held off in the drain's last-word logic). 90, 96 and 109 still have no
test of their own.

Top run without drc
-------------------

Once the lane had passed, the top ran every check but ``drc`` in one run,
recorded, at ``-j 8`` (``signoff run signoff/stc_cluster.toml --only
<every check but drc> --record --out build/signoff/cluster_nodrc``), in 25
minutes. Each lane counts with the 60.15 mW of the lane's passing run, and
``levels`` finds that run on the same GDS::

  PASS  slack        36 of 36 items passed, 446 s
  PASS  gatesim      24 of 24 items passed, 1098 s
  PASS  power        3 of 3 items passed, 1156 s
          note: each stc_lane counts with the 60.15 mW of its own run
  PASS  routing      6 of 6 items passed, 1297 s
  PASS  lvs          7 of 7 items passed, 1416 s
  PASS  mutants      2 of 2 items passed, 1474 s
  OPEN  ir           0 of 2 items passed, 1526 s
          fail drop/VDD: 2.0384 % (at most 1.8), 14.3 mV at u_lane_4 (69.444, 133.833) [open: tool: ...]
          fail drop/VSS: 2.1401 % (at most 1.8), 15 mV at u_lane_6 (346.788, 134.217) [open: tool: ...]
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL stc_cluster (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, faults, record; not run: drc

An earlier run of the same checks but ``power``, ``ir`` and ``levels``, made
while the lane's run was still going, passed 26 and failed ``record`` alone, for
want of a row in ``runs/signoff.csv``.

======================================= ====================
Figure                                  Top
======================================= ====================
Setup at SS, func                       +100.2 ps
Hold at SS and FF, func                 +26.4 and +10.7 ps
Clock skew, port skew at SS             35.0 ps, 15.5 ps
Power, virus workload, TT               494.9 mW (481.2 mW the lanes)
Static drop, ``VDD`` and ``VSS``        2.038% and 2.140% (at most 1.8%)
Mutants caught, all and control         27 of 30, 18 of 20
Lines and branches covered              1,071 of 1,071, 417 of 417
Tile cycles x pairs                     34,056 (at most 35,200)
Top cells placed, fill and taps aside   26,868
======================================= ====================

The drop is the one of ``runs/top_grid.rst`` to the last digit: the same
layout, the same sources and the same lane power. Version 1.6d of the sign-off
command still draws each lane pin's current at the pin's centre. The
``stc_cluster:ir`` row is now a ``tool:`` row, with ``make check-ir-top``
standing in::

  PASS VDD: 0.936% (6.55 mV) at clkbuf_15_17__f_clk (341.496, 268.920), 743787 pins, limit 1.8%
  PASS VSS: 1.370% (9.59 mV) at u_lane_7 (485.460, 134.217), 743787 pins, limit 1.8%

Top whole run
-------------

The top's ``drc`` was left out of that run. The second pass had put it at 6
to 16 minutes a window, from a top run that shared the machine with the
lane's. Run on its own at ``-j 6`` (``--only drc``), holding the GDS to the
database took 19 minutes and cutting the 639 windows about 7, and each window
then took 1.2 to 1.5 minutes on one core. We stopped that run after 24 windows
and ran the top whole, alone, with ``make signoff-cluster SIGNOFF_JOBS=14``,
in 81 minutes::

  PASS  slack        36 of 36 items passed, 517 s
  PASS  power        3 of 3 items passed, 1156 s
  PASS  routing      6 of 6 items passed, 1302 s
  OPEN  ir           0 of 2 items passed, 1733 s
          fail drop/VDD: 2.0384 % (at most 1.8), 14.3 mV at u_lane_4 (69.444, 133.833) [open: tool: ...]
          fail drop/VSS: 2.1401 % (at most 1.8), 15 mV at u_lane_6 (346.788, 134.217) [open: tool: ...]
  PASS  lvs          7 of 7 items passed, 1890 s
  PASS  drc          3 of 3 items passed, 4839 s
          note: the deck ran on 639 of the die's 3192 windows; --seed draws others
          note: 658323 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN stc_cluster (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, faults

Every check passed but ``ir``, which is open under its ``tool:`` row, and the
figures lie within 2% of those the run without ``drc`` recorded. Reading the
raw window reports while the run went, we took markers of ``GCUT.AUX.1``,
``M4.W.5``, ``M5.W.5`` and ``V1.M2.EN.2`` for misses of the spine and listed
them in ``signoff/pending`` (a1d4edf). Each of them lay within 0.15 um of its
window's edge, where the window file holds GCUT shapes whole but GATE and the
metals cut. The command reads only the markers away from the cut: its
``drc/violations.txt`` lists 658,323 markers in 15 stock rules
(``V7.M8.AUX.2`` 179,361, ``V4.M5.AUX.2`` 130,917, ``V2.M3.AUX.2`` 92,369 and
so on) and none of those four rules. The row is removed.
``make check-grid-drc`` still runs the kit's rules for V7 to M9 on the whole
top GDS, where the command samples a fifth of the windows.

Sustained workload
------------------

The sustained runs use the same GDS with ``-D workload=sustained``: the lane's
``power``, ``ir`` and ``lvs``, then the top's ``power`` and ``ir`` with each
lane at the lane run's power::

  lane     PASS  power  63.65 mW on the run test=sustained, mode func, corner TT
  lane     PASS  ir     drop/VDD: 0.38486 % (at most 0.6), 2.69 mV at clkbuf_leaf_282_clk (43.443, 250.83)
  lane     PASS  ir     drop/VSS: 0.32657 % (at most 0.6), 2.29 mV at clkmacro_u_bank_1.u_ram (43.74, 250.56)
  cluster  PASS  power  525.1 mW, each stc_lane with the 63.65 mW of its own run
  cluster  OPEN  ir     drop/VDD: 2.1593 % (at most 1.8), 15.1 mV at u_lane_4 (69.444, 133.833)
  cluster  OPEN  ir     drop/VSS: 2.2653 % (at most 1.8), 15.9 mV at u_lane_6 (346.788, 134.217)

The sustained lane draws more than the virus lane: 5.8% more, 63.65 against
60.15 mW. Its switching power is 10.08 mW against 7.88 and its cell internal
power 17.01 against 15.70; the macros count the same 36.5 mW. With dense
operands the sparse match and compress logic has nothing to skip, so it
toggles less than at 50% zeros. The specification defines the virus as dense
random operands at full rate, and IR is judged at its power; the sustained
run lies within the 1.25 factor of the IR limit. We list the stimulus as a
weakness: it is not the worst case of the lane's logic power.

``make check-ir-top`` with the sustained run's powers, spreading each lane's
current over its pin shapes::

  PASS VDD: 0.969% (6.78 mV) at clkbuf_15_17__f_clk (341.496, 268.920), 743787 pins, limit 1.8%
  PASS VSS: 1.450% (10.15 mV) at u_lane_7 (485.460, 134.217), 743787 pins, limit 1.8%

``make check-ir-maps`` draws the drop maps of both workloads at both levels
from the four runs' voltage files, and checks that all runs read the same DEF
and that the top counted each lane at its own run's power::

  ir maps: cluster virus: each stc_lane counts 60.15 mW, its virus run gave 60.15 mW
  ir maps: cluster sustained: each stc_lane counts 63.65 mW, its sustained run gave 63.65 mW
  ir maps: lane VDD virus: worst drop 0.385% (2.70 mV) at (43.4, 250.8) um against 0.6%, pass
  ir maps: lane VDD sustained: worst drop 0.385% (2.69 mV) at (43.4, 250.8) um against 0.6%, pass
  ir maps: cluster VDD virus: worst drop 2.038% (14.27 mV) at (69.4, 133.8) um against 1.8%, FAIL
  ir maps: cluster VDD sustained: worst drop 2.159% (15.11 mV) at (69.4, 133.8) um against 1.8%, FAIL
  ir maps: cluster VSS virus: worst drop 2.140% (14.98 mV) at (346.8, 134.2) um against 1.8%, FAIL
  ir maps: cluster VSS sustained: worst drop 2.265% (15.86 mV) at (346.8, 134.2) um against 1.8%, FAIL

The maps are in ``runs/pictures/ir_maps.png``. The lane's worst points do not
move with the workload: they sit at a clock leaf and a regfile's clock pin
beside bank 1 on the north edge, whose current is the clock's and the macro's
and the same in both runs. The mean drop over the lane's ``VDD`` pins rises
from 0.089 to 0.101 mV. The check fails on the top's sign-off drop, which is
the analysis of the ``stc_cluster:ir`` row; the top map shows the spine's cells
only, and its hottest points are at the lane centres' x, where the analysis
draws each lane's current.

Own checks
----------

Each ran on the build above, alone or beside the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Check
     - Result
     - Verdict
   * - ``check-reset-x``
     - top outputs unknown in 0 of 408 cycles, lane ports in 0 of 396,
       ``scan_out`` in 0 of 396
     - PASS
   * - ``check-slvt``
     - lane 3.3% (3,129 of 93,962), top 4.0% (1,085 of 26,868), at most 32%
     - PASS
   * - ``check-scan-lane``
     - 15 chains, 3,034 cycles, the longest 1,506 flops
     - PASS
   * - ``check-scan-cluster``
     - 125 chains, 190,167 bits compared
     - PASS
   * - ``check-flat-timing``
     - func setup +22.04 ps at SS; hold +22.41 ps at SS, +8.68 ps at FF;
       shift the same hold
     - PASS
   * - ``check-clock-tree``
     - 5 of 40 figures miss (below)
     - FAIL
   * - ``check-grid-drc``
     - 45 rules on V7 to M9 of the whole top GDS, 0 broken, 147
       ``V7.M8.AUX.2`` markers counted
     - PASS
   * - ``check-ir-top``
     - virus: 0.936% ``VDD``, 1.370% ``VSS``; sustained: 0.969% and 1.450%,
       at most 1.8%
     - PASS
   * - ``check-ir-maps``
     - maps of both workloads at both levels; the top's sign-off drop
       2.038% to 2.265% against 1.8%
     - FAIL

The clock tree misses, each at its target of the specification:

::

  clock_tree: lane slow register skew 27.9 ps against 27 ps: FAIL
  clock_tree: cluster slow register skew 36.5 ps against 27 ps: FAIL
  clock_tree: u_lane_2/clk fast arrival and tree, from the top mean +8.1 ps against 8 ps: FAIL
  clock_tree: u_lane_3/clk fast arrival and tree, from the top mean +12.1 ps against 8 ps: FAIL
  clock_tree: u_lane_7/clk fast arrival and tree, from the top mean +12.5 ps against 8 ps: FAIL

On the eb40891 build 8 figures missed. The top rebuilt on the new grid came
out with a different tree, with no tree setting changed: it now meets five
lanes' arrivals at FF and misses its own register skew by more (36.5 ps against
34.2). The registers of the top spread from 544.3 to 580.7 ps at SS, those of
the lane from 316.2 to 344.2 ps.

CI
--

``.ci/run`` on a fresh clone of a0d8a21, with an empty ``HOME``, passed 9 of 9
steps in 17 min 1 s, beside the lane's recorded run, and on a fresh clone of
8537662, alone, in 12 min 40 s.

What failed or went unchecked
-----------------------------

- The top's whole run is SIGNOFF OPEN, with ``ir`` open under its ``tool:``
  row, so the top is not signed off.
- ``drc`` checks 639 of the top's 3,192 windows and 68 of the lane's 338, as
  the command does; the other windows are not checked by it.
- ``check-ir-maps`` fails on the top's sign-off drop, and ``check-clock-tree``
  on 5 of 40 figures; both stand in ``signoff/pending``.
- ``check-ir-top`` takes a lane's supply pins as joined through the lane, which
  is kind to the top by the lane grid's resistance between its pins.
- The power-virus stimulus draws less lane power than the sustained run.
- Lane mutants 90, 96 and 109 survive without a test of their own.
- The top's ``faults`` check has no project fault listed, so it judged
  nothing.
