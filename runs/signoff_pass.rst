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
distance and doubles the M2 to M5 via stacks. The straps take about 13% of the
M5 tracks instead of 7%. The routed lane lost 20 ps of setup slack to them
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

The top did not change: the lane views came out the same, and only the merged
GDS was written again. Flat timing then passed::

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
