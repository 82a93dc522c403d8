=========================
Turaco-STC design reviews
=========================

The architecture was reviewed against the requirements alone before any design
work, and each fault below was shown on a worked case. The design carries every
fix. A second review, of the specification, found four more cases, which are
listed after the first table.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Filling a chunk took longer than computing it. Activation packets went
       to one lane at a time and 8 bitmap beats became 64 bitmap writes, so a
       chunk filled in about 800 cycles against about 520 of compute, and a tile
       took about 3,300 cycles against 2,200.
     - high
     - Activation beats rotate over the lanes. A bitmap beat goes ahead of each
       eight value beats and is written beside them. Each DPG holds two rows,
       which halves weight reads. The loader gets one slot in two, and each lane
       has a four-beat input buffer. Fill is about 400 cycles.
     - Reference model report (fill, compute and port share for each
       ``PAIRS``), sustained run
   * - R2
     - Partial sums crossed the tile hand-over. The fastest DPG started tile
       t+1 before the lane swapped buffers and added into finished results.
       With short tiles (K = 64 at 60 to 75% zeros) the first sums of tile t+2
       also read tile t before its drain.
     - high
     - Each partial sum carries its tile bit. A DPG starts a tile on a buffer
       only when that buffer's drain has finished. The drain clears valid bits
       as it reads.
     - Short run (K = 64, 75% zeros, unequal rows), stall run (``res_ready``
       low for 5,000 cycles)
   * - R3
     - An output with no matched pair (zero row or column, disjoint bitmaps)
       returned the bank word of tile t-2, or an unknown word after reset.
     - high
     - The drain sends zero for an accumulator whose valid bit is clear.
     - Zeros run, including the first two tiles after reset
   * - R4
     - The first bank map put rows m and m+4 in one word, so a row-major drain
       needed 512 reads a tile. It took 97% of the tile at 50% zeros and 8,401
       cycles against 8,192 with dense operands, so the power-virus run lost
       its four accumulates a cycle.
     - high
     - Map changed to half = n[0], bank = {m[1:0], n[1] ^ m[2]},
       word = {t, m[3:2], n[4:2]}. Forwarded sums skip their bank read. The drain
       is budgeted at 60% of the tile.
     - Sustained and virus runs check drain time and four accumulates a cycle,
       bank assertion in ``stc_merge``
   * - R5
     - A configuration overtook data sent before it. K = 256 followed by K = 64
       changed the lanes while they were on chunk 2, so a tile ended early or
       never reached its count.
     - high
     - Configuration travels the spine in stream order and takes effect at a
       tile start.
     - Config run
   * - R6
     - Macro power was counted twice for IR. The kit's Liberty already gives
       about 3 mW per clock pin (the regfile has two), so each macro counted 5.6
       or 9.1 mW and a lane's macros about 100 mW instead of 36.5 mW.
     - high
     - Power and IR read copies of the macro views with the internal power
       removed, and the fixed macro power is added to each instance.
     - Power report of the virus run shows each macro at 2.5 or 3.0 mW
   * - R7
     - Synchronous reset missed flops behind closed clock gates. A spine stage
       kept a valid beat through reset, and after reset every lane captured it
       and returned a credit that the top never counted. Gated configuration
       registers were never reset.
     - medium
     - The internal reset is ORed into every clock-gate enable.
     - Reset run with every spine stage full, four-state reset simulation,
       lane bench ``lastword`` run (a lane reset at each of 32 offsets across
       the end of a drain)
   * - R8
     - At ``PAIRS`` = 24 the single-port line memories needed 384 slots per
       chunk against 367 cycles of compute, so the scaled limit of 1,467 cycles
       could not be met.
     - medium
     - Two rows per DPG bring the slots to 256 per chunk (70% at 24).
       ``PAIRS`` stays 12 to 24.
     - Reference model report for each ``PAIRS``
   * - R9
     - About 9,500 flops a lane did not fit four chains of 2,000, and the lane
       is about 35,000 instances at ``PAIRS`` = 16, not 25,000.
     - medium
     - Chains of at most 1,600 flops, their number set from the trial
       synthesis. The lane outline is derived from the trial synthesis.
     - Cell count table of the trial synthesis for each ``PAIRS``, scan check
       script
   * - R10
     - Four back-to-back regfile pairs stack to 112 um against an 88 um north
       half of the lane.
     - medium
     - Two columns of two pairs (33.4 x 56 um) in the north half.
     - Floorplan check script, placed layout picture

