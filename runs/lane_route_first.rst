First lane route
================

Commit 43951b4 with the new clock tree, routing and final stages, ``PAIRS`` =
12, 15 scan chains. The lane was built with ``make legalize-lane`` and then
taken through ``make cts-lane route-lane final-lane gds-lane``. The stages ran
with four threads, which the run times below are for, and a second pass with
two threads gave the same figures. Slack is at the SS corner for setup and at
FF and SS for hold, with the SDC's uncertainty and 5% derates. The macro views
are typical-only, so all slack is an estimate.

Macro clock pins
----------------

The macro clock pins are taken off the clock before the tree is built and
hung on the register tree afterwards, so the memories are not clocked by a
macro tree of their own ahead of the registers.

In the first trial each pin was joined straight to the nearest register leaf
net. The late clock at a regfile then came 162 ps after the early clock at
the earliest register at SS. A macro clock pin loads 25 fF, as much as a
whole leaf of flops, and two regfile pins and up to 23 um of wire sat behind
one leaf buffer::

  276.2         network latency u_operand.g_entry[5].g_half[0].half_data[129]$_DFF_P_/CLK
          438.5 network latency u_bank_1.u_ram/rclk

Each macro now gets its own BUFx12f beside the nearest register leaf buffer,
fed from that buffer's parent net, so the memory is clocked at the leaf level
and the balanced part of the tree is not loaded. After extraction the macro
clock pins lie between 295 and 324 ps at SS, inside the register range of 292
to 324 ps.

================================== ================= =================
Figure (after the tree, estimated) Pin on leaf net   Own leaf buffer
================================== ================= =================
Latest macro clock pin (SS, late)  438.5 ps          372.5 ps
Worst setup slack (SS)             +2.3 ps           +27.5 ps
Hold buffers of the hold pass      10,895            9,936
================================== ================= =================

Clock tree
----------

The tree has 2,562 buffers in up to ten levels over 22,720 sinks, with at
most 24 registers on a leaf and a 25 ps bound on skew. Clock wires are
estimated with M5's resistance. To spread the leaf buffers over the multiplier
rows, every tree cell gets two free sites each side for one legalization. That
left no two tree cells abutting, against 13 pairs as built.

Register clock latency after extraction, as the mean of early and late arrival
(the measure that the port budgets use):

====== ================= ======== =======
Corner Range             Mean     Spread
====== ================= ======== =======
SS     292.1 to 323.9 ps 304.0 ps 31.8 ps
FF     176.1 to 203.4 ps 184.1 ps 27.3 ps
====== ================= ======== =======

Hold repair
-----------

Before repair 2,045 endpoints missed hold at FF. Of these 1,291 were scan
inputs, 261 data inputs and the rest memory inputs, whose hold time is about
50 ps. The worst was a scan input port into its pin register, which is clocked
30 ps after the mean arrival that the port budget counts from::

  Startpoint: scan_in[14] (input port clocked by clk)
  Endpoint: u_lane_in.pin_entry[200]$_DFF_P_
        -46.1   slack (VIOLATED)

Hold was repaired to 8 ps at both corners, which covers the 4 to 6 ps by which
flat timing of the cluster reads hold inside the lane worse. After the tree it
took 10,101 buffers and raised utilization from 62.4% to 65.1%. Repair on the
global routes added 1,530 more, for 65.6%.

Routing
-------

Global routing used 34.7% of the M2 to M6 resources with no overflow. Seven
gcell edges were above the adjusted capacity, all with free tracks, and the
tightest area, at (58.1, 130.0) um, was at 107% of what detailed routing can
fill. Timing on the global routes was repaired back to +26.9 ps setup and
+8.0 ps hold before detailed routing. ASAP7's technology LEF has no antenna
rules, and the antenna check found nothing.

Detailed routing reached zero violations between nets in five iterations, but
seven M4 spacing violations remain, all where two macros are stacked without a
gap::

  violation type: Metal Spacing
        srcs: inst:u_bank_0.u_ram inst:u_bank_1.u_ram
        bbox = (24.4540, 226.2880) - (32.6140, 226.3200) on Layer M4

Four are between the regfiles of each column. Snapping the lower regfile to
the M4 track pitch leaves 0.032 um between the two M4 obstructions, below the
0.072 um that wide metal needs. The other three are wires into pins at the
corners where the value macros meet each other or the bitmap macro. The
router cannot cure either kind, so the fix belongs in the floorplan: a gap of a
few tracks between stacked macros.

Sign-off layout checks
----------------------

The placement, macros, grid and routing checks of the sign-off command ran on
``build/lane/final.def`` with two jobs in 35 minutes. Grid (7 items),
placement (4) and macros (15) passed. Routing failed on the three wires at the
value macro corners and passed opens, shorts and wires inside the die::

  FAIL  routing      5 of 6 items passed, 2083 s
        fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt

The four markers between stacked regfiles lie between macro shapes alone, and
the routing check does not count them.

Floorplan gap trial
-------------------

To confirm the cause, the flow was run once more on commit 6bce12f, whose
retimed encoder and accumulate RTL came in meanwhile, with the floorplan
changed to leave 0.48 um (ten M4 tracks) between stacked macros. Detailed
routing then closed with no violation. The gap is not part of the committed
floorplan yet.

============================== ================= =====================
Figure                         43951b4, abutting 6bce12f, 0.48 um gap
============================== ================= =====================
Router violations              7                 0
Setup WNS (SS, extracted)      +34.5 ps          +14.0 ps
Hold WNS (FF, extracted)       +6.1 ps           +3.8 ps
Hold buffers                   11,631            9,970
Utilization, routed            65.6%             64.7%
============================== ================= =====================

Final timing
------------

After extraction setup is met at SS and hold at both corners::

  lane final: setup 34.5 ps at SS (TNS 0.0)
  lane final: hold 20.0 ps at slow
  lane final: hold 6.1 ps at fast

The worst setup path is the carry of group 3
(``g_dpg[3].u_dpg.mul_next[1]`` to ``carry[15]``). The worst hold path at FF
runs from ``u_operand.chunk_release[0]`` to an operand staging register.

Figures
-------

=============================== ==========================
Figure                          Value
=============================== ==========================
Setup WNS, TNS (SS, extracted)  +34.5 ps, 0.0 ps
Hold WNS (FF, extracted)        +6.1 ps
Hold WNS (SS, extracted)        +20.0 ps
Register clock skew (SS, FF)    31.8 ps, 27.3 ps
Insertion delay, mean (SS, FF)  304.0 ps, 184.1 ps
Global route overflow           0
Router violations               7 (M4 spacing at macro stacks)
Utilization, routed             65.6% (11,631 hold buffers)
Run time, clock tree            2 min 12 s
Run time, routing               2 min 2 s
Run time, final timing          23 s
Run time, GDS                   2 min 46 s
=============================== ==========================

What was not checked
--------------------

- DRC, LVS, antennas, timing, power and IR of the sign-off command were not
  run. Only placement, macros, grid and routing were.
- Scan-shift mode was not timed, and the scan chains were not simulated.
- The 49 output ports have no transition limit in the SDC, so their slew
  (up to 300 ps on ``drn_data``) was not repaired.
- The clock tree was spread only within the rows. Its effect on the IR map of
  the multiplier rows has not been measured.
- Hold is repaired on estimated and global-route parasitics only. Extraction
  took 2 to 4 ps off the 8 ps margin at FF, so the trial's 3.8 ps is below the
  4 to 6 ps that flat timing will take. No repair runs on extracted
  parasitics yet.
