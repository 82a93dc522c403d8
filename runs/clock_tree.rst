Clock tree targets at both levels
=================================

On the f553356 build, 5 of the specification's 40 clock tree figures missed:
the register skew at SS at both levels, and lanes 2, 3 and 7 arriving late at
FF. We read both routed trees with the extracted parasitics, one corner to a
session, before changing anything. The fixes are in the tree stages of both
levels, and one more in the lane ECO. The lane and the top were then rebuilt in
this order with ``make THREADS=4 lane-layout`` and ``make THREADS=4
cluster-layout``, and judged with ``make check-clock-tree``. On the build of
eec03b9 all 40 figures pass. The build was rebuilt from synthesis, with the
RTL, constraints and synthesis script of f553356. Every figure rests on the
typical-only macro views, so all of them are estimates.

Register skew
-------------

At the top, the registers spread from 544.3 to 580.7 ps at SS. The spread
followed the floorplan: registers in the middle of the spine (x 150 to 300 um)
arrived at 549 to 552 ps on average, and those in the east (x 300 to 450 um) at
570 to 576 ps. The earliest and latest registers both sit behind clock gates,
``u_spine.u_s2_gate`` and ``u_result.u_skid_gate`` (ICGx3, 16 ps at SS), so
the gates add no spread of their own, and the lanes' macro clock pins are not
registers of the tree. In the lane, the latest registers (344 ps) hang behind
``u_match.g_dpg[1].u_op_gate`` (an RVT ICGx2, 29.6 ps at SS) and the earliest
(316 ps) on plain leaves. The lane's 21 SRAM clock pins each hang on a buffer
of their own beside the nearest register leaf buffer and are not counted.

The tree stage had estimated neither spread. Its estimate read the top's
registers at 629 ps with no east to west trend, and the lane's at 327.7 to
344.5 ps, because the builder estimated clock wires with the M5 values of
``set_wire_rc -clock``, which put 17.8 ps on a 96 um trunk wire that extraction
gave 12.2 ps. The same databases estimated with the kit's extraction rules gave
the routed picture:

=========================== ========================= ========================= =====================
Registers at SS             Tree stage, clock values  Tree stage, rules         Routed, extracted
=========================== ========================= ========================= =====================
Top                         624.7 to 638.7 ps         535.4 to 563.5 ps         544.3 to 580.7 ps
Lane                        327.7 to 344.5 ps         312.9 to 337.7 ps         316.2 to 344.2 ps
=========================== ========================= ========================= =====================

Both tree stages now build on estimates from the extraction rules
(``tools/clock_tree.tcl``). On the rebuilt lane the estimate of 19.1 ps at SS
came out of extraction as 19.5 ps.

Lane arrivals at FF
-------------------

The lane pins were balanced at SS but not at FF. Split along the routed tree
into cell and wire delay, the branches to the lane pins were:

=========== ============================ =============================
Lane pin    SS: cells, wires             FF: cells, wires
=========== ============================ =============================
u_lane_0    201.9 ps, 34.7 ps            110.6 ps, 34.7 ps
u_lane_1    201.8 ps, 37.1 ps            111.3 ps, 37.1 ps
u_lane_2    183.4 ps, 49.7 ps            99.5 ps, 49.6 ps
u_lane_3    181.0 ps, 53.6 ps            99.5 ps, 53.6 ps
=========== ============================ =============================

Wire delay is the same at both corners while cell delay falls to 0.55, so a
branch with more wire than the top registers' paths keeps more of its delay at
FF. Lanes 3 and 7 lie 480 um from the ``clk`` pin and must be reached in about
245 ps, which the builder did with long, lightly loaded wires. Their offset at
FF came out near 0.55 of that at SS plus 15 ps, so no SS arrival put both
corners within 8 ps.

The lane's own tree carried the same fault into every lane pin: its root
buffer drove one 117 um wire (18.7 ps at both corners) to the middle of the
lane. The lane's tree wires are now held to 45 um between cells
(``-distance_between_buffers``), which made three wires of about 4 ps of that
one, raised the lane's insertion delay from 325 to 380 ps at SS, and brought
the lane view's FF share of its delay from 0.622 to 0.605.

