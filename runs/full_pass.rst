First full pass to GDS
======================

Both levels were built from their sources to GDS in a separate build folder at
eight threads, with ``make build/lane/final.gds`` and then ``make
build/cluster/final.gds build/cluster/bump_sources.toml``, first on commit
92c70b7 and then, from the lane's routing stage on, on commit 9189b7a, which
adds the lane input port buffers. The lane took about 7 minutes from synthesis
to GDS and the top 5 to 12, most of it in the GDS merge. Every slack rests on
the typical-only macro views and is an estimate.

Lane
----

An earlier lane at the same RTL, built before the scan stitch was mended,
failed two sign-off checks on one cause. The stitch took each scan output off
its tie buffer but left that buffer and its net, which kept the port's name in
the DEF. A netlist written from the DEF then joined the last chain flop to the
tie cell::

  FAIL  structure    5 of 6 items passed, 166 s
        fail drivers: 15 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
  FAIL  equiv        5 of 6 items passed, 2845 s
        fail registers: 4 of 22592 registers' next states differ from the synthesised netlist: u_lane_in.entries[0][194], ...

The four registers read ``pin_entry[194]``, the last flop of chain 14, whose
output had become the shorted net. The stitch now removes the tie cell, the
port buffers and their nets once nothing else reads them, as the top's stitch
already did. The final lane netlist was then proved equal to the RTL by the
equivalence job (``make eq-lane EQUIV_DB=build/lane/final.odb``).

The whole sign-off run of the 92c70b7 lane then failed one electrical item,
which its slack, routing, LVS and equivalence checks had not::

  FAIL  electrical   12 of 13 items passed, 4333 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: spn_valid

Synthesis folds the synchronous reset of the ``spn_valid`` pin register into an
AND gate at the port. The routing stage now gives every input port that reaches
logic other than a register or buffer a buffer of its own, which took
``spn_valid`` and ``drn_credit``. That run was stopped after 85 minutes, once
the fix was in, and its later checks were not read.

Stacked macros now stand 0.48 um apart, which the first routing trial
(``runs/lane_route_first.rst``) had shown to clear the M4 spacing markers
between them. Detailed routing reached no violation in its fifth iteration.

================================ ============== ============== ==============
Figure                           43951b4        92c70b7        9189b7a
================================ ============== ============== ==============
Cells after routing, fill aside  not counted    93,307         93,249
Clock tree cells                 2,562          2,659          2,659
Hold buffers                     11,631         10,828         13,146
Utilization, routed              65.6%          65.5%          64.8%
Global route, tightest gcell     107%           109%           108%
Router violations                7              0              0
Setup WNS, SS, extracted         +34.5 ps       +30.2 ps       +40.0 ps
Hold WNS, SS, extracted          +20.0 ps       +30.7 ps       +29.1 ps
Hold WNS, FF, extracted          +6.1 ps        +9.7 ps        +10.6 ps
================================ ============== ============== ==============

The first column is the first routing trial (``runs/lane_route_first.rst``),
with abutted macro stacks and 8 ps of hold margin.

Hold repair now keeps 12 ps above zero, since extraction took 2 to 4 ps off the
8 ps of the first trial. Most hold buffers still sit on scan and data inputs
of the pin registers, which the tree clocks later than the mean arrival that
the input budgets count from.

Top
---

The top was built on views written from the routed lane, one corner a
session. The lane view states its clock tree delay as arcs against the slew
at ``clk``. The tree stage read them at 40 ps of slew: 324.4 ps at SS and
207.5 ps at FF.

A first top missed hold at FF by 0.0 ps after extraction, on
the scan link from ``u_spine.s2_data[143]`` into ``u_result.pin_data[314]``.
Its hold repair had kept 5 ps, and now keeps 12 ps as the lane does. Its
register skew came to 31.4 ps at SS after extraction, against 25 ps that the
builder was held to, so the top's bound is now 20 ps.

