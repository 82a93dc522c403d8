First lane placement
====================

Run on the working tree of 2026-12-20, ``PAIRS`` = 12, ``LANE_CHAINS`` = 15,
``make ci-flow legalize-lane`` with five threads.

The lane ran from its synthesized netlist through floorplan, power grid, scan
swap, timing-driven global placement, scan stitch and legalization in about
90 seconds. All CI checks passed on the stitched database.

Scan enable
-----------

The flow was first shaken out on a small stand-in lane of 7,600 cells. After
timing-driven global placement the ``scan_en`` net had 3 sinks left, because
the virtual repair inside the placer had buffered it (``rebuffer1``,
``rebuffer2``). The stitch step then built its own tree under those buffers,
so ``scan_en`` no longer had a tree of its own.

We now set ``dont_touch`` on ``scan_en`` before placement and clear it at the
stitch, which builds the tree by location.

=========================== ====================== ======================
                            Before                 After
=========================== ====================== ======================
``scan_en`` sinks at stitch 3 (placer buffers)     every SE pin
Tree on the full lane       not built              1 root, 38 row and
                                                   866 leaf buffers
=========================== ====================== ======================

Figures
-------

============================== =================
Figure                         Value
============================== =================
Synthesized instances          70,959
Lane core                      126.1 x 252.7 um
Utilization at the floorplan   53.9%
Utilization after legalization 61.0%
Scan chains                    15 (1,507 and 1,506 flops)
Global placement overflow      0.0991
Worst slack (SS, ideal clock)  -53.0 ps
Total negative slack           -96.3 ps
Failing endpoints              7
============================== =================

Report lines from ``build/lane/reports/legalize_timing.rpt``::

  worst slack max -53.0
  tns max -96.3
  Startpoint: u_match.g_dpg[0].sel_base[0]$_DFF_P_
  Endpoint: u_match.g_dpg[0].act_byte[23]$_DFF_P_

The worst path is the byte select of ``stc_match`` from ``sel_base`` to
``act_byte``. Its logic takes 746 ps, and the last gate, an INVx1, drives
18.8 fF of wire at 204 ps of slew, which costs 80 ps. The next endpoints miss
by 17.7 ps (``u_merge.a_word`` to ``u_drain.credits``) and 16.3 ps. This flow
stage runs no timing repair. A trial ``repair_timing -setup`` on the legalized
database closed every endpoint (worst slack +31.6 ps), so we read the miss as
a sizing and wire problem and not as an RTL one.

What was not checked
--------------------

- Slack is at placement with ideal clocks and estimated wires. No clock tree,
  routing or extraction has been run on the lane, and the trial repair above
  is not part of the flow.
- Hold misses by up to 10 ps on the scan inputs of the spine pin registers
  (``u_lane_in.pin_entry``), where each QN feeds the next SI over a short
  wire. Hold repair is left to the stage after the clock tree.
- Outputs reach up to 354 ps of slew at the port (``drn_data[63]``), because
  the SDC sets no transition limit on outputs.
