Second full pass: whole sign-off runs and RTL freeze
====================================================

This pass took the changes that the first full pass (``runs/full_pass.rst``)
called for, rebuilt both levels at eight threads, and ran the sign-off command
whole on the lane and then on the top. The build is that of commit eb40891
(RTL of 9d64c90, lane grid of 4c8a66c, lane ECO of eb40891). Every slack,
power and IR figure rests on the typical-only macro views and is an estimate.

Top gate-level runs
-------------------

The whole top run of the first pass failed every gate-level run at the first
clock edge, on a lane assertion::

  %Error: stc_dpg.sv:120: Assertion failed in stc_tb.dut.u_u_lane_0.g_dpg[1].u_dpg.a_carry_used: 'assert' failed.

The lane assertions were held off only while ``rst_n`` was low or unknown.
From a random or all-ones start the top's reset pipeline drives each lane's
``rst_n`` high for the first cycles, so the assertions judged state that no
reset had touched.

A first guard (541f8f4) held each assertion off until the lane had seen
``rst_n`` low once. A check of the top's gate-level runs then still failed 0
of 24, now in the drain at 2 ns::

  [2000] %Error: stc_drain.sv:114: Assertion failed in stc_tb.dut.u_u_lane_7.u_drain: 'assert' failed.

The random pipeline contents had passed lane 7 a single low cycle, which reset
the drain's credit counter while the result gather, still unreset, returned a
credit. The guard of 9d64c90 waits until ``rst_n`` has been low at
``READY_DELAY`` (8) edges in a row, the interface's minimum reset, which the
five register stages ahead of a lane module cannot produce from random
contents. With it the same check passed::

  FAIL  gatesim      24 of 25 items passed, 620 s
          fail pending/*: nothing fails under the pending row stc_cluster:gatesim: remove the row

The one failed item is the pending row itself, which was then removed.

That guard stood under ``ifndef SYNTHESIS``, and the first whole runs on the
eb40891 build failed ``design`` at both levels on it, since only assertions may
stand under such a switch::

  FAIL  design       13 of 14 items passed, 86 s
          fail rtl/tool_switches: 7 places where one tool reads other code than another, assertions aside: rtl/stc_lane_in.sv:26 `ifndef SYNTHESIS, ...

Both runs were stopped. In 3baf568 the counter and flag are plain registers
with declaration initializers, read only by the assertions, so synthesis
removes them: the lane netlist of 3baf568 has the same SHA-256 as that of
9d64c90, and the top netlist did not change either. The counter falls back to
zero on an unknown ``rst_n``, so four-state runs see no X there. ``design``
then passed at both levels and the lane bench 15 of 15 (``--only`` runs).

Lane grid
---------

The lane's drop of 0.733% on ``VDD`` and 0.73% on ``VSS`` against its 0.6%
share came from the M1 rails, which carried each cell's current up to 2.7 um to
the next M5 strap. 4c8a66c halves the M5 pitch to 2.7 um, which halves that
distance and doubles the M2 to M5 via stacks. By strap width against the
48 nm track pitch, the straps take about 13% of the M5 tracks instead of 7%;
we did not measure it from the router. The routed lane lost 20 ps of setup slack to them
(40.0 to 19.5 ps at SS) and kept 0 router violations.

Lane ECO
--------

Flat timing on the 4c8a66c build then missed setup by 0.5 ps at SS inside lanes
0, 3 and 4, on the accumulate loop, where the lane alone had 19.5 ps::

  flat_timing func slow: setup -0.48 ps (TNS -1.44 ps)

  Startpoint: u_lane_3/g_accum[1].u_accum.x_forward$_DFF_P_
  Endpoint: u_lane_3/g_accum[1].u_accum.w_sum[27]$_DFF_P_
                         -0.5   slack (VIOLATED)

Under the top these paths read 20 ps worse than in the lane alone, where a
BUFx2 drives ``clk``. We did not split that loss between the clock slew at the
lane pin and the derate on the longer clock paths. The new ``eco`` stage (eb40891) reads the routed lane, extracts
it and swaps the cells of every path under 45 ps of setup slack at SS to a
faster Vt of the same footprint (``repair_timing -sequence vt_swap
-match_cell_footprint``). No wire moves, so the routed database needs no new
routing::

  lane eco before: setup 19.5 ps at SS (TNS 0.0), hold 25.1 ps at SS, 8.7 ps at FF
  [INFO RSZ-0051] Resized 131 instances: 0 up, 0 up match, 0 down, 131 VT
  lane eco after: setup 45.0 ps at SS (TNS 0.0), hold 25.1 ps at SS, 8.7 ps at FF

The lane views were written again and differed, so the top's floorplan and
clock tree stages ran again; both wrote the same databases as before, so the
later stages did not rerun and only the merged GDS was written again. Flat timing then passed::

  flat_timing func slow: setup 22.04 ps (TNS 0.00 ps)
  flat_timing func slow: hold 25.13 ps (TNS 0.00 ps)
  flat_timing func fast: hold 8.68 ps (TNS 0.00 ps)
  flat_timing shift slow: setup 5938.17 ps (TNS 0.00 ps)
  flat_timing: PASS

================================ ============== ============== ==============
Figure                           9189b7a        4c8a66c        eb40891
================================ ============== ============== ==============
Lane M5 strap pitch              5.4 um         2.7 um         2.7 um
Lane setup WNS, SS, extracted    +40.0 ps       +19.5 ps       +45.0 ps
Lane hold WNS, SS and FF         +29.1, +10.6   +25.1, +8.7    +25.1, +8.7
Lane cells, fill and taps aside  93,249         93,962         93,962
Lane SLVT cells                  not counted    3,033          3,129
Top setup WNS, SS, extracted     +109.0 ps      +99.7 ps       +99.7 ps
Top hold WNS, SS and FF          +31.4, +2.8    +26.6, +8.9    +26.6, +8.9
Flat setup WNS, SS               +39.8 ps       -0.5 ps        +22.0 ps
Flat hold WNS, SS and FF         +29.1, +3.9    +25.1, +8.7    +25.1, +8.7
================================ ============== ============== ==============

The 9189b7a column is the first full pass, before the lane's slew margin
(3eebf0d) and the top's port buffers (2b1317c).

Lane power and IR
-----------------

The lane's power-virus run (``signoff run signoff/stc_lane.toml --only
power,ir,lvs -D workload=virus``, the ``build/ir/lane-virus`` target of
``checks/scan_ir.mk``) gave 60.15 mW at TT over the 16.1 us of the run, and a
drop of 0.385% on ``VDD`` and 0.327% on ``VSS`` against the lane's 0.6%
share::

  PASS  power        3 of 3 items passed, 4970 s
  figures: power_mw=60.146
          drop/VDD: 0.385 % (at most 0.6), 2.7 mV at clkbuf_leaf_282_clk (43.443, 250.83)
          drop/VSS: 0.32671 % (at most 0.6), 2.29 mV at clkmacro_u_bank_1.u_ram (43.74, 250.56)

Its report split the power as follows:

======================== ==========
Part                     mW
======================== ==========
Internal, cells          15.70
Switching                7.88
Leakage                  0.07
Macros                   36.51
Total                    60.15
======================== ==========

The macros count the fixed figures of the specification (R6). The power
report's rows for them carry no internal power, because power and IR read
the run-time copies of their views, and only the switching power of the nets
on their pins, in microwatts. The fixed figure is added on top:

==================== =================== ========== ============== ============
Instance             Cell                Internal   Switching      Counted
==================== =================== ========== ============== ============
``u_bank_0..7``      fakeregfile_64x64   0          0.6 to 2.4 uW  3.0 mW each
``u_value_0..3``     fakeram_256x64      0          0.6 to 0.8 uW  2.5 mW each
``u_bitmap``         fakeram7_256x32     0          0.007 uW       2.5 mW
==================== =================== ========== ============== ============

Eight banks at 3.0 mW and five single-port macros at 2.5 mW make 36.5 mW;
the report's 36.514 mW holds that and the pins' 14 uW.

The worst point moved from a clock leaf among the regfile columns at y =
234.6 um to one at the lane's north edge, beside bank 1, on both rails.

Top slew
--------

The top's whole run failed ``electrical`` on 12 pins of the scan enable tree,
2.7 ps over the slew limit after extraction::

  FAIL  electrical   11 of 13 items passed, 1834 s
          fail slew/func/SS: 12 pins over; worst load_slew7715/A 0.3227 ns (at most 0.32), u_spine.s1_valid[4]$_DFF_P_/SE 0.3227 ns (at most 0.32)

This is the lane's cause of the first pass, at the top: repair on global
routes held slew to the limit, and extraction added the rest. The top's
routing stage now repairs slew with the lane's 10% margin (a8f808a). The top
rebuilt with it from its routing stage, in a separate build folder, ended at
+96.6 ps of setup at SS and +27.5 and +9.4 ps of hold at SS and FF.
Its electrical and slack checks then passed; the one failed item is the pending
row, which was then removed::

  FAIL  electrical   13 of 14 items passed, 798 s
          fail pending/slew/*: nothing fails under the pending row stc_cluster:electrical:slew/*: remove the row
  PASS  slack        36 of 36 items passed, 800 s
  figures: period_ns=0.909 setup_slack_ns=0.10089 hold_slack_ns=0.010616

Top power and IR
----------------

The top's run counted each lane at the 60.15 mW of the lane's power-virus run,
as the second review's case 4 asks, and the top's power came to 495 mW: eight
lanes at 481 mW, 292 mW of it the lanes' macros, and about 14 mW of top
cells::

  PASS  power        3 of 3 items passed, 2285 s
          note: each stc_lane counts with the 60.15 mW of its own run

The drop then misses the top's 1.8% share by a wide margin on both rails::

  FAIL  ir           0 of 2 items passed, 3133 s
          fail drop/VDD: 4.542 % (at most 1.8), 31.8 mV at u_lane_6 (346.788, 133.833)
          fail drop/VSS: 5.0246 % (at most 1.8), 35.2 mV at u_lane_6 (346.788, 134.217)

The drop analysis draws each lane as one instance at its centre, so the eight
worst points are the eight lane centres, the inner lanes (1, 2, 5, 6) worst.
The top's own cells are not far behind: the worst, in the spine at (346.3,
308.9 um), sees 3.85%. The grid as built has 1.6 um M8 and M9 straps on the
bump rows and columns and 0.544 um M7 straps every 10 um. The bumps alternate
nets, so each net's bumps stand 100 um apart along a row. We have not yet
changed the grid, so we cannot say how much of the drop lies in M9 and M8 and
how much in M7 and its vias to the lanes.

The maps of both levels under the virus load are in
``runs/pictures/ir_virus.png``, drawn by ``checks/ir_maps/ir_maps.py`` from the
voltage files of the lane's power-virus run and of this top run (the top's
figure check in that script failed, since the unfinished run had written no
``report.json``). At the top only the spine's cells are drawn. Its hottest
points lie on the spine's north and south edges at the x of the lane centres,
where each lane's whole current enters the grid at one point. That single
point may overstate the drop around it: the lane draws its current through 47
M6 pins spread over its area. We have not run a drop analysis with the lane
current spread over its pins, which would tell the two causes apart. This was
the main finding of the pass, and it is open.

Whole runs
----------

Both levels were run whole with ``signoff run ... --record``, the top with
``-D lane_report=build/ir/lane-virus/report.json`` so that it could start
before the lane's own run ended. Three tries were made:

- The first pair, on eb40891, failed ``design`` at both levels on the
  assertion guard (above) and was stopped.
- The second pair, on 3baf568, ran beside the lane's sustained power run. The
  machine's memory ran out 15 minutes in, and the kernel killed one of the
  sign-off processes; the other run stopped with it. Neither left a result.
- The third pair, on 3baf568 with nothing beside it (lane at ``-j 5``, top at
  ``-j 3``), ran for 1 hour 52 minutes and was stopped before the end of this
  pass. ``drc`` had not finished at either level: the lane's is checked on 68
  windows, of which 42 had passed, and the top's on 639 windows (a fifth of
  the die), of which 28 had passed after an hour. At that rate the top's drc
  alone needs about 10 hours on 14 cores. No verdict and no
  ``runs/signoff.csv`` row were written.

The checks that finished in the third pair:

========== ================================================ ==============================
Level      Passed                                           Failed, error or unfinished
========== ================================================ ==============================
Lane       lock, size, design, placement, structure, grid,  error: power, ir (the build
           equiv, crossings, lvs, coverage, bench,          of the power bench was killed
           electrical, parasitics, slack, corners, rtl,     for memory); unfinished: drc,
           macros, exceptions, constrained, clocks, sdc,    gatesim, mutants, goals,
           routing                                          faults, record
Top        lock, rebuilt, size, structure, design,          failed: electrical (fixed
           crossings, placement, equiv, grid, macros,       since), ir; unfinished: drc,
           bench, routing, rtl, coverage, parasitics,       mutants, levels, goals,
           slack, corners, lvs, power, exceptions, clocks,  faults, record
           constrained, sdc, gatesim
========== ================================================ ==============================

The lane's power and IR passed in its own power-virus run on the same GDS
(above). The lane's gate-level check had passed every simulation that ended, 48 on
the synthesized netlist and 30 on the final one, when the run was stopped; the
sustained run on the final netlist gave the RTL's tile count::

  FIGURE tile_cycles 2838

The top's gate-level runs all passed::

  PASS  gatesim      24 of 24 items passed, 3830 s

The lane's rtl check proved all but a few compare points::

  note: not a full proof: 171 of 69338 compare points rest on 20000 random cycles (g_dpg[0].u_dpg.product[10], ...)

Own checks
----------

On the eb40891 build (``make`` targets, each at three threads):

================== ====== ====================================================
Check              Result Figures
================== ====== ====================================================
reset-x            PASS   no unknown control output after reset (RTL of 3baf568)
slvt               PASS   lane 3.3% (3,129 of 93,962), top 3.7% (1,001 of 27,062)
scan-lane          PASS   15 chains
flat-timing        PASS   setup +22.04 ps, hold +25.13 (SS) and +8.68 ps (FF)
clock-tree         FAIL   8 of 40 figures miss, below
scan-cluster       PASS   125 chains
ir-maps            none   not run: the sustained runs did not finish
================== ====== ====================================================

The clock tree check missed 8 of its 40 figures, against 26 on the 9189b7a
build::

  clock_tree: lane slow register skew 27.9 ps against 27 ps: FAIL
  clock_tree: cluster slow register skew 34.2 ps against 27 ps: FAIL
  clock_tree: u_lane_3/clk fast arrival and tree, from the top mean +15.2 ps against 8 ps: FAIL
  clock_tree: u_lane_7/clk fast arrival and tree, from the top mean +15.8 ps against 8 ps: FAIL
  clock_tree: FAIL, 8 of 40 figures miss their target

At SS every lane now arrives within 3.6 ps of the top mean; at FF lanes 1, 2,
3, 5, 6 and 7 arrive 10.0 to 15.8 ps late. The top's tree is balanced at SS,
and its wire delay, which does not scale with the corner as the buffers do,
takes a larger share of the far lanes' arrival at FF.

RTL freeze
----------

No run of this pass calls for a further RTL change, so we declare RTL freeze
at 3baf568. The outline and cell counts at freeze:

========================================= ==================== ====================
Figure                                    Lane                 Top
========================================= ==================== ====================
Outline                                   128.52 x 254.88 um   555.12 x 569.97 um
Utilization at the floorplan              53.8%                n/a
Cells after synthesis                     71,549               18,612 and 8 lanes
Flops                                     22,592               6,931
Cells after routing, fill and taps aside  93,962 and 13 macros 27,062 and 8 lanes
========================================= ==================== ====================

CI takes the coverage check at both levels from freeze on. The cluster's
coverage check took 2 minutes 57 seconds at two cores on its own.

CI at freeze
------------

``.ci/run`` in a fresh clone of 046fc50, with an empty ``HOME``, passed 9 of 9
steps in 16 min 55 s::

  signoff-lane     PASS   456 s
  signoff-cluster  PASS   903 s
  9 passed, 0 failed

The sign-off steps now include coverage, with no exclusion at either level:

============ ====================== ================== ======================
Level        Lines                  Branches           Mutants (all, control)
============ ====================== ================== ======================
Lane         833 of 833, 100%       319 of 319, 100%   29 of 30, 17 of 20
Top          1,071 of 1,071, 100%   417 of 417, 100%   27 of 30, 18 of 20
============ ====================== ================== ======================

What was not run or not finished
--------------------------------

- A whole run with a verdict at either level. DRC did not finish at either
  level, and the top's DRC needs far longer than a working session at its
  present speed.
- The mutants of the whole runs; CI's mutants at 046fc50 stand.
- The sustained workload's power and IR at both levels, so no map compares it
  with the virus run's. The lane's sustained run was stopped three times to
  keep memory for the whole runs.
- A top drop analysis with each lane's current spread over its supply pins.
- A whole run of the top built with the slew margin of a8f808a. Only its
  electrical and slack checks were run.

Known weaknesses
----------------

- The assertion enable (``low_edges``, ``reset_seen`` and their two
  ``always_ff`` blocks) is the same 15 lines in seven lane modules: drain,
  DPG, lane control, lane input, match, merge and operand. We did not move it
  into a shared module before freeze; doing so now is an RTL change and needs
  the bench, coverage and mutants run again.
