Cluster scan shift and IR maps of both workloads
================================================

Two own checks were added for the routed cluster: a shift simulation through
every chain at the cluster scan ports, and drop maps of the sustained workload
beside those of the power virus. Both ran on the routed lane and the routed top
of the flow at b19baf0 (top ``final.*`` written before the tree bound of
92c70b7), in a separate worktree with its own build folder, at four threads.

Scan shift through every cluster chain
--------------------------------------

``make check-scan-cluster`` reads ``build/cluster/final.v`` and
``build/lane/final.v``. Cells without pins (taps, fillers, decaps) are dropped
from run-time copies, since they have no model. The trace follows each of the
125 cluster chains from ``scan_in[k]`` through buffers, inverters, top scan
flops and lane chains to ``scan_out[k]``. It fails on a fork, an open link, a
loop, a chain that comes out on another port, a lane chain that is not on
exactly one port (``scan_in[i*15 + j]`` for chain j of lane i), or a scan flop
left off the chains.

A flat run with the routed lane netlist under all eight lanes
(``make check-scan-cluster-flat``) passed as well, but took 18 min 48 s, nearly
all of it building the simulation (14 min 53 s on the placed top earlier). The
check therefore shifts in two parts, which together take 35 s:

- The routed lane netlist alone, all 15 chains, with the lane testbench.
- The routed top netlist, with each lane replaced by 15 shift registers of the
  lengths and output polarities that the trace found and the lane run
  confirmed. Every one of the 125 chains is shifted at the cluster ports, so
  the top's own five chains, its buffers on the lane links and the ``clk`` and
  ``scan_en`` pins of every lane are simulated at gate level. A lane chain
  whose ``scan_en`` pin is anything but 1 at an edge loses its contents.

Both parts apply a pattern of L + 20 bits and compare every bit that reaches
the port, and require the port to be still unknown one edge before the first
bit can arrive.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Part
     - Chains
     - Result
   * - lane netlist (93,473 cells)
     - 15 chains of 1,506 or 1,507 flops, 22,592 in all, 1,526 or 1,527
       bits compared on each, 3,034 shift cycles
     - pass
   * - top netlist (26,759 cells)
     - 120 lane chains as above and five top chains of 1,386 or 1,387 flops
       (6,931), 190,167 bits compared, 3,034 shift cycles
     - pass

.. code-block:: text

   scan trace: stc_lane: 93473 cells, 22592 scan flops, 15 chains of [1506, 1507] flops
   scan trace: chain 59: 1506 flops, output true, through u_lane_3[14]
   scan trace: chain 120: 1387 flops, output inverted, through 1387 top flops
   scan trace: 125 chains, 187667 flops (6931 top, 8 x 22592 in stc_lane), table in build/checks/scan_cluster/chains.txt
   scan_lane: PASS, 15 chains, 3034 cycles
   scan_cluster: PASS, 125 chains, 190167 bits compared, 3034 cycles

The flat run printed the same figures:

.. code-block:: text

   scan_cluster: PASS, 125 chains, 190167 bits compared, 3034 cycles

Each bad input is a sed script in ``tests/cases/scan_cluster/`` that edits a
copy of the routed top netlist at the scan flop of ``u_decoder.op_error``, the
1,225th flop of top chain 121.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bad input
     - Command
     - Result
   * - ``open_si.sed``, the flop's ``SI`` pin left open
     - ``sed -f tests/cases/scan_cluster/open_si.sed build/cluster/final.v > build/checks/scan_open_si/final.v``,
       then ``make check-scan-cluster SCAN_CLUSTER_TOP=build/checks/scan_open_si/final.v SCAN_CLUSTER_WORK=build/checks/scan_open_si``
     - exit 2 in the trace: ``chain 121 after 1224 flops (net _00778_) reaches 0 scan inputs or outputs``
   * - ``tied_se.sed``, the flop's ``SE`` pin tied low, which the trace
       does not look at
     - the same with ``scan_tied_se``
     - exit 2 in the top simulation: chain 121 known at edge 1,385, before its
       first pattern bit, and 689 of 1,406 bits wrong

IR maps of the sustained and power-virus workloads
--------------------------------------------------

Power and IR are judged by the sign-off command on the bench run that
``[power] workload`` names, the power virus in both configurations. The run is
now given as ``test=$workload``, with ``workload = "virus"`` in ``[vars]``, so
the sign-off run is unchanged and ``-D workload=sustained`` gives the sustained
run's power and drop:

