Clean-checkout sign-off of the K5 build
=======================================

We cloned commit d2921a0 into a new folder beside the locked limits, linked
``build/`` to an empty folder, and ran ``make signoff THREADS=4
SIGNOFF_RECORD=--record``. The lane was built from the frozen RTL to the routed
release-1.0 lane, then patched by the K5 ECO; the top was built on its
release-1.0 floorplan and read the released lane's views. Every slack, power
and IR figure rests on the typical-only macro views and is an estimate.

The build carries three mends of the project's own checks, flow and sign-off
configuration, each of which needed the build signed off again. The RTL is
unchanged. The lane gave SIGNOFF PASS, but the top failed ``levels``, and with it the
own check of the IR maps: its third phase built the whole lane again and streamed a
new lane GDS after the lane's run had judged the first (below). ``make
handoff`` was not run on this build.

Macro derate in flat timing
---------------------------

The specification (Clocks and modes) times the macros' typical-only views at
0.90 early and 1.10 late. ``check-flat-timing`` links every lane as its routed
netlist, so the 104 macros are timed flat, but it read only the cluster SDC,
whose 0.95/1.05 names no macro. Every macro read was timed about 11 ps early
in setup and 11 ps late in hold against the rule.

The session now sets the 10% derate on the three macro cells after the
cluster SDC, and then measures each macro's clock-to-output delay as timed
against its library delay and stops unless it is 0.90 early and 1.10 late. On
an uncommitted build of 67e9579, a copy of the check without the derate
stopped at the first session, all 104 macros at 0.950/1.050. On
this build every session passes it::

  flat_timing func slow: 104 macros, 0 not derated 0.90/1.10

The other timing runs that load macro views read the lane SDC, whose common
file carries the macro derate: the lane flow, the lane's timing views, the
clock tree check and the lane's hand-off SDC.

Hand-off SDC from the shipped database
--------------------------------------

The lane's hand-off SDCs were written from ``build/lane/final.odb`` and
``final.spef``, the release-1.0 lane before the ECO, while the manifest ships
the ECO's netlist and SPEF and make declared the ECO's database; the cluster's
read the release-1.0 lane views. The script now takes the database, SPEF and
lane views from make, which passes the files that each rule declares
(4261e23).

The readback now takes each SDC's reference register, recomputes every
register's clock arrival and their mean on the shipped netlist and SPEF by the
same procedure, and fails when the register differs. On an uncommitted
build of 4261e23, the lane's func SS SDC written as before named
``u_operand.row_first[6]$_DFFE_PP_/CLK`` at 380.165 ps against a mean of
380.197 ps, and the readback failed on it; written from the ECO database it
names the register that the readback finds.

ECO cell goal
-------------

The ECO's stated target is a tenth of a percent of the lane's 94,000 cells,
94 cells, but its goal allowed 120, and the ECO added 105. Of its 17 boundary
buffers, each on a release net that feeds two or more new pins, only those on
``read_ptr[0]`` and ``read_ptr[1]`` guard a release path with under 100 ps of
setup slack. The ECO now reads each driver's slack on the release SPEF before
any edit and buffers only below 100 ps, and the goal is the stated 94
(4b48971). The next driver, ``lane_rst_n``, had 113.7 ps. On this build::

  eco k5: boundary buffer for u_lane_in.read_ptr\[1\]$_DFFE_PP_ QN, 3 new pins, release slack 58.5 ps
  eco k5: boundary buffer for u_lane_in.read_ptr\[0\]$_DFFE_PP_ QN, 3 new pins, release slack 48.5 ps
  eco k5: 2 boundary buffers
  eco k5: 22 old cone cells swept, 86 new cone cells
  eco k5 before: setup -53.8 ps at SS (TNS -126.4), hold 28.4 ps at SS, 9.8 ps at FF
  eco k5 repaired: setup 44.4 ps at SS (TNS 0.0), hold 28.4 ps at SS, 9.8 ps at FF

The repair swapped the threshold voltage of four new cells and added none.

.. image:: pictures/lane_eco_k5_release_1_1.png
   :width: 200
   :alt: Lane cells, with the 90 cells that the ECO added in red and the places of the 23 removed ones in blue

``make pictures-k5`` drew the plan from the ECO DEF of this build's content
(``f261f8f8...``): the 90 added cells in red, the 23 removed in blue.