With the lane rebuilt, the top's builder still tapped the lanes off its first
levels, and on the new top placement lanes 0, 3, 4 and 7 came out 16 to 21 ps
late at FF. Lightly loaded LVT buffers keep about 0.575 of their SS delay at
FF, more than the registers' paths, so more buffers alone would not help. LVT
inverters keep about 0.52 and RVT inverters about 0.49. The top now takes the
lane pins off the builder's tree and feeds them from the tree's first branch
point by a trunk of their own: RVT inverters at most 46 um apart along the
spine, north of the keep-out, a driver at each lane column for its north and
south lane, and RVT pads at the nearer columns. The registers' tree is delayed
behind the branch point by six buffers to meet the far lanes. The column
drivers and last pads are sized in every size and flavour at the tree stage,
against the estimate moved by what routing added on earlier builds. The
routed arrival of the far lanes still came out 5 to 13 ps later at SS than the
tree stage had aimed, and at c5c84e6 lanes 3 and 7 missed at FF by 0.2 ps.
Traced in sessions of their own, about 5 ps of that came in the repair at the
end of the tree stage, which the stage's own estimate does not show. The
columns are now aimed a second time after the repair, each 2 ps early at SS
(7 ps on the far column) and 0.65 of that at FF. The second aim moved lane 0
by 1.8 ps and the far lanes by 0.1 ps. At eec03b9 routing added 9.2 ps to the
far lanes at SS and 4 to 6 ps to the others, so lanes 3 and 7 end 1.6 ps
inside the limit at FF.

Other tries at the tree stage, each judged on the estimate and dropped:

- A trim buffer or a resized leaf buffer at each lane pin moves the FF arrival
  by 0.55 of the SS one, so it cannot close the gap between the corners.
- A trunk from the root buffer in LVT buffers or LVT inverters reached the far
  lanes 66 to 114 ps late and left their FF offset 10.6 to 11.6 ps above 0.55
  of the SS one.
- ``-distance_between_buffers`` of 40 or 60 um at the top evened the lanes'
  gaps to 6 to 9 ps, but the builder's own skew rose to 37 and 48 ps.
- Trunk wires of twice the width and spacing arrived 16 to 20 ps later after
  routing than the estimate had them.

Lane ECO
--------

The rebuilt lane stopped in its final stage: extraction found
``_003033_``, a scan net behind a flop that the ECO had swapped to SLVT, with
no wires. The ECO's repair had tried a hold cell there and, as its log said,
taken the net's detailed wires off without routing it again. The ECO now
routes again any net with two or more pins and no wire before it writes the
database, and stops if one is left.

Results
-------

Figures of ``make check-clock-tree``, each level judged on its own routed and
extracted database. Before is the f553356 build at 9e4e1b4. The top's builder
alone is ec8df9c, with the lane of 73d82e2. The first trunk is c5c84e6, and
after is eec03b9 for both levels.

================================= =============== =============== =============== ===============
Figure                            Before          Builder alone   First trunk     After
================================= =============== =============== =============== ===============
Lane register skew, SS and FF     27.9, 19.3 ps   20.0, 17.6 ps   20.0, 17.6 ps   20.0, 17.6 ps
Top register skew, SS and FF      36.5, 23.3 ps   15.4, 17.1 ps   18.3, 18.1 ps   14.1, 16.1 ps
Lane pins at SS                   -7.5 to +0.4    -5.7 to +7.1    +0.4 to +5.0    +1.5 to +2.4
Lane pins at FF                   +4.1 to +12.5   +5.4 to +21.3   0.0 to +8.2     +0.3 to +6.4
Lane view against the lane mean   -7.2 to -0.6    -3.5 to +1.9    -3.5 to +1.9    -3.3 to +1.9
Utilization, lane and top         59.2%, 10.9%    59.9%, 10.9%    59.9%, 10.9%    59.9%, 10.9%
Figures missed                    5 of 40         5 of 40         2 of 40         0 of 40
================================= =============== =============== =============== ===============

