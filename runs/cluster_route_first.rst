First cluster route
===================

The top was taken from its legalized placement through the clock tree,
routing and the final database on commit 19c8850, with four threads. The
lane views were written from the placed lane (``LANE_VIEW_SOURCE`` at its
default), so every figure that crosses a lane pin is an estimate. Slack is at
SS for setup and at SS and FF for hold, with the SDC's uncertainty and 5%
derates.

Lane clock pin load
-------------------

The first tree was built on the views as written. The placed lane has no
clock tree, so its view gives the ``clk`` pin the load of every register
clock pin behind it, 3,490 fF a lane. The tree builder buffered those eight
pins in long chains::

  [INFO CTS-0017]     Max level of the clock tree: 118.
  [INFO CTS-0901]  Latency 1995.2 - 2243.2 ps, skew 248.0 ps, largest slew at a register 4510.8 ps, wire 13804 um

A routed lane drives its tree from one root buffer. For this run we used a
copy of the placed views in ``build/lane/views_trial`` whose ``clk`` pin
loads the input of a BUFx16f (2.26 fF at SS, 2.71 fF at FF), with every other
arc unchanged. The stages were run by hand with ``LANE_LEF`` and ``LANE_LIB``
pointed at that copy, in the same order as ``make cts-cluster route-cluster
final-cluster``. The copy is not part of the flow. Views written from the
routed lane have a real pin load and need no such step.

========================= ================= =================
Figure (tree as built)    Placed views      Root buffer load
========================= ================= =================
Tree levels               118               12
Buffers                   562               633
Latency (builder)         1,995 to 2,243 ps 396 to 403 ps
Skew (builder)            248.0 ps          6.7 ps
Largest register slew     4,511 ps          35.5 ps
========================= ================= =================

The first run also stopped in the lane report after the tree, on a scripting
error that has been fixed since.

Clock tree
----------

The tree runs from the west ``clk`` pin along the spine, with a 25 ps bound
on skew and 60 ps on register clock slew. The lane view states zero insertion
delay, so each lane pin was balanced to the mean arrival at the top
registers (``build/cluster/reports/cts_lanes.rpt``)::

  slow: mean top register arrival 389.4 ps
  slow: u_lane_2/clk 394.5 ps, with the lane tree 394.5 ps, +5.1 ps from the mean
  fast: mean top register arrival 249.7 ps
  fast: u_lane_0/clk 253.7 ps, with the lane tree 253.7 ps, +4.0 ps from the mean

Before repair setup missed by 47.3 ps (TNS -236.0 ps) and hold by 65.5 ps at
SS and 44.7 ps at FF. The worst hold path is the ``op_data[70]`` pin
register, which the tree clocks 34 ps after the mean arrival that the input
budget counts from (423.0 against 389.4 ps at SS)::

  Startpoint: op_data[70] (input port clocked by clk)
  Endpoint: u_op_in.pin_data[70]$_DFF_P_
  Corner: slow
          -65.5   slack (VIOLATED)

Repair added 18 buffers for slew and 685 hold buffers, and setup repair
resized 8,243 cells. After it setup was +40.1 ps and hold +7.6 ps.

Routing
-------

Global routing on M2 to M7 with a 0.25 capacity adjustment ended with no
overflow after seven extra iterations. 76 gcell edges were above the adjusted
capacity, all with free tracks::

  [INFO GRT-9011] Tightest area (369.4, 258.8) (371.6, 261.1) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.
  [INFO GRT-0018] Total wirelength: 606658 um

Repair on the global routes added 555 buffers and 417 hold buffers. Detailed
routing went from 2,100 violations in its first iteration to none in the
sixth, and the router's check on the filled layout found none. The script
also reads every signal wire on M1 to M7 against the keep-out box and found
none inside it.

Final timing
------------

After extraction of the top (the lanes are timed through their views)::

  cluster final: setup 113.7 ps (TNS 0.0), hold 25.2 ps (TNS 0.0) at slow
  cluster final: setup 276.0 ps (TNS 0.0), hold 9.8 ps (TNS 0.0) at fast

The worst setup paths are the ``res_data`` output registers against the
450 ps output budget. The worst hold path at FF runs inside the result
gather. 30 lane output pins (``drn_data[16]`` and ``drn_data[56]`` of every
lane) exceed the 320 ps slew limit by up to 1.5 ps, because the lane drives
its outputs with no transition limit.

Figures
-------

=================================== ===========================
Figure                              Value
=================================== ===========================
Setup WNS, TNS (SS, extracted)      +113.7 ps, 0.0 ps
Hold WNS (SS, extracted)            +25.2 ps
Hold WNS (FF, extracted)            +9.8 ps
Register latency (SS, extracted)    307.3 to 376.7 ps
Register latency (FF, extracted)    192.7 to 231.9 ps
Skew, derated, no CRPR (SS, FF)     69.4 ps, 39.2 ps
Global route overflow               0
Router violations                   0
Top cells, fill and taps aside      25,774 (1.3% SLVT)
Run time, clock tree                26 s
Run time, routing                   58 s
Run time, final timing              9 s
=================================== ===========================

What was not checked
--------------------

- The lane views come from the placed lane, with zero insertion delay and a
  hand-set ``clk`` pin load. Balancing to a real lane tree of about 300 ps
  is untried, and the top must be rebuilt on views from the routed lane.
- The GDS merge of the routed top with the lane is untried, because
  ``build/lane/final.gds`` is not built from this commit.
- Shift mode was not timed, and the sign-off timing, power, IR, DRC and LVS
  checks were not run.
- The 30 slew violations at the lane outputs are left for the lane.