The review also recomputed and found sound the pin counts on the lane's spine
edge and the top's edges, the tracks past the keep-out (about 460 wires against
910), the top port budgets with registered ports, the macro read stage with its
10% derate, and window underfill near 1%.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Configuration took effect one tile early with short tiles. At K = 64,
       with tile A computing and tile B already loaded, a configuration meant
       for tile C was applied at B's start.
     - high
     - A configuration binds to the first chunk that follows it in the stream
       and applies at the tile start on that chunk or later. A second
       configuration replaces the first until that chunk starts filling, and
       after that holds the stream until the first is applied.
     - Config run (K = 64 with A, B, configuration, C, and K = 128 with
       ``res_ready`` held low)
   * - C2
     - The drain waited for a last partial sum that zero data never produces.
       With padded column 31 and rows 0, 4, 8 and 12 all zero, DPG 0 never
       emitted and the lane hung.
     - high
     - Every DPG sends exactly one end-of-tile marker per tile, with or without
       a partial sum.
     - Zeros run (that tile, then a normal tile)
   * - C3
     - Uneven row density costs about 6% of throughput, not 2%. Two rows hold
       64 nonzeros with a deviation of 5.7, so a pass takes 256 cycles with a
       deviation of about 23. The slowest of four DPGs runs 24 cycles over the
       mean per pass, about 116 cycles a tile.
     - medium
     - The column queue (``COLQ``) is sized from the cycle model with
       independently random rows, which chose eight entries. Its flops are
       counted in the lane area and scan budgets.
     - Reference model ``COLQ`` sweep, sustained run
   * - C4
     - The top's IR analysis had no fixed macro power, so about 292 mW of lane
       macro power could be missing from it.
     - high
     - No change to the limits. The top counts each lane at its own run's
       power, which includes the lane's 36.5 mW of macro power, so the lane's
       run must finish before the top's. ``make signoff`` runs them in that
       order.
     - The case held. The first whole top run started while the lane's run
       was still going, counted every lane at 0 mW and read 1.21% of drop from
       the top cells alone (``runs/full_pass.rst``). Run after the lane's
       power-virus run, the top counted each lane at 60.15 mW, 36.5 mW of it
       macros, for 495 mW in all with the 292 mW of lane macros once. Its drop
       of 4.54% on VDD and 5.02% on VSS missed the top's 1.8%
       (``runs/signoff_pass.rst``). The top grid was then strengthened twice,
       and with the lane centre straps and the denser M8 and M9 mesh the
       sign-off drop reads 1.19% and 1.21% (``runs/top_ir.rst``).


Closure findings
================

Closing the sign-off runs found five more cases. They change no architecture
and the RTL stays frozen, so they were not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - The power-virus run sent all-ones bitmaps, which leave the match and
       compaction logic idle. It drew 60.15 mW a lane against 63.65 mW for the
       sustained run, so IR judged at virus power understated the worst load.
     - medium
     - The virus sends 75% dense operands whose zeros never meet, so every
       output matches four positions a block and the multipliers stay fully
       issued while tiles turn over faster. It still draws 2.6% less than the
       sustained run, so IR is judged at both workloads.
     - ``virus`` run, the power runs of ``runs/virus_stimulus.rst``,
       ``check-ir-maps`` and ``check-virus-replay`` (``runs/release_1_0.rst``)
   * - K2
     - The top's M7 straps every 10 um fell up to 4.4 um from a lane's centre
       line, so each lane pin's current ran along thin M6 to reach them, and
       the M8 and M9 mesh of 1.6 um pairs carried most of the rest. The top
       dropped 2.04% and 2.14% against 1.8%.
     - high
     - An M7 strap of each net beside every lane's centre line, and 2.0 um M8
       and M9 pairs six to a bump pitch.
     - Top sign-off ``ir``, ``check-ir-top`` (``runs/top_ir.rst``,
       ``runs/release_1_0.rst``)
   * - K3
     - The lane clock pins were balanced at SS, but the far lanes are reached
       with more wire, whose delay does not scale down at FF like cell delay,
       so lanes 3 and 7 arrived 12.5 ps late at FF against 8 ps.
     - medium
     - The lane pins hang on a trunk of RVT inverters of their own, padded per
       column for both corners.
     - ``check-clock-tree`` (``runs/clock_tree.rst``,
       ``runs/release_1_0.rst``)
   * - K4
     - A lane's drain could show ``drn_last`` in its first reset cycle, and
       no run could see it, because the top resets its result logic first.
     - low
     - No change to the design. A lane bench checks the drain port through
       resets at the end of a drain.
     - ``lastword`` run of the lane bench (``runs/mutant_tests.rst``)
   * - K5
     - A configuration sent inside a tile, followed by another before the next
       tile starts, stops the lane until reset. The second waits at the head of
       the lane's input buffer for the first to be applied, which needs the
       next tile's first chunk, queued behind it. The review of the fix (C2
       below) showed the same stop for a configuration between tiles and a
       second one inside the next tile's first chunk.
     - high
     - Release 1.1: a configuration beat never waits. A second copy holds a
       beat taken while the chunk that applies the pending copy is filling,
       and any other beat replaces the pending copy (*Turaco-STC ECO flow
       notes*).
     - ``cfgtile`` run of both benches, which stops on release 1.0
       (``runs/k5_test.rst``), and the release 1.1 sign-off runs