The lane pins of eec03b9, from the top register mean::

  clock_tree: u_lane_0/clk slow arrival and tree, from the top mean +2.4 ps against 8 ps: pass
  clock_tree: u_lane_3/clk slow arrival and tree, from the top mean +1.5 ps against 8 ps: pass
  clock_tree: u_lane_0/clk fast arrival and tree, from the top mean +4.7 ps against 8 ps: pass
  clock_tree: u_lane_3/clk fast arrival and tree, from the top mean +6.4 ps against 8 ps: pass

The top registers now arrive 682.7 ps after the ``clk`` pin at SS (567.7 ps
before) and 407.4 ps at FF (342.4 ps), since they wait for the far lanes'
trunk. The trunk and its pads add 33 cells.

Timing
------

======================================= ======================= =======================
Figure                                  Before (f553356)        After (eec03b9)
======================================= ======================= =======================
Lane flow final, setup at SS            +45.0 ps                +45.3 ps
Lane flow final, hold at SS and FF      +25.1, +8.7 ps          +28.4, +9.8 ps
Lane sign-off, setup, func              +50.3 ps                +49.9 ps
Lane sign-off, hold                     +9.1 ps                 +9.5 ps
Lane sign-off, clock skew, port skew    27, 9 ps                21.0, 11.1 ps
Top flow final, setup at SS             +94.4 ps                +75.2 ps
Top flow final, hold at SS and FF       +27.5, +9.8 ps          +27.0, +9.3 ps
Top sign-off, setup, func               +100.2 ps               +101.3 ps
Top sign-off, hold at SS and FF         +26.4, +10.7 ps         +26.6, +4.6 ps
Top sign-off, clock skew, port skew     35.0, 15.5 ps           18.4, 6.7 ps
======================================= ======================= =======================

The lane figures after are from ``signoff run signoff/stc_lane.toml --only
slack,clocks,electrical -j 4`` on the 73d82e2 lane, which passed all three
(36, 10 and 13 items) with every mode at SS and FF. The lane is the same in
eec03b9.

The top figures after are from ``signoff run signoff/stc_cluster.toml --only
slack,clocks,electrical -j 4`` on the eec03b9 build, which passed all three
(36, 10 and 13 items) with every mode at SS and FF. Its worst hold at FF, in func and
shift alike, runs from ``scan_in[60]`` into ``u_lane_4`` at the lane's pin
(+4.6 ps), the same path as in flat timing.

``make check-flat-timing`` passed on the eec03b9 build of both levels, with
setup +22.4 ps at SS and hold +15.8 ps at SS and +0.4 ps at FF in both modes.
The hold at FF is thinner than the +8.7 ps of ``runs/signoff_pass.rst``: the
worst path runs from ``scan_in[60]`` to a scan input in ``u_lane_4``, whose
pin arrives 4.6 ps after the top mean at FF, and the input's budget counts
from that mean::

  u_lane_4/u_operand.g_row_dpg[3].g_pass[1].g_row[1].g_half[1].half_data[45]$_DFF_P_/SI
      455.6 data arrival time, 455.3 data required time, 0.4 slack (MET)

The top was built again at b30794b, whose tree stage differs from eec03b9's
in comments only, and ``make check-clock-tree`` gave the same 40 figures.

The runs took, at 4 threads on the shared machine: the lane from its tree
stage to GDS about 7 minutes, the top from its floorplan to GDS about 4, the
clock tree check 20 seconds, flat timing 9 minutes, and the sign-off slack,
clocks and electrical checks 60 minutes for the lane and 22 for the top.

What was not checked
--------------------

- No whole sign-off run was made on this build, so drc, lvs, IR drop, power,
  gate-level simulation and the other own checks but ``check-clock-tree`` and
  those named here were not run on it.
- The allowance for routing rests on the builds of this placement, and the
  far lanes' routed arrival varied by about 4 ps around it, so on another
  placement lanes 3 and 7 can come within that of the 8 ps limit at FF.
- The top registers' later arrival moves every top port budget by the same
  amount through the SDC's reference pin, and was not held against the die's
  clock. The register arrivals in the integration notes are those of eb40891
  and were not brought to this build.
- Hold from ``scan_in`` into the lanes is now the thinnest at FF, 4.6 ps at
  sign-off and 0.4 ps in flat timing.