Make signoff
------------

Sixteen of the 18 steps passed, in 5 hours 22 minutes::

  synth-cluster            PASS     7 s
  lane-layout              PASS   588 s
  check-reset-x            PASS     1 s
  check-virus-replay       PASS    10 s
  signoff-lane             PASS  7072 s  SIGNOFF PASS stc_lane_k5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  cluster-layout           PASS   831 s
  check-slvt               PASS    14 s
  check-floorplan-lane     PASS     3 s
  check-floorplan-cluster  PASS    10 s
  check-clock-tree         PASS    15 s
  check-flat-timing        PASS   276 s
  check-scan-lane          PASS    21 s
  check-scan-cluster       PASS    33 s
  check-grid-drc           PASS  1256 s
  ir-sustained-lane        PASS  4067 s  SIGNOFF PARTIAL stc_lane_k5 (not signed off): 3 passed; ...
  signoff-cluster          FAIL  6009 s  SIGNOFF FAIL stc_cluster (not signed off): 29 passed; failed: levels; ...
  check-ir-top             PASS    18 s
  check-ir-maps            FAIL  1574 s  SIGNOFF PARTIAL stc_cluster (not signed off): 2 passed; ...
  2 of 18 steps failed

The lane's run judged every check that applies to it, ``lock`` among them
(the clone stood beside the locked limits), and wrote its figures with
``--record``::

  PASS  frozen       6 of 6 items passed, 576 s
          note: placement: frozen.except allows 23 changes
  PASS  slack        36 of 36 items passed, 3185 s
  PASS  bench        15 of 15 items passed, 4327 s
  PASS  gatesim      24 of 24 items passed, 6930 s
  PASS  mutants      2 of 2 items passed, 7054 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS stc_lane_k5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``goals`` reading ``cells_added 90 (at most 94)``, ``cells_removed 23
(at most 23)`` and none moved or resized. The final DEFs of the release-1.0
lane and of the ECO (SHA-256 ``307ff5e1...`` and ``f261f8f8...``) equal those
of the earlier builds.

The top failed one check::

  FAIL  levels       0 of 1 items passed, 0 s
          fail stc_lane: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL stc_cluster (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

The lane's run judged ``build/lane/k5/final.gds`` as ``d167de6d...``; the
file that the top read is ``a4b582d1...``, written at the start of the third
phase. There, the two streams of ``ir-sustained-lane`` and ``cluster-layout``
each ran the lane flow again from synthesis, side by side in one build
folder, through the ECO and the GDS stream, although no input of the lane
had changed since the first phase. The new DEF equals the old one byte for
byte, but the stream writes the time into the GDS, so each stream gives a new
file. We have not yet found why make took the lane's synthesis to be out of
date in that phase; every content stamp of its inputs kept its first-phase
time. With ``levels`` failed, the top's run counted no lane power, so its
``power`` (16.37 mW) and ``ir`` (0.579% and 0.719%) figures leave the lanes
out and stand for nothing; its timing, bench, gate-level, mutant, coverage,
equivalence, routing, LVS and DRC checks passed as before.

The sustained top run of ``check-ir-maps`` read the lane's sustained run,
which had judged the new GDS, and counted each lane at 64.06 mW (529.10 mW,
drop 1.263% and 1.289% against 1.8%). The check then failed on the virus
maps, as it should::

  ir maps: cluster virus: each stc_lane counts None mW, its virus run gave 62.46 mW
  ir maps: cluster sustained: each stc_lane counts 64.06 mW, its sustained run gave 64.06 mW
  ir maps: cluster VDD sustained: worst drop 1.263% (8.84 mV) at (346.8, 436.1) um against 1.8%, pass
  ir maps: cluster VSS sustained: worst drop 1.289% (9.02 mV) at (346.8, 134.2) um against 1.8%, pass
  ir maps: FAIL cluster virus: stc_lane counts None mW, not the 62.46 mW of its virus run

The lane's four maps pass (0.369% and 0.313% virus, 0.368% and 0.313%
sustained). ``check-ir-top``, which spreads the lane run's 62.46 mW over each
lane's pins, passed at 0.864% and 1.176% against 1.8%. We kept the maps
picture of release 1.0 in ``runs/pictures``, since this run's top virus map
leaves out the lanes.

