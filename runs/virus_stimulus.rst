Power-virus stimulus
====================

On the f553356 build the power-virus run drew 60.15 mW a lane and 494.9 mW at
the top, against 63.65 mW and 525.1 mW for the sustained run
(``runs/signoff_third.rst``). This record covers the new virus stimulus of
003a501 and aa3440b and its figures. All power figures rest on the typical-only
macro views and the fixed macro power, and are estimates.

Cause
-----

The old virus sent three tiles at K = 128 with no zero at all. The
multipliers were full, but everything around them was nearly idle:

- every bitmap was all ones, so the match masks, counts and picks repeated the
  same pattern from output to output
- a DPG stayed on one output for 21.3 cycles, so the output and column queues
  moved slowly
- a chunk was filled every 2,731 cycles and a tile drained every 5,461, so the
  operand port, spine, encoder, loader and drain idled most of the run

The sustained run, at 50% random zeros, turns all of these over two to four
times as fast. Its lane drew 2.7 mW more combinational and 0.8 mW more
sequential power, with the same clock power (6.62 mW) and macro power.

Candidates
----------

The multipliers must stay fully issued, and the rest of the logic works in
proportion to how often operands and tiles turn over. So we looked for the
fewest matched pairs a tile that keep every multiplier slot busy, with
operands that stay dense. Two conditions keep the slots full:

- every four-block window of the match unit holds at least ``MULTS`` matches
- every output of a column has the same match count, so the four DPGs have
  equal work on every column and cannot drift against the column stream

Zeros that the two operands place in disjoint halves of each block meet both
(``fill_virus`` in the testbench, described in the specification under
Power-virus workload). We compared candidates first by the bit toggles of an
RTL run in Verilator with toggle coverage, summed over the lane modules of all
eight lanes. These runs were made on the working tree before 003a501, with
options for zero count, K, tile count and a weight sign pattern that was then
dropped. Every candidate passed its full-rate rules.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - Candidate (zeros a block on each side, K, tiles)
     - Cycles
     - Tile cycles
     - Lane toggles a cycle
   * - Old virus (none, 128, 3)
     - 17,696
     - 5,462
     - 19,643
   * - One and one, 64, 8
     - 17,694
     - 2,048
     - 22,760
   * - Two and two, 128, 6
     - 17,696
     - 2,731
     - 26,100
   * - Two and two, 64, 12
     - 17,702
     - 1,366
     - 26,792
   * - Two and two, 64, 12, weight sign set by K parity
     - 17,702
     - 1,366
     - 26,520
   * - Sustained run (50% random zeros, 256, 5)
     - 15,549
     - 2,838
     - 33,896

The toggles rise with turnover, and K = 64 adds the drain. The sign pattern
did nothing, because the matched positions that a multiplier takes in
successive cycles do not follow K's parity. The sustained run stayed ahead.
The toggle count overstates every difference against lane power, since it
weighs a column-queue flop like a multiplier's product bit and leaves out the
clock, but it ranks the runs as the power check later did.

We took two and two zeros at K = 64 and added random data in the unused bytes
of each compressed weight slot, and 13 tiles, which brings the run to 19,068
cycles of its 20,000. Both operands are 75% dense, and we take that as the
least density that the specification's "dense random operands" allows.
Three zeros a side (62.5% dense) at K = 128 was run beside it with the
sign-off power check, to see what a fully issued stimulus outside that
definition draws.

Sign-off runs
-------------

The lane runs used the routed lane of the f553356 build::

  signoff run signoff/stc_lane.toml --only power,ir,lvs -j 4 --out build/power/lane-virus -D workload=virus
  signoff run signoff/stc_lane.toml --only power -j 4 --out build/power/lane-virus-sparse \
    -D "workload=virus +virus_zero=38 +virus_kc=2"
  signoff run signoff/stc_cluster.toml --only power,ir --record -j 4 --out build/power/cluster-virus \
    -D workload=virus -D lane_report=build/power/lane-virus/report.json

The first ran the bench of aa3440b, the second that of 003a501, whose virus
stimulus is the same. The lane runs took 73 and 67 minutes side by side, 45 of
them building the netlist simulation, and the top run 23 minutes. The lane's
virus run ended::

  PASS  lvs          7 of 7 items passed, 428 s
  PASS  power        3 of 3 items passed, 3937 s
  PASS  ir           2 of 2 items passed, 4398 s
  figures: power_mw=62.031

and its netlist simulation printed the same counts and result digest as the
RTL run that writes the stimulus file::

  INFO test virus seed 1 cycles 19068 operand beats 4291 result beats 6656
  INFO result digest b7d8a4fec7984114

