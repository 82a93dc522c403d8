Lane placement with setup repair
================================

Commit 2156f88, ``make legalize-lane THREADS=6`` from a clean build folder,
``PAIRS`` = 12, 15 scan chains.

The lane placed on the RTL as committed first missed setup by 53.0 ps over
seven endpoints (``runs/lane_place_first.rst`` gives the earlier runs). The
worst path ran from ``u_match.g_dpg[0].sel_base[0]`` to an operand byte
register through 746 ps of logic, and its last INVx1 drove 18.8 fF of wire.
The next two endpoints missed by 17.7 ps (merge word to drain credits) and
16.3 ps. A trial ``repair_timing -setup`` on that database closed every
endpoint, so we read the miss as sizing and wire load, not logic depth.

We added ``repair_timing -setup`` after ``repair_design`` in the legalization
stage. The RTL is unchanged.

Report lines from ``build/lane/reports/legalize_timing.rpt``::

  worst slack max 22.0
  tns max 0.0
  Startpoint: u_match.g_dpg[0].act_byte[1]$_DFF_P_
  Endpoint: g_dpg[0].u_dpg.product[15]$_DFF_P_

The worst path is now the 8x8 multiplier of group 0, a chain of MAJx2 cells
ending at 820 ps against a required 882 ps.

========================= ================ ================
Figure                    Before (working  After (2156f88)
                          tree, PAIRS 12)
========================= ================ ================
Worst setup slack (SS)    -53.0 ps         +22.0 ps
Total negative slack      -96.3 ps         0.0 ps
Failing endpoints         7                0
Global placement overflow 0.099            0.098
Utilization, legalized    61.0%            61.2%
Lane core                 126.1 x 252.7 um 126.6 x 253.3 um
========================= ================ ================

What was not checked: clocks are ideal and wires estimated from placement. No
clock tree, routing or extraction has run on the lane, hold was not reported at
this stage, and outputs still have no transition limit in the SDC.