.. code-block:: text

   signoff run signoff/stc_lane.toml --only power,ir,lvs -j 4 --out build/ir/lane-sustained -D workload=sustained
   signoff run signoff/stc_cluster.toml --only power,ir -j 4 --out build/ir/cluster-sustained \
     -D workload=sustained -D lane_report=build/ir/lane-sustained/report.json

At the top each lane counts with the power of a lane run, and the command takes
that run only if it read the lane GDS that the top places. A run of power and
IR alone does not read the GDS, so the lane's sustained run adds ``lvs``, which
does. The top names that run through ``lane_report`` (the ``report`` key of the
lane's ``[[macro]]``). Left empty, as in sign-off, it takes the best lane run
under ``build/signoff``.

``make check-ir-maps`` makes the sustained runs and reads the power-virus runs
of ``make signoff`` (``build/signoff/stc_lane`` and ``build/signoff/stc_cluster``).
``checks/ir_maps/ir_maps.py`` reads ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of each run, takes the drop of every instance pin from
the 0.7 V supply of the typical corner (or from ground), and prints the worst
of each rail and workload. It fails on a missing file, a line that does not
parse, a drop over the level's ``ir_drop_pct`` (0.6% in the lane, 1.8% at the
top), runs of one level that read different layouts, or a top run whose lanes
do not count the power of the lane run of the same workload. The picture has
one row a level and rail and one column a workload, and both maps of a row
share one colour scale, from zero to the worse of the two.

The script was run once on each bad input in ``tests/cases/ir_maps/``, which
are small run folders of three instance pins a rail. Each run pairs the bad
folder, as the sustained run, with ``good``, which passes on its own:

.. code-block:: text

   make check-ir-maps-lane IR_MAPS_LANE_VIRUS=tests/cases/ir_maps/good IR_MAPS_LANE_SUSTAINED=tests/cases/ir_maps/CASE

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Bad input
     - Result
   * - ``good``
     - none
     - exit 0, ``ir maps: PASS``
   * - ``over_limit``
     - one VDD pin at 0.6898 V
     - exit 2, ``FAIL lane VDD sustained: drop 1.457% exceeds 0.6%``
   * - ``unparsed``
     - one VDD pin with the voltage ``n/a``
     - exit 2, ``FAIL .../unparsed/ir/VDD.voltage.csv:3: cannot read ...``
   * - ``missing``
     - no ``VSS.voltage.csv``
     - exit 2, ``FAIL .../missing/ir/VSS.voltage.csv: missing``
   * - ``other_layout``
     - a report whose ``final.def`` digest differs
     - exit 2, ``FAIL lane: the runs did not read the same layout (build/lane/final.def)``

Results
~~~~~~~

The sustained run of the lane on the routed lane was started four times. The
first three runs were stopped from outside the run (the third with exit 143,
SIGTERM) before their power check ended. The fourth passed ``lvs`` (7 of 7
items) and was still building the bench on the lane netlist after 32 minutes
when this record was written, and the power-virus run of ``make signoff`` had
not reached its drop check either. No drop figure of either workload is therefore given here, and no
picture is committed. The top's sustained run was not started, because it needs
the lane's sustained run. ``make check-ir-maps`` makes both sustained runs and
the picture once the sign-off runs of both levels exist.

The one lane run that ended on its own, the power-virus run at the start of
this work, stopped while building the bench on the lane netlist
(``Verilator threw signal 9``): the machine's memory ran out while other builds
ran beside it. The build takes about 10 GB and 20 minutes.

Not covered
-----------

- The scan check's default form simulates the lane netlist once. The eight lane
  copies are the same module, and the top run covers every lane's scan ports
  and its ``clk`` and ``scan_en`` pins, but only the flat form
  (``make check-scan-cluster-flat``, 19 minutes) shifts all eight netlists at
  once.
- The scan check is a zero-delay run. Hold on the scan links is the sign-off
  timing's job in the shift mode.
- The IR maps rest on the typical-only macro views and on the fixed macro power
  of the specification (2.5 mW a single-port macro, 3.0 mW a bank), which
  counts the same in both workloads. Every drop figure is an estimate, and the
  sustained maps overstate the macros' share.
- Power is averaged over each whole bench run, with no ``from_ns`` or ``to_ns``
  window, so the sustained figure includes the first fill and the last drain.
- The maps show instance supply pins only. Grid nodes without an instance are
  not drawn.