The top counted each lane at that run's power. Its own cells drew 15.73 mW,
against 13.7 mW under the old virus. The drop is open under the
``stc_cluster:ir`` tool row, as before::

  PASS  power        3 of 3 items passed, 728 s
          note: each stc_lane counts with the 62.03 mW of its own run
  OPEN  ir           0 of 2 items passed, 1380 s
          fail drop/VDD: 2.103 % (at most 1.8), 14.7 mV at u_lane_4 (69.444, 133.833) [open: tool: ...]
          fail drop/VSS: 2.2087 % (at most 1.8), 15.5 mV at u_lane_6 (346.788, 134.217) [open: tool: ...]
  figures: power_mw=511.98

``make check-ir-top IR_TOP_POWER_RUN=build/power/cluster-virus
IR_TOP_LANE_REPORT=build/power/lane-virus/report.json
IR_TOP_WORK=build/checks/ir_top_virus``, which stands in for that row::

  PASS VDD: 0.975% (6.83 mV) at clkbuf_15_17__f_clk (341.496, 268.920), 743787 pins, limit 1.8%
  PASS VSS: 1.413% (9.89 mV) at u_lane_7 (485.460, 134.217), 743787 pins, limit 1.8%

The lane figures split as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14 10

   * - Run (lane figures)
     - Total
     - Internal
     - Switching
     - Combinational
     - Clock
   * - Old virus (``runs/signoff_third.rst``)
     - 60.15
     - 15.70
     - 7.88
     - 5.22
     - 6.62
   * - New virus, ``build/power/lane-virus``
     - 62.03
     - 16.38
     - 9.09
     - 6.64
     - 6.66
   * - Sustained (``runs/signoff_third.rst``)
     - 63.65
     - 17.01
     - 10.08
     - 7.89
     - 6.62
   * - Three and three zeros, ``build/power/lane-virus-sparse``
     - 64.86
     - 17.58
     - 10.72
     - 8.64
     - 6.71

All figures are in mW at TT. The totals include about 36.5 mW of fixed macro
power. The operand port's valid pin at the lane (``spn_valid``) is high 7.1%
of the new virus run and 13.4% of the sustained one.

Before and after
----------------

Power in mW and static drop at TT. The sustained runs were not repeated: its
stimulus did not change, and its figures are those of
``runs/signoff_third.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Figure
     - Before (f553356)
     - After (aa3440b)
     - Sustained (f553356)
   * - Lane power
     - 60.15
     - 62.03
     - 63.65
   * - Top power
     - 494.9
     - 511.98
     - 525.1
   * - Lane drop, ``VDD`` and ``VSS``
     - 0.385%, 0.327%
     - 0.385%, 0.327%
     - 0.385%, 0.327%
   * - Top drop, sign-off analysis
     - 2.038%, 2.140%
     - 2.103%, 2.209%
     - 2.159%, 2.265%
   * - Top drop, ``check-ir-top``
     - 0.936%, 1.370%
     - 0.975%, 1.413%
     - 0.969%, 1.450%
   * - Virus run cycles
     - 17,696
     - 19,068
     - 

The virus gained 3.1% at the lane and 3.5% at the top, but stays 2.6% under
the sustained run at both levels, so it is not the worst case and IR must be
judged at both workloads. At the top the virus now gives the higher
``check-ir-top`` drop on ``VDD``, from the top's own cells, and the sustained
run the higher one on ``VSS``. A fully issued run at 62.5% density draws
64.86 mW a lane, 4.6% over the virus and 1.9% over the sustained run. The
sustained run is not the ceiling, and the virus definition ("dense random
operands") is what holds the virus under it. ``signoff/pending`` keeps the
``virus-stimulus`` row with these figures.

The stimulus file of ``make virus-stimulus`` passes ``make check-virus-replay``
(19,068 cycles, digest ``b7d8a4fec7984114``), in the project's simulator and,
run by hand, in the sign-off command's Verilator build of the bench. The same
check failed on a copy with one changed payload beat
(``runs/checks_fail.rst``).

What failed or went unchecked
-----------------------------

- The virus stays 2.6% under the sustained run at both levels.
- The 62.5% run was made at the lane only, and its tile data is outside the
  virus definition. Its top power and drop were not measured.
- Candidates were compared by RTL toggles, and only two were taken to the
  sign-off power check.
- Glitch power is left out by the power check, so operand patterns that
  raise glitching in the multipliers were not weighed.
- The whole sign-off runs, gatesim, mutants and coverage among them, were not
  run with the new bench. ``signoff run signoff/stc_cluster.toml --only
  design,bench`` passed at 78e2912 (15 of 15 bench items), the 12 runs passed
  in the project's simulator, and the virus run passed on the lane and top
  netlists inside the power runs.
- Several runs take a different number of cycles in the project's simulator
  and in Verilator (the sustained run 15,460 against 15,549), which was so
  before this change and stays so after the time-zero fix of 78e2912. The
  virus run takes 19,068 cycles in both, and since that fix the two write the
  same stimulus on every input of every line.
