Tests for the surviving lane mutants
====================================

The lane's sign-off run on the f553356 build passed its mutant bars at 29 of 30
and 17 of 20 (``runs/signoff_third.rst``). Mutant 10 changes only power in
functional mode. Three control mutants survived every run with no test aimed at
them, as its ``mutants.csv`` shows::

  90,control,survived,,"rtl/stc_match.sv:247: u_match.g_dpg[1].cur_spent stuck at 0 in '!cur_spent', in the logic of u_match.g_dpg[1].stay_at"
  96,control,survived,,"rtl/stc_loader.sv:66: u_lane_in.wgt_ready stuck at 1 in 'wgt_valid && wgt_map && wgt_ready', in the logic of u_loader.take_wmap"
  109,control,survived,,"rtl/stc_drain.sv:172: g_accum[0].u_accum.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_drain.drn_last"

We worked out from the RTL what each one changes at the ports. Mutant 109 shows
at the lane's drain port and now has a test. Mutants 90 and 96 change no
output for any input that the specification allows, so no test can catch them.
The sign-off command's own proof gave up on both within its 20 s limit (empty
``proofs/proof90.log`` and ``proof96.log``). The RTL is unchanged.

Mutant 109: the last drain word meets a reset
---------------------------------------------

The mutant takes the reset off ``drn_last`` alone. ``drn_last`` then loads
``read_last`` at the lane's first reset edge. If the read of word 255 returns in
that cycle, the port shows ``drn_last`` high for one cycle while the lane is in
reset, against the lane port table in ``interface.rst`` (``drn_valid`` and
``drn_last`` are low while the lane is in reset).

The cluster bench cannot see this. At the top the reset reaches the result
gather three edges before the lanes (the reset timing in ``spec.rst``), so the
drain pin registers in ``stc_result`` are held in reset in that cycle, and a
word's last flag is only stored with its valid bit. Nothing reaches
``res_last``, even with a reset shorter than the interface allows. The cluster
bench also has the twelve runs that the sign-off command allows at most, and
may not reach inside the design.

The test is therefore a bench of the lane itself, ``tb/stc_lane_tb.sv``, which
``signoff/stc_lane.toml`` runs as an extra bench. Its ``lastword`` run works as
follows.

- It sends K = 64 tiles at 70% zeros in the lane's spine format, a
  configuration beat first, against the four spine credits, and checks every
  drain word and its ``drn_last``. It returns one drain credit a word.
- From word 240 of each tile it waits 0 to 31 cycles and then holds ``rst_n``
  low for ``READY_DELAY`` cycles, so the 32 resets land at every offset across
  the end of the drain.
- The lane registers ``rst_n`` at its pin and once more before use, so
  ``drn_valid``, ``drn_last`` and ``spn_credit`` are required low from the
  second edge that samples ``rst_n`` low until that reset has passed both
  registers.
- It fails if no reset cut a drain short or none came after a whole drain,
  so that the sweep always straddles the last word. A final tile then drains
  whole.

On the design the run passes in 24,771 cycles (0.6 s)::

  INFO 16 tiles cut by the reset, 16 drained before it
  BENCH PASS

Written by hand into a copy of ``stc_drain.sv``, the mutant failed the run once,
at the single offset where the last word meets the reset, and the sign-off
command's mutant 109 failed it the same way::

  BENCH FAIL drn_last not low while the lane is in reset (cycle 9647)

Mutant 90: a spent output in the match window
---------------------------------------------

``stay_at[w]`` is ``!cur_spent && block + w <= cur.top``, and the mutant drops
``!cur_spent`` in DPG 1. ``cur_spent`` is ``!cur.any || spent``. In both cases
the second term is already false, so ``stay`` is the same in every state
reachable from reset.

- An output with no match enters the output queue only when it closes the tile
  (``gen_push``), so ``cur.last`` is set and ``spill`` is clear. With
  ``cur_spent`` the window starts at stream block 8, which without a spill
  counts no match, so ``run0`` to ``run3`` are 0 and ``stay`` takes
  ``stay_at[4]``. Its top block is 0, and ``block + 4 <= 0`` is false.
- ``spent`` is set only at an issue that retires the current output with a
  spill and a new block past ``nxt.top``. In that edge ``block`` loads
  ``new_block[2:0]``, which is greater than ``nxt.top``, and ``nxt`` becomes
  the head. ``spent`` and ``block`` change only at an issue, and a filled queue
  entry is never rewritten, so while ``spent`` is set ``block > cur.top`` holds,
  and ``block + w <= cur.top`` is false for every ``w``.

We also proved this by k-induction on ``stc_match`` alone, outside the flow,
with SymbiYosys on a scratch copy whose two clock gates were replaced by the
enables they stand for. The copy asserts, for every DPG after a first reset,
the invariants above and that ``stay`` with the mutant's ``stay_at`` equals
``stay`` whenever the head entry is valid. All 44 assertions passed in base
case and induction at depth 3 in 21 s. With the ``new_block[2:0] > nxt.top``
term taken out of ``spent``, a bounded run failed the invariant on ``block``
and the ``stay`` assertion within five cycles, so the proof is not vacuous.

Mutant 96: a bitmap beat the loader is not ready for
----------------------------------------------------