============================== ============== ============== ==============
Figure                         92c70b7, first 92c70b7        9189b7a
============================== ============== ============== ==============
Hold margin, skew bound        5 ps, 25 ps    12 ps, 20 ps   12 ps, 20 ps
Top cells, fill aside          not counted    26,187         26,440
Setup WNS, SS, extracted       +83.0 ps       +116.5 ps      +109.0 ps
Hold WNS, SS, extracted        +16.1 ps       +31.0 ps       +31.4 ps
Hold WNS, FF, extracted        -0.0 ps        +9.0 ps        +2.8 ps
Hold buffers                   not counted    2,133          2,406
Global route, tightest gcell   not recorded   102%           98%
Router violations              0              0              0
============================== ============== ============== ==============

The first column is a top built on views of a lane routed from the working
tree before 92c70b7. The skew bound of 20 ps did not bring the top's register
skew down: it came to 33.5 ps at SS on the 9189b7a build (below).

The tree builder balances each lane clock pin to the view's early clock tree
arc, the lane's earliest register, and not to the lane's mean register
arrival. The tree stage's own report adds the late arc, so it reads the lanes
late by 37 to 51 ps at SS. The clock tree check below measures the offset
against the mean of the lane's routed registers.

No signal wire crosses the keep-out on M1 to M7, which the route stage reads
from the wires themselves. The GDS merge found every cell but the three kit
memories, which have no layout::

  stream: stc_lane merged from build/lane/final.gds, (0,0;128.52,254.88)
  stream: 284 cells below stc_cluster, empty: fakeram7_256x32, fakeram_256x64, fakeregfile_64x64


Outline and cell counts
-----------------------

The lane outline comes from the synthesized cell area at 54% utilization and a
height of twice the width. The top outline follows from the lane, the 10 um
channels and the 50 um spine. These are the figures that RTL freeze is to
state, once the change that the top's gate-level runs call for is made.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane (``stc_lane``)
     - Top (``stc_cluster``)
   * - Outline
     - 128.520 x 254.880 um
     - 555.120 x 569.970 um
   * - Cells after synthesis
     - 71,549
     - 18,612 and 8 lanes
   * - Flops
     - 22,592
     - 6,931
   * - Cells after routing, fill and taps aside
     - 93,249 and 13 macros
     - 26,440 and 8 lanes
   * - Utilization at the floorplan, routed
     - 53.8%, 64.8%
     - spine only
   * - Scan chains
     - 15 of 1,506 or 1,507 flops
     - 5 of 1,386 or 1,387 flops

The whole cluster holds 8 x (93,249 + 13) + 26,440 = 772,536 instances after
routing, fill and taps aside, with 104 macros. The plan's figure of about
212,000 was an estimate before synthesis. Each lane came to about three times
its planned 25,000 instances, because the double-buffered operand rows and the
column queue that hold the throughput target cost about 14,000 flops a lane
(``runs/synth_pairs.rst``). The cell figures are from commit 9189b7a.

Sign-off runs
-------------

Whole runs of the sign-off command were started on the 9189b7a build, the lane
first and the top 50 minutes later, each with ``--record``. The top ran on
commit 2fe5f58, which adds only documents and the ``[[crossing]]`` entry below
to 9189b7a. Their verdicts at the time of writing:

========== ============================================ ============================
Level      Passed                                       Failed or unfinished
========== ============================================ ============================
Lane       lock, design, size, structure, grid,         failed: electrical, ir;
           placement, crossings, bench, lvs, coverage,  unfinished: mutants and the
           equiv, rtl, routing, macros, parasitics,     project checks
           slack, corners, power, exceptions, clocks,
           constrained, sdc, drc, gatesim
Top        lock, rebuilt, size, structure, design,      failed: electrical, gatesim;
           equiv, crossings, rtl, placement,            unfinished: drc, levels,
           parasitics, slack, corners, grid, power,     goals, faults, record
           lvs, macros, coverage, ir, bench, routing,
           exceptions, clocks, constrained, sdc,
           mutants
========== ============================================ ============================

The lane's gate-level runs passed on the synthesized and the final netlist,
and the sustained run gave the same tile count there as on the RTL::

  PASS  drc          3 of 3 items passed, 9431 s
  PASS  gatesim      24 of 24 items passed, 9453 s
  FIGURE tile_cycles 2838

Neither run gave a verdict, and ``runs/signoff.csv`` was not written, since
both were stopped unfinished when this pass ended. ``antenna`` is N/A at both
levels, because the kit has no antenna rules.