Review of the K5 fix
====================

The changed specification, the RTL plan and the model change were reviewed
before the RTL change by a reviewer with no part in them, who worked the cases
below through all three and ran the patched lane in a scratch bench. No case
gave a hang or a wrong result in the planned RTL. The cases that showed no
fault were back-to-back configurations (two to four) at every point of a tile,
a configuration 0 to 40 cycles after the previous beat against every phase of
the chunk close, one in the first cycle after reset, K swinging between 64 and
256 both ways, the drain stalled for 20,000 cycles, and a 69-chunk stream that
wraps the chunk counters four times. An exhaustive check of the configuration
logic against the binding rule over 9,167,006 sequences found no mismatch.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - After reset, configurations of K = 64 and K = 256 and then a chunk. The
       interface said the second goes to the second copy, which gives K = 64,
       while its rules, the model and the RTL give K = 256. A mutant built as
       written failed 1,092,480 of the exhaustive sequences.
     - medium
     - The second copy is left out of the interface, where it cannot be seen,
       and the specification states when it is used: while the chunk that
       applies the pending copy is filling, from its first beat to its close.
     - ``cfgpair`` run of both benches, model test of a configuration
       inside a tile's first chunk
   * - C2
     - A configuration between tiles and a second one inside the next tile's
       first chunk, between its activation and weight packets. Release 1.0
       stops with the second beat at the buffer head. The integration notes'
       rule for release 1.0 allowed this sequence.
     - high
     - The planned RTL passes it. K5 and the release-1.0 limit are widened to
       this case.
     - ``cfgchunk`` run of both benches
   * - C3
     - Nothing in the plan ran the RTL. The new model tests cannot hang, and
       one passes on the release-1.0 model. The cluster bench's ``config`` run
       sends configurations between tiles only, so the second copy was never
       exercised.
     - medium
     - Bench runs of the sequences in both benches, with a bound on cycles.
     - ``cfgtile``, ``cfgchunk``, ``cfgpair`` and ``cfgrace`` runs of both
       benches
   * - C4
     - The host rules said configuration is sent between tiles, yet configuration
       timing defined its outcome inside a tile. A bench written from the
       interface could not tell whether that stimulus is legal.
     - medium
     - A configuration packet may come between any two packets.
     - Interface, host rules
   * - C5
     - Port comments of ``stc_lane_in.sv`` and ``stc_lane_ctrl.sv``, the
       integration notes, the README and ``signoff/pending`` still described
       the fault as open.
     - low
     - Brought to the fix with it. The comments are part of the patch.
     - None
   * - C6
     - The winning rule read as if configurations applied at earlier tiles
       took part, the K = 128 example bound the second configuration before
       the tile start instead of at it, and the width of ``pend_seq`` had no
       reason.
     - low
     - Reworded, and the specification derives the 4-bit difference.
     - None


Runs and checks
===============

The runs named above are runs of the testbench ``tb/stc_tb.sv``, chosen with
``+test=NAME``. There are twelve: ``sustained``, ``virus``, ``reset``,
``stall``, ``short``, ``zeros``, ``config``, ``malformed``, ``extreme``,
``gate``, ``midreset`` and ``fill``. The ``gate`` run makes each tile wait for
the drain of its buffer while one group per lane holds the oldest weight
column, so it tests R2 and C3 at the edges of the queue.

