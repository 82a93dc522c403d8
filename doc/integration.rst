============================
Turaco-STC integration notes
============================

The cluster is delivered as one hard block, ``stc_cluster``, with the eight lanes
inside it. It has one clock and keeps every signal pin within the spine band of
its west and east edges. Signals route on M1 to M7. M8 and M9 carry only power,
and the die connects to them at the bump sites.

Outline
=======

These are the built figures, derived as *Turaco-STC specification*, section
"Floorplan", describes. The lane flow prints the lane's area, core and
utilization at the floorplan, and the top floorplan writes the rest to
``build/cluster/floorplan.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Lane placement area at ``PAIRS`` = 12
     - 17,190.5 um2
   * - Lane core
     - 126.360 x 252.720 um, 53.8% at the floorplan
   * - Lane outline
     - 128.520 x 254.880 um
   * - Cluster outline
     - 555.120 x 569.970 um
   * - Margins, lane edge to die edge
     - 5.184 um west, 5.400 um east, 5.130 um south and north
   * - Channel between lanes
     - 10.152 um
   * - Spine
     - y = 260.010 to 309.960 um (49.95 um tall)
   * - Keep-out
     - (115.020, 272.430) to (140.076, 297.540) um, over the VSS bump site at
       (127.560, 284.985) um
   * - Bumps
     - 120 of the 121 sites at 50 um pitch

Hand-off views
==============

``make handoff`` builds both levels if needed and collects every view from that
one build in ``build/handoff/``. None of them is committed. ``MANIFEST.csv``
in the same folder lists each file with what it is, its size and SHA-256, the
commit that collected it (marked ``-dirty`` for a changed tree), and the make
target or sign-off run folder that made it. The make target fails if any file
of ``flow/handoff.csv`` is missing or empty, or if a sign-off run folder that it
takes data from analysed another layout than the build's.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - View
     - File in ``build/handoff/``
     - Note
   * - Lane GDS, netlist, SPEF
     - ``stc_lane.gds``, ``.v``, ``.spef``
     - Routed lane, one extraction for all corners
   * - Lane abstract (LEF)
     - ``stc_lane.lef``
     - Signal pins on M5 at the south edge, supply pins on M6, obstructions
       on M1 to M6
   * - Lane timing views (Liberty)
     - ``stc_lane_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - One corner a session, written from the routed lane
   * - Cluster GDS, netlist, SPEF
     - ``stc_cluster.gds``, ``.v``, ``.spef``
     - Lanes merged into the GDS, instantiated in the netlist
   * - Cluster abstract (LEF)
     - ``stc_cluster.lef``
     - Signal pins on M4 and M6 at the west and east edges, the M8 and M9
       straps as ``VDD`` and ``VSS`` pins, obstructions on M1 to M9
   * - Cluster timing views (Liberty)
     - ``stc_cluster_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - One corner a session, the lanes timed through their own views
   * - SDC
     - ``stc_LEVEL_MODE_CORNER.sdc``
     - Both levels, ``func`` and ``shift``, SS, TT and FF
   * - IR maps
     - ``ir/ir_maps.png``
     - ``VDD`` and ``VSS`` of both levels, virus and sustained workloads
   * - Drop and power of every instance
     - ``ir/stc_LEVEL_WORKLOAD_VDD.csv``, ``_VSS.csv``, ``_power.tsv``
     - The data that the maps are drawn from, at TT
   * - Power-virus stimulus
     - ``stimulus/stc_cluster_virus.txt``
     - The stream at the cluster's ports, from ``make virus-stimulus``
   * - Switching activity of the virus run
     - ``stimulus/stc_cluster_virus_activity.tcl``, ``stc_lane_virus_activity.tcl``
     - Toggle rate and high-time share of every net, as the sign-off power
       runs read them

The power-virus stimulus goes with the views as a text file of the cluster's
ports, described under Power-virus stimulus below.

