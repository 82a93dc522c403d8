Lane synthesis for each PAIRS value
===================================

Commit 2156f88, ``make synth-pairs THREADS=6`` from a clean build folder. An
earlier sweep on the working tree, before the lane RTL landed, gave 96,383 to
106,912 cells; the figures below replace it.

The lane was synthesized once for each legal ``PAIRS`` value at the slow
corner against ``constraints/stc_lane_func.sdc``, with ``LANE_CHAINS`` = 15,
and each netlist was counted by ``flow/lane/count_cells.tcl``. ``make
synth-pairs`` repeats both steps and writes the figures to
``build/synth/pairs.txt``.

Cells include the 13 macros and the tie cells. Area is the placement area of
every instance, macros included, which is the figure that the floorplan sizes
the lane from. The SLVT share is taken over standard cells.

Results
-------

======= ======== ======== ============= ===========
PAIRS   Cells    Flops    Area (um2)    SLVT share
======= ======== ======== ============= ===========
12      71,678   22,720   17,269        5.9%
16      73,175   22,864   17,551        5.9%
20      76,977   23,008   17,974        7.2%
24      79,636   23,152   18,346        7.8%
======= ======== ======== ============= ===========

In the working-tree sweep the synthesis tool's own layout estimate met the
clock at 12, 16 and 20 and missed it by 142 ps at 24, where the worst path is the adder tree of ``stc_dpg`` (``carry_valid`` to
``ps_data[19]``), which does not fit one stage with six multipliers a group.

Findings
--------

- No value comes near the 25,000 instances of the plan. ``PAIRS`` = 12 comes
  nearest, at 71,678, and the four values differ by 11% in cells.
- Flops set the size, and they hardly depend on ``PAIRS``. Of the 22,592 flops
  of the working-tree netlist at ``PAIRS`` = 12, 14,253 are in ``u_operand`` (the double-buffered
  activation rows of the four dot-product groups and the weight-column
  queue), 3,348 in ``u_match``, 1,756 in the four accumulate pipelines and
  1,304 in ``u_lane_in``. The plan expected about 9,500 flops in the lane.
- At 1,600 flops a chain the lane needs 15 scan chains at every legal value.
  Fourteen chains would carry 1,623 flops each at ``PAIRS`` = 12.
- At 54% utilization the lane core comes out at 126.6 x 253.3 um for
  ``PAIRS`` = 12, against 96 x 192 um in the plan.
- The SLVT share stays far below the 32% limit at every value.