The ``cfgtile`` run covers K5. Each case sends a K = 128 tile with a
configuration between its two chunks and, in all but the first case, a
second one before the next tile. Tiles at the new K follow with no
configuration of their own and are checked against the bench's model of the
configuration rules. The cases change K from 128 to 64 and 256, hold the
results back, leave the port idle before the next tile and name only half of
the lanes in the second configuration. A case that does not finish within
its cycle limit ends the run with an error that names the tile and beat
waited for.

Three more runs cover the review of the fix. ``cfgchunk`` sends a
configuration between tiles and a second between the activation and weight
packets of the next tile's first chunk, in both packet orders and for all six
changes of K among 64, 128 and 256 (C2). ``cfgpair`` sends two to four
configurations back to back after reset, at a tile boundary, inside a tile and
before a tile's last chunk, and the last one must win (C1). ``cfgrace`` sends
the configuration 0 to 40 cycles after the previous chunk's last beat, so that
its pop falls before the chunk closes, in the closing cycle and after it,
with results held back in stretches (C3). The sign-off bench allows twelve
runs at most, so ``config`` runs with ``cfgtile``, ``cfgchunk`` and
``cfgpair`` in one entry, and ``fill`` with ``cfgrace``.

The lane bench ``tb/stc_lane_tb.sv`` drives the lane's own ports and has five
runs, ``lastword``, ``cfgtile``, ``cfgchunk``, ``cfgpair`` and ``cfgrace``. The
cluster's reset reaches the top three edges before the lanes, so the top cannot
see what a lane's drain port does in its first reset cycles. The ``lastword``
run resets the lane at each offset from sixteen words before the end of a drain
until after its last word, and holds ``drn_valid``, ``drn_last`` and
``spn_credit`` low while the lane is in reset. The lane's sign-off
configurations run it as an extra bench. The lane's ``cfgtile``, ``cfgchunk``,
``cfgpair`` and ``cfgrace`` runs repeat those cases on the spine and drain
ports, with drain credits held back in some. Both benches take their clock,
random draws, payload packing, reference sums, configuration model and verdict
from one include, ``tb/stc_tb_common.svh``.

The floorplan check script is ``flow/check_floorplan.tcl``, which holds both
levels to the floorplan and scan rules. The placed lane is also checked by
``flow/lane/ci_checks.tcl`` for its macros, supply pins, constraints and
unconstrained endpoints.

The runs made so far gave the results below. The other cases wait for their
runs on the final netlists and the routed design.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - ID
     - Result
     - Record
   * - R1
     - A chunk fills in 419 cycles against 699 of compute at ``PAIRS`` = 12
       (418 against 527 at 16). The sustained run's tile cycles at 12, against
       a limit of 2,933, are in the README's table of targets.
     - ``runs/model.rst``, sustained run
   * - R4
     - The drain takes 505 cycles in the model (18% to 29% of the tile) and at
       most 482 cycles in the sustained run. In the virus run tiles at K = 64
       with four matches a block follow each other every 1,366 cycles, as
       their matched pairs give at 12 a cycle, and drain in 505 (37%).
     - ``runs/model.rst``, sustained and virus runs
   * - R7
     - In the ``lastword`` run 16 of 32 lane resets cut a drain short and 16
       came after its last word. The drain and credit ports stayed low in every
       reset, and the tile after the last reset drained whole and correct.
     - ``runs/mutant_tests.rst``
   * - R8
     - The line port no longer limits any value, but fill does. ``PAIRS`` = 24
       misses its limit (1,771 against 1,467 cycles), because the operand port
       needs about 402 cycles to fill a chunk against 367 of compute.
       ``PAIRS`` = 20 fails: the model gives 1,777 cycles with its ten-cycle
       credit loop and 1,705 with the eight-cycle loop of the RTL, and the RTL
       built with ``PAIRS`` = 20 takes 1,731 to 1,765 cycles over eight seeds
       against the limit of 1,760.
     - ``runs/model.rst``, ``runs/port_figures.rst``
   * - R9
     - The lane synthesizes to 70,959 to 78,856 cells and 22,592 to 23,024
       flops over the legal ``PAIRS`` values, about three times the estimate.
       ``PAIRS`` = 12 is used, with 15 chains of about 1,510 flops and a core
       of about 126 x 253 um.
     - ``runs/synth_pairs.rst``, ``runs/lane_place_first.rst``
   * - C3
     - ``COLQ`` = 8 gives a drift loss of 2.2% at ``PAIRS`` = 16, and two entries
       fail the limit.
     - ``runs/model.rst``