The lane misses one electrical item. The scan enable tree, which the scan
stitch builds and the repairs then extend, ended 8.4 ps over the slew limit on
29 pins after extraction::

  FAIL  electrical   11 of 13 items passed, 6228 s
          fail slew/func/SS: 29 pins over; worst u_operand.g_row_dpg[0].g_pass[0].g_row[1].g_half[1].u_row_gate.u_icg/SE 0.3284 ns (at most 0.32), ...

The routing stage now repairs slew with 10% of margin.

The lane's static drop under the virus workload misses its 0.6% share of the
IR budget on both rails::

  FAIL  ir           0 of 2 items passed, 8141 s
          fail drop/VDD: 0.73286 % (at most 0.6), 5.13 mV at clkbuf_leaf_89_clk (106.758, 234.63)
          fail drop/VSS: 0.73 % (at most 0.6), 5.11 mV at clkbuf_leaf_89_clk (106.758, 234.36)

The worst point is a clock leaf buffer in the north half, between the regfile
columns, where the accumulate pipelines and their clock leaves are densest.
The lane grid has M5 and M6 straps 5.4 um apart over 18 nm M1 and M2 rails.
The drop map was not read in this pass, so where the drop builds up is not
known yet. A denser strap pitch over the accumulate channels is the first fix
to try.

The top misses three checks:

- ``crossings``, in a first top run that was lost to memory, took the 120
  lane scan inputs as asynchronous, because the func SDC drops their setup
  check. They are listed as static in func mode, and the second run passed.
- ``electrical`` found 21 cluster ports joined to lane scan pins with no
  buffer. The top's routing stage now buffers every port that meets anything
  but a register or buffer, inputs and outputs.
- ``gatesim`` failed every run of the synthesized and final netlists at the
  first clock edge::

    %Error: stc_dpg.sv:120: Assertion failed in stc_tb.dut.u_u_lane_0.g_dpg[1].u_dpg.a_carry_used: 'assert' failed.

  From a random or all-ones start the top's reset pipeline drives each lane's
  ``rst_n`` high for the first cycles, so the lane assertions, held off only
  while ``rst_n`` is low or unknown, judge state that was never reset. The
  fix is in the RTL's simulation-only code: hold each lane assertion off until
  the lane has seen ``rst_n`` low. It was not made before the end of this
  pass, so the RTL is not frozen yet.

The top's power and IR passed, but they count each lane at 0 mW. The top run
reached them before the lane's run had finished, and the command then counts
a hardened block at what its Liberty states, which is nothing::

  note: the power of stc_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The 13.4 mW of the top's own cells gave 1.07% of drop on ``VDD`` and 1.21% on
``VSS``, against 1.8%. With the lanes' power added the drop will be several
times that. This is the second review's case 4 seen in a run, and the top's
power and IR must be run again after the lane's run.

Fixes after the runs
--------------------

The top with buffered input ports was rebuilt on commit ec0d0d9 and checked
with ``--only electrical``; the outputs then failed in turn (ten lane scan
outputs). With those buffered too, on commit 2b1317c, the electrical check of
the top passed::

  PASS  electrical   13 of 13 items passed, 834 s

The lane with the slew margin and the top on its views were rebuilt from the lane's routing stage on 3eebf0d.
The lane then ended at +40.0 ps of setup and +9.6 ps of hold at FF, the top at
+105.1 ps and +12.4 ps, and the lane's electrical and slack checks passed::

  PASS  electrical   13 of 13 items passed, 1464 s
  PASS  slack        36 of 36 items passed, 1470 s
  figures: period_ns=0.909 setup_slack_ns=0.048562 hold_slack_ns=0.005639

The same checks of the top on this build passed too::

  PASS  electrical   13 of 13 items passed, 513 s
  PASS  slack        36 of 36 items passed, 514 s
  figures: period_ns=0.909 setup_slack_ns=0.11872 hold_slack_ns=0.011861

What was not run or not finished
--------------------------------

- The sustained workload's power and IR, at either level. Two tries were
  stopped to keep memory for the whole runs, so the IR maps of both workloads
  are not compared.
- The top's power and IR after a finished lane run.
- A whole run of either level on the fixed flow.