The SDC files in ``constraints/`` read a procedure from the sign-off installation to
place the port delays at the mean clock arrival. The hand-off SDC is written on
the extracted tree of each corner with that arrival resolved to a reference
register, so it reads in any timer. Each level's SDC is written from the
database and SPEF whose netlist and SPEF the folder holds, and the cluster's
from the lane views that it holds. ``make handoff-readback`` finds the
register nearest the mean arrival again on the shipped netlist and SPEF, and
fails if it is not the SDC's reference register. The SDC states its units (ps
and fF) on its first line.

Every IR and power file rests on the typical-only macro views and the fixed
macro power, and the manifest marks it as an estimate. The Liberty arcs through
the macros are estimates too.

``make handoff-readback`` opens every view once and writes
``build/readback/report.txt`` (``runs/handoff.rst``).


Clock and reset
===============

``clk`` enters on the west edge. The cluster has one clock domain, uses the
rising edge only, and has no generated or divided clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Mode
     - Frequency
     - Condition
   * - ``func``
     - 1.1 GHz
     - ``scan_en`` = 0
   * - ``shift``
     - 100 MHz
     - ``scan_en`` = 1, same ``clk`` pin

The cluster's clock tree is inside the block, and its Liberty view carries the
insertion delay from the ``clk`` pin. The die's clock must fit within the 27 ps
setup and 8 ps hold uncertainty that the cluster is closed with. On the routed
and extracted build of release 1.0 (commit 85de78a) the tree gives these
register arrivals, as the mean of early and late arrival (``make
check-clock-tree``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Registers
     - SS
     - FF
   * - Top registers, from the cluster ``clk`` pin
     - 682.0 to 696.3 ps, mean 687.0 ps
     - 416.0 to 433.6 ps, mean 422.6 ps
   * - Lane registers, from the lane ``clk`` pin
     - 374.0 to 394.0 ps, mean 380.1 ps
     - 218.7 to 236.4 ps, mean 225.1 ps

The whole sign-off runs of the same build also give a clock arrival figure at
each corner, TT included, within 6.4 ps of the means above at SS and FF:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Registers
     - SS
     - TT
     - FF
   * - Top registers, from the cluster ``clk`` pin
     - 693.4 ps
     - 524.5 ps
     - 428.2 ps
   * - Lane registers, from the lane ``clk`` pin
     - 377.6 ps
     - 280.0 ps
     - 224.6 ps

The top balances the lanes to its own registers. The eight lane ``clk`` pins
hang on a trunk of their own, which starts at the tree's first branch point and
has one driver a lane column. Each column is padded so that its pin arrival
plus the lane's own insertion delay, as the lane's timing view states it, meets
the mean arrival at the top registers at SS and at FF. The register tree is
delayed by six buffers to match. On this build each lane's registers arrive
between 0.0 and 6.9 ps after the top registers' mean at SS and between 4.6 ps
before and 0.3 ps after it at FF, against the 8 ps of the specification. The
flat timing of both levels covers both (``runs/clock_tree.rst``).

``rst_n`` is synchronous to ``clk`` and is timed as an ordinary input with the
same budget as the operand port. The cluster has no reset synchronizer, so the
die must release reset in step with ``clk``. Reset must be held low for at least
eight cycles with the clock running. Counting the first edge that samples
``rst_n`` high as edge 0, ``op_ready`` rises right after edge 8 and the first beat
can be taken at edge 9.


Pins
====

The signal pins of the release 1.0 abstract (``stc_cluster.lef``), by
interface. Every pin lies within the spine band (section "Outline") of
its edge, on M4 or M6. The budgets are those of Port timing below, in
``func``; in ``shift`` every port has 3,000 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 10 20 18

   * - Interface
     - Pins
     - Edge
     - Layers
     - y span (um)
     - Budget in ``func``
   * - Clock
     - ``clk`` in
     - west
     - M6
     - 284.944
     - see Clock and reset
   * - Reset
     - ``rst_n`` in
     - west
     - M4
     - 276.396
     - 360 ps in
   * - Operand
     - ``op_valid``, ``op_data[255:0]`` in; ``op_ready``, ``op_error`` out
     - west
     - M4, M6
     - 269.328 to 300.688
     - 360 ps in, 450 ps out
   * - Result
     - ``res_ready`` in; ``res_valid``, ``res_last``, ``res_lane[2:0]``,
       ``res_data[255:0]`` out
     - east
     - M4, M6
     - 264.588 to 306.576
     - 360 ps in, 450 ps out
   * - Scan
     - ``scan_en``, ``scan_in[124:0]`` in; ``scan_out[124:0]`` out
     - west
     - M4, M6
     - 261.132 to 308.880
     - ``scan_en`` held low; ``scan_in`` and ``scan_out`` hold only

Pin positions are the mean of each pin's shapes in the abstract. The
abstract's readback (``runs/release_1_0.rst``) counts 774 signal pins, 512 on
the west edge and 262 on the east.


Port timing
===========

Port budgets count from the mean clock arrival at the cluster's port registers.
Every port except ``clk`` and the scan ports is registered next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Mode
     - Budget for the die
   * - Inputs (``op_``, ``res_ready``, ``rst_n``)
     - ``func``
     - Up to 360 ps of the cycle before the pin
   * - Outputs (``op_ready``, ``op_error``, ``res_``)
     - ``func``
     - Up to 450 ps of the cycle after the pin
   * - All ports
     - ``shift``
     - 3,000 ps before inputs and after outputs

The port budgets assume a ``BUFx2_ASAP7_75t_R`` driver on every input and a
10 fF load on every output. In ``func`` the setup check to ``scan_out`` is
dropped, because that port carries chain data only in ``shift``. Its hold check
stays.


Power
=====

The supply nets are ``VDD`` and ``VSS``. Bumps alternate ``VDD`` and ``VSS`` on a
50 um grid centred on the spine, with no bump above the monitor keep-out. The
cluster's M9 straps run north to south and its M8 straps east to west, a
``VDD``/``VSS`` pair of 2.0 um straps every 8.33 um, so that one pair lies centred
on every bump column and row. A bump's 16 um pad covers one or two M9 straps of
its net, and the IR analysis feeds each of them at points 2 um apart under the
pad (``signoff/stc_cluster.sources.toml``, written by
``flow/cluster/bump_sources.py``).

Below the mesh, M7 straps every 10 um join M8 to the lanes' M6 supply pins and
the spine's rails, and each lane column has one more strap of a net within
0.4 um of its centre line, where the multiplier rows draw most
(``runs/top_ir.rst``). The mesh covers 72% of M8 and M9 over the whole
cluster, which leaves no room for die signals over the block.

The top floorplan writes the fed bump sites, with their nets and coordinates, to
``build/cluster/bumps.tcl`` and their count to ``build/cluster/floorplan.rpt``.
Every site of the grid is fed except the one under the keep-out, so 120 of the
121 sites carry a bump.

The static IR limit for the cluster is 1.8% at power-virus power, measured from
the bumps to the lanes' supply pins. The lanes use 0.6% more inside, so the
cluster as a whole stays within 2.4%, which is 3% at 1.25 times power-virus
power. The die's own drop above the bumps is not part of this budget.

The figures below are those of the release 1.1 build (``runs/k5_clean_third.rst``),
at TT, with each lane counted at its own run's power. The sustained workload
draws 2.5 to 2.6% more than the power virus, so IR is judged at both.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level and workload
     - Power
     - ``VDD`` drop
     - ``VSS`` drop
     - Limit
   * - Lane, power virus
     - 62.46 mW
     - 0.369%
     - 0.313%
     - 0.6%
   * - Lane, sustained
     - 64.06 mW
     - 0.368%
     - 0.313%
     - 0.6%
   * - Cluster, power virus
     - 516.06 mW
     - 1.233%
     - 1.258%
     - 1.8%
   * - Cluster, sustained
     - 529.10 mW
     - 1.263%
     - 1.289%
     - 1.8%

Of a lane's power, 36.5 mW is the fixed macro power. The cluster's worst
points lie on the centre line of the third lane column, over ``u_lane_2``
(``VDD``) and ``u_lane_6`` (``VSS``). ``make check-ir-top``, which spreads each
lane's current over its pin shapes, gives 0.864% and 1.176% at the virus
power. All power and IR figures are estimates on typical-only macro views.


Power-virus stimulus
====================

``make virus-stimulus`` writes ``build/stimulus/stc_cluster_virus.txt``. It is
the ``virus`` run of ``tb/stc_tb.sv`` on the RTL, with the seed and plusargs of
the sign-off bench (``+test=virus +period_ns=0.909``, seed 1). The sign-off
power analysis simulates the same bench run on the netlists, so this is the
port stream whose activity gave the power and IR figures. Its netlist runs
printed the same cycle count, beat counts and result digest
(``b7d8a4fec7984114``) as the RTL run that writes the file. The specification
describes the operands and how the run and its tiles are timed at the ports
(Power-virus workload). The file holds the whole run, from power-up with its 20
reset cycles to the end of the 300-cycle wait after the last result beat:
19,068 cycles, 4,291 operand beats taken and 6,656 result beats.

The file has one line a cycle, with the fields separated by single spaces.
Lines that start with ``#`` are comments, and the first two name the run and
the fields. Line c holds the inputs that are driven at the falling edge of
cycle c, which rising edge c + 1 registers, and the outputs as they stand at
that falling edge. Rising edge c is at (c - 0.5) x 0.909 ns and falling edge c
at c x 0.909 ns. Before line 1 every input is low.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 12 52

   * - Field
     - Port
     - Width
     - Direction
     - Radix
   * - 1
     - cycle
     - 
     - 
     - decimal, from 1
   * - 2
     - ``rst_n``
     - 1
     - in
     - binary
   * - 3
     - ``op_valid``
     - 1
     - in
     - binary
   * - 4
     - ``op_data``
     - 256
     - in
     - hexadecimal, 64 digits, bit 255 first
   * - 5
     - ``res_ready``
     - 1
     - in
     - binary
   * - 6
     - ``scan_en``
     - 1
     - in
     - binary
   * - 7
     - ``scan_in``
     - 125
     - in
     - hexadecimal, 32 digits, bit 124 first
   * - 8
     - ``op_ready``
     - 1
     - out
     - binary
   * - 9
     - ``op_error``
     - 1
     - out
     - binary
   * - 10
     - ``res_valid``
     - 1
     - out
     - binary
   * - 11
     - ``res_lane``
     - 3
     - out
     - decimal
   * - 12
     - ``res_last``
     - 1
     - out
     - binary
   * - 13
     - ``res_data``
     - 256
     - out
     - hexadecimal, 64 digits, bit 255 first

``rst_n`` is low for lines 1 to 20, and ``op_ready`` first rises at line 30.
``res_data`` is unknown (``x``) in line 1, because the four-state run starts
the registers unknown. A file written by Verilator, which the sign-off command
uses, is the same but for that field. ``scan_en`` and ``scan_in`` stay low.

The stream is cycle-exact and must be applied in the cycle that each line
names, from the same reset. The cluster is deterministic, so with these inputs
``op_ready`` follows the file in every cycle. A beat is taken at the rising
edge after a line that has ``op_valid`` and ``op_ready`` both 1. While
``op_ready`` is low the file holds the beat unchanged, which is the case in
11,382 of its cycles, because the virus is bound by compute and not by the
port. A replay must not retime beats with a ready handshake of its own. If
``op_ready`` ever differs from the file, the replay has slipped (for example
by a different reset length) and the rest of the stream is void.
``res_ready`` is held high from line 3, so the result port never stalls.

Results are checked at the ports from line 3 on. In every line, ``op_ready``,
``op_error`` and ``res_valid`` must equal the file, and in a line with
``res_valid`` 1 so must ``res_lane``, ``res_last`` and ``res_data``. The file's
result beats are the ones that the writing run checked against the testbench's
own reference sums. ``op_error`` stays 0 throughout.

``make check-virus-replay`` runs the testbench from the file. It drives every
input from the file, holds the outputs to the file as above, checks each
result against its own reference, keeps the full-rate and cycle rules of the
virus run, and fails on a beat that the file drops or changes before
``op_ready`` takes it. It passes only if the run passes and prints the cycle
count, beat counts and result digest of the run that wrote the file.

Switching activity
------------------

The sign-off power check writes the activity it computed power from to
``activity/activity.tcl`` in its run folder: ``build/signoff/stc_lane/`` and
``build/signoff/stc_cluster/`` for the whole runs, and
``build/power/lane-virus/`` and ``build/power/cluster-virus/`` for the runs of
``runs/virus_stimulus.rst``. Each line sets one pin's toggle rate, in
transitions a second, and the fraction of the run that it is high, averaged
over the whole run from time zero. The lane's file holds the pins of the routed
lane netlist in ``u_lane_0``, whose power the lane run counts, and the top's
those of the routed top netlist. The IR analysis of each run reads that run's
power, so these files are the activity behind the IR maps.


Monitor keep-out
================

A 25 x 25 um keep-out is reserved in the spine's west half for the die's voltage
and thermal monitor. It is centred on the bump site nearest the middle of the
spine's west half, and that site has no bump. The keep-out holds no cluster cell,
and no cluster wire or strap uses M1 to M7 inside it. The cluster's M8 and M9
straps pass over it. The monitor and its wiring belong to the die.

Its corners and its ``VSS`` site are in the table of section "Outline",
snapped to the site and row grid.


Scan
====

The cluster has full scan with mux-D scan flops. Each lane has ``LANE_CHAINS``
(C) = 15 chains and the top has five, so ``scan_in`` and ``scan_out`` are
8C + 5 = 125 bits wide, all on the west edge. Bit i*C + j is chain j of lane i,
and bits 8C to 8C+4 are the top's chains. Each chain holds at most 1,600 flops,
and the chains of a level are balanced within 5%.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Level
     - Chains
     - Flops
     - Flops a chain
   * - Lane (each of eight)
     - 15
     - 22,720
     - 1,514 or 1,515
   * - Top
     - 5
     - 6,931
     - 1,386 or 1,387

- Shift runs at 100 MHz with ``scan_en`` high. Every clock gate is open while
  ``scan_en`` is high.
- Capture uses ``clk`` with ``scan_en`` low.
- The 104 macros are not on the chains and have no built-in self-test.
- No test patterns are delivered with the block.


Estimates
=========

The kit's SRAM and regfile views are typical-only. Timing through the macros uses
them with a 10% derate at every corner, so every slack that involves a macro is
an estimate. Power counts each macro at a fixed 2.5 mW (single-port) or 3.0 mW
(regfile) at full rate, so every power and IR figure is an estimate too.


Known limits
============

- Release 1.0 stops a lane until reset when a second configuration follows a
  pending one before the tile that applies it has closed its first chunk: a
  configuration inside a tile and another before the next tile starts, or one
  between tiles and another inside the next tile's first chunk. With release
  1.0 the die must send configuration packets between tiles only, one between
  two tiles. Release 1.1 removes the limit (*Turaco-STC ECO flow notes*).
- The power-virus stimulus draws 2.6% less than the sustained workload, so the
  die's IR budget should take the sustained power as the worst: 64.06 mW a
  lane and 529.10 mW for the cluster on the release 1.1 build.
- The macros' views are typical-only, so every slack through a macro and every
  power and IR figure is an estimate.

Open items
==========

The RTL is frozen at 3baf568. Release 1.0 is commit 85de78a: from a clean
checkout of it, ``make signoff`` gives SIGNOFF PASS at both levels with every
own check passing, the sign-off command's release runs pass at both levels,
and ``make handoff`` writes the views above (``runs/release_1_0.rst``).
Release 1.1 is commit d9aadac, the release-1.0 lane with the K5 ECO: from a
clean checkout of it, ``make signoff`` gives SIGNOFF PASS at both levels
with every own check passing, the sign-off command's release runs pass at
both levels, and ``make handoff`` and ``make handoff-readback`` pass
(``runs/k5_clean_third.rst``). The items below are open, and the misses
among them stand in ``signoff/pending``.

- Lane mutants 90 and 96, which change no output for any allowed input.
- The configuration sequence above, with release 1.0.
- The power virus is not the highest-power workload, as above.