The mutant drops ``wgt_ready`` from ``take_wmap``, so a weight bitmap beat at
the head of the input buffer loads ``wmap`` and sets ``fill_busy`` while the
loader is not ready for it: no chunk buffer is free, the chunk is closing, or
its weights are all taken. The buffer still pops on the true ``wgt_ready``, so
the beat stays at the head until it is taken.

- ``wmap`` is read only when a value beat is taken. The spurious load writes the
  same beat that the real take writes later, and no value beat can be taken
  while the bitmap beat is at the head.
- ``fill_busy`` goes high early only while the bitmap beat waits at the head,
  and the real take sets it in both designs. ``stc_lane_ctrl`` reads it in
  ``cfg_seq`` when a configuration beat is taken, which cannot happen while
  the head holds a bitmap beat, and to clear ``pend_open``. The mutant can clear
  ``pend_open`` early, and the design clears it in the cycle after the real
  take under the same condition, since ``fill_seq`` only moves at
  ``fill_done``. ``pend_open`` is read only through ``cfg_ready``, when a
  configuration beat is at the head.
- The beat after a bitmap beat is always one of its group's eight value beats,
  because the decoder sends nine beats a group and ends a weight packet only
  after a group's last beat. A configuration beat reaches the head at least
  eight pops later, when both designs agree again.
- A bitmap beat can also sit at the head while the lane is in reset, and the
  mutant loads it into ``wmap``, which has no reset. After the reset the first
  weight beat is again a bitmap beat, which reloads ``wmap`` before any value
  beat is taken.

The mutant is therefore equal at every lane output for every stream that the top
can send, since all of them keep the nine-beat groups. At the lane's own ports it shows only for a configuration beat
directly behind a bitmap beat, which breaks the nine-beat groups of the lane
interface.

The run
-------

The run was made at a88b86b (RTL 3baf568) with
``signoff run signoff/stc_lane.toml --only bench,mutants -j 4 --out
build/so_mut``. Both checks passed, the mutants check in 685 s. The draw is the
same 50 mutants as in the third pass, and no mutant that was caught before
survives. Mutants 102 and 107 were caught by ``extreme`` here and by ``short``
in the third pass, so both runs fail on them::

  PASS  bench        15 of 15 items passed, 263 s
  PASS  mutants      2 of 2 items passed, 685 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release

  109,control,caught,stc_lane_tb.test=lastword,"rtl/stc_drain.sv:172: g_accum[0].u_accum.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_drain.drn_last"

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Third pass (f553356)
     - a88b86b
   * - All
     - 29 of 30
     - 29 of 30
   * - Control
     - 17 of 20
     - 18 of 20
   * - Survivors
     - 10, 90, 96, 109
     - 10, 90, 96

The cluster bench, which shares ``tb/stc_tb.sv`` but not the lane bench, was run
at the same commit with ``signoff run signoff/stc_cluster.toml --only bench -j 4
--out build/so_cluster_bench`` and passed 15 of 15 items in 93 s. A lane run of
``lock``, ``design`` and ``coverage`` at the same commit passed ``design`` (14 of
14 items) and ``coverage`` (833 of 833 lines and 319 of 319 branches). Its
``lock`` failed on both limits files, which main changed after this clone was
taken (f06c491).

A configuration inside a tile
-----------------------------

Reading ``stc_lane_ctrl`` for mutant 96 showed a case that the configuration
timing of ``interface.rst`` leaves open. A configuration sent inside a tile
binds to the next chunk, but applies only at the next tile start. Once that
chunk has started filling, a second configuration waits at the head of the
input buffer until the first is applied. If the second one is sent between
tiles, the next tile's first chunk, whose start would apply the first copy, is
behind it, so the lane stops for good and only a reset frees it.

A scratch run of the lane bench, not committed, sent a K = 128 tile with a
configuration between its two chunks and another after its second chunk, then
a K = 64 tile. After 30,000 cycles the lane had drained the first tile (256
words) and taken 4 of the second tile's 105 beats, one spine buffer's worth,
and no more. The cluster bench sends no configuration inside a tile, and the RTL
is frozen, so the case stands as an open item in ``signoff/pending``.

What was not checked
--------------------

- An extra bench does not count at a release. A ``--release`` run judges the
  lane at 17 of 20 control mutants, with 109 a survivor again, which still
  meets its bar.
- Mutant 90 was proved equal in ``stc_match`` alone, not in the whole lane,
  and the proof is a scratch run that is not in the flow. Mutant 96 rests on
  the argument above. A scratch attempt to prove it on the input buffer, the
  loader and the lane control together, with the nine-beat groups as an
  assumption, did not finish in 30 minutes.
- The lane bench runs one seed at K = 64 and returns drain credits at once.
  Like the cluster bench it runs in Verilator under the sign-off command and
  not in the simulator.
- ``gatesim`` was not run. The lane bench was run by hand on the lane's
  synthesized and final netlists of the f553356 build, as flattened by that
  build's sign-off run, from three random starts and from all ones, and passed
  all eight runs, in 4 to 5 s each on the synthesized netlist and 29 to 38 s on
  the final one.
- Other draws (``--seed``) were not run.
