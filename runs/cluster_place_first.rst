Cluster placement
=================

The top was placed from its synthesized netlist (lanes as black boxes) with
the lane's abstract and SS timing view written from the legalized lane, with
ideal clocks in both.

The first run, on the working tree before the lane RTL landed, missed setup by
212.0 ps (TNS -4,677.5 ps). Almost all of it came from paths that start at a
lane's last chain flop and end at a ``scan_out`` port, against the 450 ps
output budget of functional mode. Those ports carry data only while
``scan_en`` is high, and shift mode times them at 10 ns. Without them the
worst path missed by 13.2 ps in the result gather.

We dropped the functional-mode setup check to ``scan_out`` in
``constraints/stc_cluster_func.sdc``, with its reason, and kept hold. The run
below is commit 2156f88, ``make views-lane synth-cluster legalize-cluster
THREADS=6`` from a clean build folder.

Report lines from ``build/cluster/reports/place_timing.rpt``::

  worst slack max 8.3
  tns max 0.0
  worst slack min 6.6

The worst setup path was then ``scan_in[117]`` to ``u_lane_7/scan_in[12]``, an
input timed in functional mode against its 360 ps budget, 819 ps at the lane
pin. After the lane RTL changes of 7788a7a the same path missed by 38.2 ps.
``scan_in`` reaches only the SI pins of the first chain flops, which ignore it
while ``scan_en`` is low, so its functional-mode setup check was dropped too
(commit 7644a8a, ``make legalize-cluster THREADS=8`` in a fresh clone). The
worst path is now the ``rst_n`` pin to the result lane register at the east
edge, 835 ps against 841 ps required::

  worst slack max 5.4
  tns max 0.0
  worst slack min -2.9

The hold miss is the ``op_data`` pin register with an ideal clock and no hold
repair yet.

========================= ================= ================ ================
Figure                    First run         2156f88          7644a8a
========================= ================= ================ ================
Worst setup slack (SS)    -212.0 ps         +8.3 ps          +5.4 ps
Total negative slack      -4,677.5 ps       0.0 ps           0.0 ps
Worst hold slack (SS)     +11.2 ps          +6.6 ps          -2.9 ps
Global placement overflow not recorded      0.099            0.099
Top cell area             not recorded      4,866 um2        4,864 um2
Die                       586.2 x 601.3 um  556.4 x 571.1 um 555.1 x 570.0 um
========================= ================= ================ ================

The floorplan check passed 23 of 23 rules on the placed top and 13 of 13 on
the lane (``make check-floorplan-cluster check-floorplan-lane``).

What was not checked: the lane's timing view comes from a placed lane with an
ideal clock, so paths into the lanes rest on estimates. No clock tree, IR
analysis or routing has run at the top, and the early sign-off run of this
database is recorded in ``runs/README.rst`` only.
