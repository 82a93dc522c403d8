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