Two mends follow, for the next clean run: the stream writes no time stamp,
so that the same DEF always gives the same GDS (two streams of the ECO DEF
now give the same file, ``00c8f5d8...``; 24ab7cd), and the rebuild in the third phase must be found and
stopped.

Memory
------

Each phase's machine peak, from ``make signoff``'s own sampler, and the
largest step of each::

  phase 1   2.55 GiB   lane-layout 2.30 GiB
  phase 2  42.96 GiB   signoff-lane 42.36 GiB at -j 6, largest process 21.06 GiB
  phase 3  22.13 GiB   ir-sustained-lane 18.93 GiB, check-flat-timing 7.94 GiB
  phase 4  37.61 GiB   signoff-cluster 37.09 GiB at -j 10, largest process 12.05 GiB
  phase 5  11.19 GiB   check-ir-maps 10.37 GiB

The lane's whole run took 42.96 GiB at ``-j 6``, against 42.92 GiB at ``-j 8``
in the run of 4261e23 below, so the job count does not set its peak, and
d2921a0 lowered it for nothing: 74339b6 sets ``-j 8`` again. Both are above
the 85% (40.1 GiB) that a phase may take, and the miss stands in
``signoff/pending``. Every step took about twice as long as in the clean run of
4261e23 (``lane-layout`` 588 s against 271 s, the lane's run 7,072 s against
3,073 s at ``-j 8``); that run was on another machine, and we did not time
one against the other.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - d2921a0
   * - Macro derate in flat timing
     - 0.95/1.05, not checked
     - 0.90/1.10, 104 of 104 macros checked in each session
   * - Flat timing, func setup at SS, hold at SS and FF
     - +38.88, +12.2, +7.93 ps (85de78a); +36.88 ps setup on the first ECO (7e42c72)
     - +38.62, +12.16, +7.93 ps
   * - ECO cells added (goal), boundary buffers, nets routed again
     - 105 (at most 120), 17, 199 (6269c92)
     - 90 (at most 94), 2, 193
   * - ECO flow setup at SS after repair, worst new path into ``u_ctrl``
     - +45.3 ps, +105.5 ps
     - +44.4 ps, +46.5 ps
   * - Lane sign-off setup at SS, hold at SS and FF
     - +49.9, +28.2, +9.3 ps (7e42c72)
     - +49.87, +28.19, +9.53 ps
   * - Lane power, virus and sustained, TT
     - 62.46 and 64.05 mW
     - 62.46 and 64.06 mW
   * - Lane static drop, ``VDD`` and ``VSS``, virus
     - 0.369% and 0.313%
     - 0.369% and 0.313%
   * - Top sign-off
     - SIGNOFF PASS, 31 checks (7e42c72)
     - SIGNOFF FAIL at ``levels``, 29 passed; setup +44.05 ps, hold +9.5 and +5.99 ps
   * - Lane hand-off SDC written from
     - release-1.0 database and SPEF; top's from release-1.0 lane views
     - ECO database and SPEF; released lane views (not run on this build)
   * - Lane phase of ``make signoff``
     - 40.10 GiB at -j 8 (7e42c72), 42.92 GiB at -j 8 (4261e23)
     - 42.96 GiB at -j 6

The figures of the lane's run stayed within 2% of those in
``runs/signoff.csv``. We did not commit the figures that this run recorded:
the top's leave out the lanes' power (above), and the next run's ``record``
check would be compared with them.

Failed or not run
-----------------

- The top's ``levels`` check failed, so the clean ``make signoff`` of the
  K5 build does not pass, and the top's power and IR figures of this run
  leave out the lanes. The cause of the third phase's lane rebuild is not
  found; the stream without time stamps (24ab7cd) removes only its effect on
  the GDS, and the two streams still rebuild the lane side by side in one
  folder.
- ``make handoff`` and ``make handoff-readback`` were not run on this build:
  its lane GDS is not the one that the lane's run judged. The readback's
  reference-register check has run only on the uncommitted build of
  4261e23 (above).
- The release runs were not run.
- An earlier clean run of 4261e23 passed its first three phases with the same
  lane figures, and its machine stopped in the fourth phase; its lane phase
  took 42.92 GiB at ``-j 8``.
- CI passed 9 of 9 steps on a fresh clone of d2715c8, after this run.
- Every slack, power and IR figure rests on the typical-only macro views and
  is an estimate.
