========================
Turaco-STC specification
========================

Turaco-STC is a dual-side sparse INT8 tensor-core cluster in ASAP7. It is one of
128 clusters on a training and inference accelerator and runs one clock at
1.1 GHz (0.909 ns). Both operands are held compressed. Activations are
compressed inside the cluster and weights arrive compressed with their bitmaps,
so only positions where both operands are nonzero reach a multiplier.

The cluster is built in two levels. The lane (``stc_lane``) is hardened once and
placed eight times as ``u_lane_0`` to ``u_lane_7``. The top (``stc_cluster``)
holds the operand input, the spine that feeds the lanes, the result drain and
the configuration decoder. Port lists, packet formats and the outcome of every
collision at the ports and registers are given in *Turaco-STC interfaces*.
Hand-off views and the die integrator's requirements are given in *Turaco-STC
integration notes*.


Function
========

Each lane owns 16 activation rows, and one set of 32 weight columns is broadcast
to all lanes. A tile is therefore a 128 x 32 output block for the cluster and a
16 x 32 block for each lane. For a lane it computes

.. math::

   C[m][n] = \sum_{k=0}^{K-1} a[m][k] \cdot w[n][k] \;\mathrm{mod}\; 2^{32},
   \qquad 0 \le m < 16,\; 0 \le n < 32

with signed INT8 operands and INT32 results. K is ``64 * kc`` with ``kc`` from 1
to 4, set by configuration packets (``kc`` = 4 after reset). A tile runs over K in
chunks of 64 values, which are eight 8-value blocks.

The result cannot overflow at K = 256, because the largest magnitude is
256 x 128 x 128 = 4,194,304, far below 2^31.

A partial sum never holds more than ``2 * MULTS`` products (the products of one
cycle plus the carry register, described below). At ``PAIRS`` = 24 this is 12
products, at most 196,608 in magnitude, so the 20-bit signed partial sum
(``PSUM_W``) is enough for every legal ``PAIRS``.


Data flow
=========

The host streams 256-bit beats on ``op_``. A beat is a packet header or payload.
The decoder parses headers and forwards payload on the spine with its kind and a
valid bit per lane. There are three packet kinds on the port and four beat kinds
on the spine.

- Activations are dense INT8. Payload beats rotate over the lanes named in the
  header (beat i goes to the i-th named lane, modulo the number of named lanes),
  so all lanes fill at the same time.
- Weights are sent as groups of nine beats and broadcast to every named lane. The
  first beat of a group holds the bitmaps of the eight value beats that follow. A
  value beat holds four compressed 8-value blocks, one in each 64-bit slot.
- Configuration has no payload. It travels the spine in stream order like data.

Each lane compresses its activation beats in ``stc_encoder`` and writes them as
lines. A weight bitmap beat is held in a lane register and each bitmap is written
beside the value line it describes, so the value and bitmap memories are written
in the same cycle.

Fill rate
---------

A chunk needs 256 activation beats (32 per lane) and 72 weight beats (64 value
beats and 8 bitmap beats). We derive the fill time as follows.

- Activation beats take one port cycle each. Each lane receives one in eight
  cycles, which its line writes follow easily. This takes 256 cycles a chunk.
- Weight beats are broadcast, so every lane must write each value line. A lane
  writes about one line in two cycles while compute reads, which gives about
  144 cycles for 72 beats.
- A chunk therefore fills in about 400 cycles, against about 512 cycles of
  compute at ``PAIRS`` = 16 (2,048 cycles a tile over four chunks) and about 683
  at ``PAIRS`` = 12.

Each lane has a four-entry input buffer (``SPN_BUF``). The top holds one credit
per entry, so no ready signal crosses the spine. A lane with four credits and a
credit round trip of R cycles accepts at most 4/R beats a cycle. Weight beats at
one in two cycles need R of at most 8. A longer loop stretches the weight part of
the fill to 18R cycles a chunk, and the fill stays below 512 cycles while R is at
most 14.

With the two spine stages of the RTL, R is 8 cycles for the far lanes (2, 3, 6
and 7) and at most 7 for the near lanes (0, 1, 4 and 5), which skip one hop each
way. Four credits therefore carry one broadcast weight beat in two cycles. The
testbench holds lane 0 to this. A chunk's 104 payload beats into an idle lane 0
must pass within 104 x 7 / 4 = 182 cycles, counted at the operand port from the
first to the last payload beat taken, with ``op_valid`` held high. The RTL
takes 154 (``runs/port_figures.rst``).

Lane units
==========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``stc_lane_in``
     - Pin registers for ``spn_*``, four-entry input buffer, credit return, routing
       of beats by kind
   * - ``stc_encoder``
     - Zero-detects each 8-value activation block, forms its 8-bit bitmap and
       packs the nonzero bytes to the low end of a 64-bit slot
   * - ``stc_loader``
     - Writes value lines and bitmap words for the chunk being filled and owns the
       shared port of the line memories
   * - ``stc_operand``
     - Reads value lines, holds activation rows for each dot-product group and a
       queue of weight columns
   * - ``stc_match``
     - ANDs bitmaps, finds the matched positions in each group's window and
       selects operand bytes
   * - ``stc_dpg`` (x4)
     - ``PAIRS/4`` multipliers, an adder tree, one partial sum a cycle and a
       carry register
   * - ``stc_merge``
     - Bank map and crossbar from four partial sums to eight banks
   * - ``stc_accum`` (x4)
     - Read-modify-write pipeline with forwarding, one per partial-sum lane,
       owning two banks each
   * - ``stc_drain``
     - Reads each finished tile on free bank read ports and sends 64-bit words on
       ``drn_``
   * - ``stc_lane_ctrl``
     - Chunk and tile sequencing, chunk buffer hand-over, configuration copies

Memories and line map
=====================

Each lane has 13 macros, 104 in the cluster. Every macro sits behind a wrapper,
so the RTL instantiates only the wrappers and a change of memory compiler touches
those files alone. This follows the practice described in the thesis on
high-level synthesis in an ASIC implementation flow, section 5.2, "Technology
library abstraction".

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - Wrapper
     - Macro
     - Count
     - Use
   * - ``stc_sram_256x64``
     - ``fakeram_256x64``
     - 4
     - Value lines. Macro s holds slot s (bits [64s+63:64s]) of a 256-bit line.
   * - ``stc_sram_256x32``
     - ``fakeram7_256x32``
     - 1
     - Bitmap word of each line (bits [8s+7:8s] are the bitmap of slot s)
   * - ``stc_rf_64x64``
     - ``fakeregfile_64x64``
     - 8
     - Accumulator banks, 64 words of two INT32 each

The five line macros always share one address, chip enable and write enable, so
a line and its bitmap word are read or written together. Two chunk buffers
alternate between filling and computing. Buffer f starts at line 96f.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Contents
     - Line address
   * - Activation row r, half h
     - 96f + 2r + h
   * - Weight column n, half h
     - 96f + 32 + 2n + h
   * - Unused
     - 192 to 255

A chunk takes 32 activation lines (16 rows of 2 halves) and 64 weight lines (32
columns of 2 halves), 96 lines whatever the density, because each slot holds one
block in compressed form.

The line macros are single-port, so compute reads and fill writes share them.
Per chunk the port carries 128 weight reads (32 columns of two lines, read in
both passes), 32 activation reads and 96 writes. These 256 slots are about half
the cycles of a chunk at ``PAIRS`` = 16 and 70% at ``PAIRS`` = 24. Compute reads win
the port, but the loader wins in any cycle that follows one in which it asked
and lost, so it gets at least one slot in two. The exact rule is given in
*Turaco-STC interfaces*, section "Order and collisions".

The kit's macro views are typical-only, with a 218 ps read. The constraints derate
them by 10% in place of the 5% used for cells, and every timing or power figure
that rests on them is an estimate. The kit's regfile model has the wrong ports,
so the project has its own behavioural models of all three macros. Their
read-during-write behaviour is stated in *Turaco-STC interfaces*, section
"Memory models".


Match unit and dot-product groups
=================================

Four dot-product groups (DPG) each hold two activation rows at a time. DPG d
holds rows d and d+4 in the first pass of a chunk and rows d+8 and d+12 in the
second. In a pass the four DPGs share one stream of weight columns from the
column queue (``COLQ`` entries, each freed when all four DPGs have used it), and
for each column a DPG computes its two outputs in turn. A column read therefore
serves eight outputs, each weight column is read twice per chunk and each
activation row once. Rows are double-buffered in each DPG, so a DPG can start its
next pass, or the next chunk, while the others finish the current one.

For one output and one chunk the match work is the AND of eight block pairs (64
positions), about 16 matched pairs at 50% zeros on both sides. Each cycle a DPG
takes the next ``MULTS`` = ``PAIRS/4`` matched positions from a lookahead window
of four block pairs. When the window crosses from one output to the next, the
products of the first output form the emitted partial sum and those of the next
go to the carry register, which is added into the next partial sum. No
multiplier slot is lost at an output boundary, and each DPG still emits at most
one partial sum a cycle. A DPG whose window holds fewer than ``MULTS`` matches
issues what it has. An output with no matched pair emits no partial sum.

Every DPG sends exactly one end-of-tile marker (``ps_last``) per tile after its
last partial sum of that tile. The marker is sent even when the group produced no
partial sum in the whole tile.

Pipeline
--------

Edge 0 loads the line read address register. The table gives the register that
each later edge loads when no stage waits.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Unit
     - Register loaded
   * - 1
     - macro
     - Macro read data
   * - 2
     - ``stc_operand``
     - Line register
   * - 3
     - ``stc_operand``
     - Operand staging (slot and bitmap expanded to eight dense bytes a block)
   * - 4
     - ``stc_match``
     - Output queue of each DPG (row, column and bitmaps of its next outputs)
   * - 5
     - ``stc_match``
     - Window select (bitmap AND, matches per slot and their positions)
   * - 6
     - ``stc_match``
     - Multiplier operand registers
   * - 7
     - ``stc_dpg``
     - Products
   * - 8
     - ``stc_dpg``
     - Adder tree and carry, partial sum
   * - 9 to 12
     - ``stc_merge``, ``stc_accum``
     - Accumulate stages A (merge), R (bank read), X (forward and add) and W
       (bank write)

From the read address register to the multiplier operands there are six edges
without contention. A compute read that loses the port to the loader adds one
cycle.

Accumulation
============

Each partial sum carries its tile bit t, its row m (4 bits) and its column n (5
bits), and goes through ``stc_merge`` to one bank. An accumulator is one INT32
half of a 64-bit bank word.

Bank map
--------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Field
     - Bits
     - Value
   * - half
     - 1
     - n[0]
   * - bank
     - 3
     - {m[1:0], n[1] ^ m[2]}
   * - word
     - 6
     - {t, m[3:2], n[4:2]}

We derive the map in the way of the HSPL paper (hardware stream-permutation
language with XOR-based bank maps), section 2.3, "Bank Conflict-Free
Permutation". The index x = (t, m, n) has 10 bits and so does the memory
coordinate z = (word, bank, half). The map is linear over GF(2) and can be
written z = H P x. Here P only reorders bits, and H = I + E adds m[2] into the
position of n[1], which is the single XOR of the map.

**Bijection.** H has ones on its diagonal and a single entry off it, so it is
invertible over GF(2) (in fact H is its own inverse, since E E = 0). P is a
permutation. The map is therefore a bijection over the 1,024 accumulators (two
tiles of 16 x 32). The inverse can also be read off directly.

- n[0] = half, m[1:0] = bank[2:1], t = word[5], m[3:2] = word[4:3] and
  n[4:2] = word[2:0]
- n[1] = bank[0] ^ word[3], since word[3] holds m[2]

**No two partial sums in one bank.** The reference splits the index into a
spatial part, which tells the parallel accesses of one cycle apart, and a
temporal part. Accesses of one cycle are conflict-free when the block of the map
from the spatial bits to the bank bits is invertible. Here the spatial part is
the DPG number. DPG d only ever holds rows with m[1:0] = d (rows d, d+4, d+8 and
d+12), so the spatial bits are m[1:0]. They map to bank[2:1] through the 2 x 2
identity, which is invertible.

Our condition has to be stronger than the reference's. In the reference the
temporal part is common to all accesses of a cycle. Here the DPGs drift apart,
so in one cycle they can be on different columns, rows of a pass and even
different tiles. We therefore also require that no temporal bit reaches
bank[2:1], and the map meets this, because bank[2:1] depends on m[1:0] alone.
DPG d always writes banks 2d and 2d+1, so the four partial sums of any cycle fall
in four different bank pairs whatever the drift, and the crossbar reduces to one
partial-sum lane per bank pair. ``stc_merge`` asserts that no two valid partial
sums address one bank in one cycle, and the testbench checks it in every run.

**Choice of bank[0].** The third bank bit XORs n[1] with m[2]. The two rows that
a DPG holds differ in m[2], so the two outputs that it computes for one column
fall in different banks of its pair. A word holds the two adjacent columns n and
n+1 (n even) of one row, so a row-major drain reads 16 words a row and 256 words
a tile, and the drain alternates between the two banks of a pair as n[1] steps.

Accumulate pipeline
-------------------

Each ``stc_accum`` instance serves one partial-sum lane and owns banks 2d and
2d+1. Its stages are listed below. Cycle 0 is the cycle in which a partial sum
sits in stage A.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Work
   * - A
     - 0
     - Bank map and crossbar result registered. The bank read address is
       presented and sampled at the end of the cycle.
   * - R
     - 1
     - Bank read data registered
   * - X
     - 2
     - Forwarding mux and 32-bit add, result registered as W
   * - W
     - 3
     - Bank write of one half (32-bit mask), sampled at the end of the cycle

A partial sum at distance d behind another to the same accumulator has its read
sampled at the end of cycle d, while the earlier write is sampled at the end of
cycle 3. Partial sums at distances 1, 2 and 3 therefore take the forwarded sum
(from W, W2 and W3) through the adder in X and skip their bank read, and from
distance 4 on the bank read returns the written word. The outcome at each
distance is given in *Turaco-STC interfaces*, section "Order and collisions". A
skipped bank read frees the read port for the drain. A DPG usually sends several
partial sums in a row to the same accumulator, so most reads are skipped, and
about one read per output and chunk remains.

Valid bits
----------

Each accumulator has a valid bit, 256 per ``stc_accum`` instance and 512 per
tile. Reset clears them, a write sets the bit of the written half, and a drain
read clears both bits of the word it reads. A partial sum into an accumulator
whose bit is clear, and which has no forwarding hit, adds to zero. The drain
sends zero for a half whose bit is clear. An output that received no partial
sum (an all-zero row or column, or disjoint bitmaps) therefore reads zero and
never an old value, also in the first tiles after reset.

Tile hand-over
--------------

The DPGs reach the end of a tile up to about 16 cycles apart, so the tile buffer
is handed over per DPG and per partial sum rather than in one swap. The tile bit
alternates 0, 1, 0, 1 from reset, and each partial sum writes the tile that its
own bit names. DPG d issues the first pair of a tile on buffer t only while the
drain reports that buffer drained for it (``tb_free[t][d]``), and issuing clears
that flag.


Configuration copies
--------------------

``stc_lane_ctrl`` counts closed chunks in ``fill_seq`` and binds each
configuration beat to the chunk that follows it. The beat is never held at the
input buffer head, because the chunk that frees a copy can be queued behind
it. The rules seen at the ports are given under configuration timing in
*Turaco-STC interfaces*.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bits
     - Meaning
   * - ``kc_active``
     - 2
     - ``kc`` - 1 of the tile being built, 3 after reset
   * - ``pend_valid``, ``pend_kc``
     - 1, 2
     - Pending copy, the configuration that the next tile start applies
   * - ``pend_seq``
     - 4
     - First chunk that the pending copy may apply to
   * - ``next_valid``, ``next_kc``
     - 1, 2
     - Second copy, bound to the chunk after the one filling

The pending copy is applied when a chunk that opens a tile closes, if its chunk
has been reached. The chunk that will apply it is then filling from its first
beat taken to its close, and a beat taken in that time binds to the next chunk
and goes to the second copy, which moves up when the chunk closes. Any other
beat replaces the pending copy, since no tile can start between the two
bindings. A copy is at most three chunks old when it is applied, so the sign of
the 4-bit difference of ``fill_seq`` and ``pend_seq``, which turns only at eight
chunks, tells whether its chunk has been reached.


Drain
=====

``stc_drain`` counts the four end-of-tile markers of a tile buffer as they leave
stage W. Once all four have arrived, no partial sum of that tile is in flight,
and the drain reads the buffer in row-major order. For m from 0 to 15 and n = 0,
2, ..., 30 it reads word {t, m[3:2], n[4:2]} of bank {m[1:0], n[1] ^ m[2]} in
instance m[1:0]. It uses only read ports that the accumulate pipeline leaves free
in that cycle, and sends each word on ``drn_`` under a credit from the top. After
the 256th word it sets ``tb_free[t]`` for every DPG.

The drain must finish within 60% of the tile time in the sustained and the
power-virus runs. We derive the margin from the result port, which is the
limit.

- The result port carries four words a beat, and each lane-tile has 256 words, so
  a lane-tile needs 64 beats.
- In the sustained run the eight lanes finish their tiles at about the same
  time, so 512 beats share the port. A lane's drain then takes about
  512 cycles, which is 25% of a 2,048-cycle tile.
- In the power-virus run a tile takes 1,366 cycles at K = 64 and ``PAIRS`` =
  12, so the same drain is 37% of it. Above ``PAIRS`` = 16 the virus takes
  K = 128, because a 64-wide tile would drain in over 60% of its time.
- Bank read ports are not the limit. At 50% zeros a DPG makes about one bank
  read in four cycles (128 outputs in 512 cycles a chunk), and fewer with dense
  operands, where each output runs for 16 cycles in a row and is forwarded.

The cycle model measures a drain of 505 cycles, 18% to 29% of the tile over the
legal ``PAIRS`` values, and the longest drain in the sustained run on the RTL is
482 cycles. If the drain has not finished when a DPG needs the buffer, that DPG
waits, and the testbench reports it.

While ``res_ready`` is held low the drain stops at its credits, the DPGs wait
at the next tile start and the operand port fills and lowers ``op_ready``.
No data is lost, but ``op_ready`` then stays low until results are taken, so
the host must take results while it sends. How many beats are taken before
``op_ready`` falls is free.


Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``stc_op_in``
     - Input pin registers and two-entry skid buffer at the west edge,
       registered ``op_ready``
   * - ``stc_decoder``
     - Packet headers, malformed-packet check and ``op_error``, activation
       rotation, weight broadcast, configuration beats
   * - ``stc_spine``
     - Two register stages eastward, valid bit per lane, credit return and
       credit counters per lane
   * - ``stc_reset``
     - Reset pipeline from ``rst_n`` to the top and to each lane
   * - ``stc_result``
     - Drain pin registers and an 8-word FIFO per lane, round-robin gather of
       four words of one lane into a beat, output register and skid at the east
       edge

Every path between a lane and the top is registered at both ends. The top keeps
only the settings that the decoder itself needs, and lane settings travel with
the data. The spine runs the full width of the die, so no wire between two of its
registers may span more than about half of it.

- Beats go east through two register stages. Stage 1 sits west of the middle
  and feeds lanes 0, 1, 4 and 5. Stage 2 sits east of the middle and feeds
  lanes 2, 3, 6 and 7.
- Credit returns are captured in a register at the top. Lanes 2, 3, 6 and 7 take
  one extra register on the way back, and the counter follows.
- Drain words are captured in a pin register at the top. Lanes 0, 1, 4 and 5
  take one extra register on the way east, and the result FIFO follows.

Clocks and modes
================

There is one clock domain, clocked by ``clk`` on its rising edge. There is no
generated clock, no divided clock and no asynchronous input. The core clock is
one eighth of the 8.8 Gb/s HBM3E pin rate, so tiles stream from memory with no
rate change.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Mode
     - Period
     - Settings
   * - ``func``
     - 0.909 ns
     - ``scan_en`` = 0 by case analysis, 27 ps setup and 8 ps hold uncertainty
   * - ``shift``
     - 10 ns
     - ``scan_en`` = 1 by case analysis, same port, same uncertainty

Both modes are timed for setup and hold at SS (0.63 V, 100 C) and for hold at
FF, with 5% OCV on cells and nets and 10% on the macros' typical-only views.

Clock tree targets
------------------

Each level has its own tree, built with a 25 ps skew bound (20 ps at the top)
on wires estimated from the kit's extraction rules, and the lane's tree wires
run at most 45 um between cells. The top feeds the lane ``clk`` pins from its
tree's first branch point by a trunk of their own, so that the pin arrival plus
the lane's own tree, as the lane view states it, meets the mean arrival at the
top registers at SS and FF alike.

Latency is taken at each register clock pin as the mean of early and late
arrival, which is the reference of the port budgets. Macros, clock gates and
lanes are not counted as registers, and skew is the spread of the latency over
the registers of a level.

Utilization is the standard-cell area, taps included and fillers left out, over
the core area less the macros in the lane and less the lanes at the top.
Because the top's channels, margins and keep-out hold no rows, utilization is
also taken over the row area, and both figures are held to the limit.

The routed levels must meet these targets at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Figure
     - Limit
     - Derivation
   * - Register skew
     - 27 ps
     - The tree is built to 25 ps on estimated wires, and extraction may add
       2 ps before the spread exceeds the setup uncertainty.
   * - Lane arrival against the top registers
     - ±8 ps
     - An offset moves hold from one side of each lane port path to the other,
       and both the lane and flat timing hold 8 ps of hold uncertainty there.
   * - Lane view against the routed lane
     - ±8 ps
     - The top is balanced by the view, so a view off the lane's mean register
       latency by more than the hold uncertainty hides an offset of that size.
   * - Utilization
     - 70%
     - At least 30% of the free rows stay open for hold and ECO buffers after
       routing.

Insertion delay has no limit of its own. It counts through the two lane rows
above and through flat timing of the whole cluster, which is run per corner and
mode with every lane netlist and its parasitics in place.


Reset
=====

Reset is synchronous and active low on ``rst_n``, because no ASAP7 scan flop
has an asynchronous reset. As there is one clock domain, a reset always resets
the whole cluster, the top and all eight lanes. No lane can be reset alone.

A reset does the following.

- Every control flop is cleared. These are valid bits, counters, state, credit
  counters, FIFO pointers, accumulator valid bits and configuration. Wide data
  registers and macro contents are not cleared, and no output depends on them
  until new data has been written.
- All traffic in flight is dropped. This covers beats in the skid buffer, the
  spine and the lane input buffers, partly filled chunks, partial sums,
  accumulated tiles and result words that were not yet sent.
- Every lane returns to ``kc`` = 4 (K = 256) and tile bit 0. ``op_error`` is
  cleared. The first beat accepted after reset is parsed as a header.
- The credit counters return to ``SPN_BUF`` (four per lane) at the top and to
  ``DRN_CREDITS`` (eight) in each lane, matching the empty buffers.

Because a gated flop gets no clock edge while its gate is closed, the internal
reset is ORed into every clock-gate enable. Reset therefore clears every control
flop in the same cycles whatever the traffic.

``stc_reset`` registers ``rst_n`` at the pin and pipelines it. The top's logic
gets its own registered reset, each lane gets one registered copy placed near
it, and each lane registers that copy at its pin and once more before use. No
port accepts a transfer while the logic behind it is in reset. ``op_ready`` is
low while any part of the cluster is in reset, and rises only once every lane is
out of reset.

Reset timing at the port
------------------------

Edge 0 is the first rising edge of ``clk`` that samples ``rst_n`` high after a
reset, and ``READY_DELAY`` = 8. What each port does around a reset, and how long
``rst_n`` must be held low, is given in *Turaco-STC interfaces*, section "Reset
at the ports".

``op_ready``, ``op_error`` and ``res_valid`` are registers whose input takes
``rst_n`` from the pin, so each falls at the first edge that samples it low.
The release runs through ``stc_reset`` and the lanes as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register that samples reset high
   * - 0
     - ``rst_n`` pin register in ``stc_reset``
   * - 1
     - Top reset (``top_rst_n``, ``result_rst_n``), so the top runs after edge 1
   * - 2
     - Lane reset copies (``lane_rst_n``), one beside each lane
   * - 3
     - Lane pin register
   * - 4
     - Lane internal reset, so every lane runs after edge 4
   * - 8
     - ``op_ready`` (``READY_DELAY``), so the first beat is taken at edge 9

Test
====

The design has full scan. Synthesis maps flops to plain flops, which are swapped
for ``SDFH`` scan flops after the floorplan. Chains are stitched by location
after a first global placement, and ``scan_en`` gets its own buffer tree at the
stitch. Every chain is at most 1,600 flops long, and the chains of a level are
balanced within 5%. Lane chains pass straight through the top to the cluster
scan ports, which are numbered as in *Turaco-STC interfaces*, section "Cluster
ports". Shift runs at 100 MHz, so a 1,600-flop chain loads in 16 us.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Flops
     - Chains
     - Flops a chain
   * - Lane
     - 22,720
     - 15 (``LANE_CHAINS``, C)
     - 1,514 or 1,515
   * - Top
     - 6,931
     - 5 (``TOP_CHAINS``)
     - 1,386 or 1,387
   * - Cluster
     - 188,691
     - 125 (``SCAN_W`` = 8C + 5)
     -

The counts are those of the scan stitch at both levels at ``PAIRS`` = 12. The
lane count moves a little with the RTL (the trial synthesis gave 22,592), but
fourteen chains would already carry over 1,600 flops each.

Clock gates are ``ICG`` cells behind ``stc_clock_gate``, with the test enable
tied to ``scan_en``. A gate whose enable comes from a flop could otherwise close
while a pattern is shifted in and stop the chain (the thesis on high-level
synthesis in an ASIC implementation flow, section 5.3, "Design-for-testability
(DFT) structures in RTL code", gives the same reason for the test control). The
gates cover each DPG, the encoder, the drain, the spine stages and the
configuration registers. The macros are not on the chains.


Throughput budget
=================

At ``PAIRS`` = 16, K = 256 and 50% random zeros on both operands, a lane-tile has
16 x 32 x 256 = 131,072 positions. A quarter of them match, so a lane-tile has
32,768 matched pairs, which take 2,048 cycles at full use. The limit is 2,200
cycles, so the match unit must keep 93% of multiplier slots busy, and the losses
share 152 cycles (7.4%).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Loss
     - Budget
     - How it is held
   * - Window underfill
     - 2%
     - Lookahead window of four block pairs (about 1% expected)
   * - DPG drift against the shared column stream
     - 2%
     - Column queue of ``COLQ`` = 8 entries, sized from the cycle model
   * - Bubble between chunks
     - 0
     - Next chunk's rows and first columns read before the current chunk ends
   * - Fill
     - 0
     - About 400 cycles of fill behind 512 cycles of compute per chunk

The second design review (*Turaco-STC design reviews*, case C3) showed that
uneven row density alone costs about 6% without a deep enough column queue. This
is why ``COLQ`` is set from the cycle model and not from this budget. At
``PAIRS`` = 16 the model (``runs/model.rst``) measures a drift loss of 2.2% at
``COLQ`` = 8, a little over its 2% share, and 0.7% of window underfill. The
total loss of 2.9% stays well inside the 6.9% that the limit allows. Two entries
fail the limit, and twelve would bring drift to 1.3%.

The limit scales as 2,200 x 16 / ``PAIRS``, so the testbench holds the product of
tile cycles and ``PAIRS`` to at most 35,200. Tile cycles are the mean spacing of
one lane's ``res_last`` beats from its second tile to its last in a
back-to-back run, taken on the slowest lane. A single tile may take longer: at
``PAIRS`` = 12 single spacings on the RTL reach 3,020 cycles against the scaled
limit of 2,933, while every lane's mean stays between 2,706 and 2,869 (eight
seeds, ``runs/port_figures.rst``). The cycle model runs every legal
value with ``COLQ`` = 8 and three fixed seeds, with fill included and tiles back
to back. Its figures are in cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 13 13 12 12 10 12 10 8

   * - PAIRS
     - Tile limit
     - Full use
     - Model tile
     - Slot use
     - Fill a chunk
     - Compute a chunk
     - Port share
     - Result
   * - 12
     - 2,933
     - 2,731
     - 2,797
     - 97.6%
     - 419
     - 699
     - 37%
     - pass
   * - 16
     - 2,200
     - 2,048
     - 2,108
     - 97.1%
     - 418
     - 527
     - 49%
     - pass
   * - 20
     - 1,760
     - 1,638
     - 1,777
     - 92.2%
     - 440
     - 444
     - 58%
     - fail
   * - 24
     - 1,467
     - 1,365
     - 1,771
     - 77.0%
     - 439
     - 443
     - 58%
     - fail

The port share is the 256 line-port slots of a chunk against the cycles of a
chunk. At ``PAIRS`` = 20 and 24 the tile is bound by fill and not by the match
unit. The operand port alone needs 402 cycles a chunk (256 activation beats, 72
weight beats at one in two cycles and two headers), against a chunk limit of 367
cycles at ``PAIRS`` = 24, so that value fails with any credit setting. The model
assumes a credit loop of ten cycles, and gives 1,705 cycles at ``PAIRS`` = 20
with the eight cycles of the RTL. The RTL built with ``PAIRS`` = 20 takes 1,731
to 1,765 cycles over eight seeds against the limit of 1,760
(``runs/port_figures.rst``), so 20 fails.

The package value is ``PAIRS`` = 12, the legal value whose lane comes nearest to
the planned size (see Floorplan). The value 16 stays legal, and the model
figures for the budget above are taken at 16.

The sustained run's tile cycles at ``PAIRS`` = 12 are given once, in the
README's table of targets, from the run that it names.

Regular patterns merge without stalls. A dense tile, with no zero in either
operand, takes its matched pairs divided by ``PAIRS``, within the 3% of the
virus rule: 2,731 cycles at K = 64 and 10,923 at K = 256 on the RTL at
``PAIRS`` = 12 (``runs/port_figures.rst``).


Floorplan
=========

Lane
----

The lane is a rectangle with its height twice its width, at 54% utilization at
the floorplan, with every port on its south edge in its own frame. The 13
macros take 5,033 um2.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 2,809
   * - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - 351
   * - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - 1,873

The lane is sized from its synthesis at the slow corner
(``runs/synth_pairs.rst``). Cells include the 13 macros, and the area is the
placement area of every instance.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - PAIRS
     - Cells
     - Flops
     - Area (um2)
   * - 12
     - 70,959
     - 22,592
     - 17,172
   * - 16
     - 73,502
     - 22,736
     - 17,509
   * - 20
     - 76,597
     - 22,880
     - 17,895
   * - 24
     - 78,856
     - 23,024
     - 18,179

Every value is about three times the first estimate of 25,000 instances, and
``PAIRS`` = 12 comes nearest. Flops set the size and hardly depend on ``PAIRS``.
Of the 22,592 flops at 12, 14,253 hold the double-buffered activation rows and
the column queue in ``stc_operand``.

With A the placement area of the synthesized lane, the core width is
W = sqrt(A / (0.54 x 2)) rounded up to 0.27 um, so that both W and the core
height 2W lie on the site and row grid. A margin of 1.08 um on every side gives
the outline. The built figures are given once, in *Turaco-STC integration
notes*, section "Outline". Utilization rises to about 61% after the scan swap,
placement and legalization (``runs/lane_place_first.rst``).

The macros are placed as follows.

- The value macros sit on the west and east edges, two a side (84 um tall),
  and end at the middle of the lane. The west pair is mirrored (MY) and the
  east pair is R0, so the pins of both face the centre.
- The bitmap macro sits above the east pair in R0.
- The eight regfiles sit flush with the north edge in two columns. Each column
  is two back-to-back pairs (16.72 x 56 um). Banks 0, 1, 4 and 5 are R0 with
  pins west, and banks 2, 3, 6 and 7 are MY with pins east, so the accumulate
  pipeline of each bank pair sits in the channel beside its own two macros. The
  channel between the columns serves two pipelines and is twice as wide as the
  outer ones. One column of four pairs would be 112 um tall and would not fit
  the north half.
- Operand staging, match and the DPGs fill the 93 um between the value macros,
  and the drain runs south through the compute area to the port band.

The lane has 331 + 2C ports (361 at C = 15) on its south edge. At one pin every
0.144 um (three M5 tracks) they take about 52 um, which fits between the value
macros. Signals route on M1 to M6.

Top
---

North row lanes (``u_lane_0`` to ``u_lane_3``, west to east) are placed R0 with
ports facing south. South row lanes (``u_lane_4`` to ``u_lane_7``) are mirrored
(MX) with ports facing north. The spine between the rows, about 50 um tall,
holds all top cells, the operand path from the west edge eastward and the drain
path to the east edge. The channels between lanes are plain and without cells.
The top floorplan snaps the lane pitch, the margins and the spine to the track
and row grid, and writes the figures to ``build/cluster/floorplan.rpt``, from
which *Turaco-STC integration notes*, section "Outline", gives them.

- The lane pitch is the lane width and a channel of at least 10 um, snapped
  up to the track grid. The channel must stay under 12 um.
- The west and south margins are 5 um snapped to the grid, and the die width
  and height are snapped up, so the east and north margins may be a little
  wider.
- The width is four lanes, three channels and two margins.
- The height is two lanes, the spine and two margins. The spine is 50 um
  snapped to the row grid.
- The spine runs the full width between the two rows of lanes.

The first estimate of 424 x 444 um assumed a lane of 96 x 192 um.

A 25 x 25 um keep-out holds the die's voltage and thermal monitor. It sits in
the spine's west half, off centre and over one bump site, and blocks placement
and M1 to M7. One bump row runs along the middle of the spine, and the keep-out
is centred on the site of that row nearest a quarter of the die width, a
``VSS`` site, and is snapped to the site and row grid, beside lanes 0, 1, 4
and 5. The keep-out leaves about 25 um of spine height
beside it, which holds 520 M4 and 390 M6 tracks (0.048 and 0.064 um pitch).
About 460 signal wires pass it (the operand path, the west lanes' drain words,
scan and credits), so about half of those tracks stay free.

Top pins sit within the spine height. The west edge carries ``clk``, ``rst_n``,
``op_``, ``op_error`` and ``scan_`` ports (262 + 2(8C + 5) pins, 512 at C = 15)
against about 1,040 M4 and 780 M6 tracks in the 50 um band. The east edge
carries the 262 ``res_`` pins.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signal routing
     - Power
   * - Lane
     - M1 to M6
     - M1 rails, M5 and M6 straps, supply pins on M6
   * - Top
     - M1 to M7
     - M7 straps (not over the keep-out), M8 and M9 only for power


Power-virus workload
====================

The power virus is the ``virus`` run of the testbench. It gives the activity
at which power and IR are judged, so it must draw as much power as the
cluster can be made to draw within its definition. That definition is a run
under 20,000 cycles with dense random operands, in which every lane multiplies
at full rate (``PAIRS`` matched pairs a cycle, one partial sum a cycle from each
DPG, so four accumulates a cycle) while the other tile drains.

Stimulus
--------

- Every 8-value block of K is split into two random halves of four positions,
  the same for all rows of all lanes and all columns, and drawn afresh for
  each block and tile.
- Each activation row has exactly two zeros a block, at random positions in
  the first half. Each weight column has exactly two zeros a block, at random
  positions in the second half. Every other value is a random nonzero INT8.
- Both operands are therefore 75% dense, and every row meets every column in
  exactly four positions a block, half of a dense tile's.
- The unused bytes of each compressed weight slot carry random data.
- The tiles of the table below go to all lanes back to back, with no gap on
  the operand port and ``res_ready`` held high.

The run counts every cycle from power-up, its 20 reset cycles included, to the
end of a 300-cycle wait after the last result beat, and must stay under 20,000
cycles. A tile's time is the spacing of one lane's ``res_last`` beats, and the
tiles from the second to the last are the steady ones. The drain of a tile must
stay within 60% of that time. Each legal ``PAIRS`` value takes the tile count
and K below; the last three columns are the RTL's figures
(``runs/port_figures.rst``).

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 20 20 24

   * - PAIRS
     - Tiles
     - K
     - Steady tile
     - Longest drain
     - Run
   * - 12
     - 13
     - 64
     - 1,366
     - 505 (37%)
     - 19,068
   * - 16
     - 13
     - 64
     - 1,024
     - 505 (49%)
     - 14,622
   * - 20
     - 11
     - 128
     - 1,639
     - 505 (31%)
     - 19,339
   * - 24
     - 13
     - 128
     - 1,366
     - 505 (37%)
     - 19,068

At ``PAIRS`` = 20 a tile of K = 64 would take 820 cycles and drain in about
62% of them, and thirteen tiles of K = 128 take 22,617 cycles.

Each steady tile must take within 3% of its matched pairs divided by
``PAIRS``, and all steady tiles together at most 0.1% more than their matched
pairs divided by ``PAIRS``. Both rules count the matched pairs of the operands that the testbench sent,
which for a dense tile is ``ROWS * COLS * CHUNK_K * kc``.

Choice of operands
------------------

The multipliers are fully issued in every cycle of a steady tile.

- Each block holds four matches, so the four-block window always holds at
  least ``MULTS`` (at most 6) matches and never underfills.
- Activation and weight zeros never share a position, so an output's match
  count depends only on its column. The four DPGs have the same work on every
  column and cannot drift against the shared column stream.

With the multipliers full, most of the remaining logic toggles in proportion
to how often operands and tiles turn over, and half the matched pairs of a
dense tile doubles that rate.

- A DPG moves to its next output every 10.7 cycles instead of 21.3, so the
  match masks, output queues and column queue change twice as often, and the
  masks differ from block to block instead of staying all ones.
- A chunk's fill takes the same 328 port beats at any density, so the
  operand port, spine, encoder and loader also work twice as often, and the
  encoder compacts two zeros in every activation block.
- At K = 64 a tile ends every 1,366 cycles, so the drain and the result port
  run 37% of the time instead of under 10%.

For a given density, zeros that never coincide give the fewest matches, so no
pair of 75% dense operands turns over faster at full rate. Sparser operands
would turn over faster still, but they are not dense. The sustained run
(50% random zeros on both sides) turns over about twice as fast again and
loses about 4% of its slots to window underfill and drift.

Figures
-------

The figures below are at TT on the routed build of f553356, from the sign-off
power check, each lane at the power of its own run
(``runs/virus_stimulus.rst``). They are estimates, because they rest on the
typical-only macro views and the fixed macro power.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Workload
     - Lane (mW)
     - Top (mW)
     - Run
   * - Power virus as above
     - 62.03
     - 511.98
     - aa3440b, ``build/power/lane-virus`` and ``cluster-virus``
   * - Sustained
     - 63.65
     - 525.1
     - f553356, ``runs/signoff_third.rst``
   * - Former virus, no zeros at K = 128
     - 60.15
     - 494.9
     - f553356, ``runs/signoff_third.rst``
   * - Three zeros a block on each side at K = 128
     - 64.86
     - not run
     - 003a501, ``build/power/lane-virus-sparse``

The virus is the highest-power stimulus that we found within the definition,
but the sustained run draws 2.6% more at both levels, because its operands are
sparser and turn over twice as fast. A fully issued run at 62.5% density
draws more than either, so a stimulus outside the definition can exceed both
workloads. IR is therefore judged at both workloads, and the 1.25 factor of the
IR target covers the 4.6% between the virus and the 62.5% run.


Power grid and IR
=================

``VDD`` and ``VSS`` bumps alternate at 50 um pitch over the cluster, with no bump
above the keep-out. M9 is thin, so a bump is modelled by its pad, 16 um wide,
which feeds each M9 strap of its own net under the pad at points 2 um apart. A
single point a bump would overstate the drop near it. The top builds a pair of
2.0 um M9 straps (the deck's widest) every 8.33 um north to south and a pair of
M8 straps at the same pitch east to west, six to a bump pitch, so that one pair
lies centred on every bump column and row, with both offsets taken from the die
edge. M7 straps run every 10 um over the lanes and the spine and connect to the
lanes' M6 straps. Since the lane pitch is not a multiple of 10 um, each lane
column also gets an M7 strap of a net within 0.4 um of its centre line wherever
the regular pitch has none within a micron, because the centre holds the
multiplier rows. At one pair on each bump row and column the top dropped 4.5%
and 5.0%, at five 1.6 um pairs a pitch 2.04% and 2.14%, and with the centre
straps and the present mesh 1.19% and 1.21% (``runs/top_grid.rst``,
``runs/top_ir.rst``).

The lane grid has M1 and M2 rails every 0.54 um, M5 straps every 2.7 um and M6
straps every 5.4 um. At an M5 pitch of 5.4 um the lane dropped 0.73% under the
virus load (``runs/full_pass.rst``), most of it along the 18 nm rails between
straps. At 2.7 um it dropped 0.385% (``runs/signoff_pass.rst``), for about 13%
of the M5 tracks.

IR budget
---------

The requirement is at most 3% static drop per rail at 1.25 times power-virus
power. Static drop scales with current, so at the workload's own power the
limit is 3% / 1.25 = 2.4%. The drops of the two levels add, so we share it out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Limit at workload power
     - Equivalent at 1.25 x
   * - Top (bumps to lane supply pins)
     - 1.8%
     - 2.25%
   * - Lane (supply pins to cells)
     - 0.6%
     - 0.75%
   * - Total
     - 2.4%
     - 3.0%

The lanes beside the keep-out (0, 1, 4 and 5) carry the densest multipliers and
clock buffers at their spine edge but have the fewest feed points there, because
the keep-out takes a bump site. Hot spots there are cleared with local straps
and vias and by spreading clock buffers, with timing kept closed.

Macro power
-----------

For IR each macro counts 2.5 mW (single-port) or 3.0 mW (regfile) at full rate.
A lane's macros count 5 x 2.5 + 8 x 3.0 = 36.5 mW, and the cluster's 292 mW.
The kit's macro Liberty already gives about 3 mW per clock pin, so power and IR
read run-time copies of the macro views with the internal power removed, and the
fixed macro power is added to each instance. Each macro is counted once.

At the top, each lane counts with the power of its own sign-off run, which
already holds its 36.5 mW of macro power. The first top IR run must show about
292 mW of lane macro power, once.

All power and IR figures are estimates, because they rest on typical-only macro
views and fixed macro power. The lane's run must finish before the top's, or
the top counts each lane at what its Liberty view states, which is no power at
all (``runs/full_pass.rst``).


Port timing
===========

Top inputs have 360 ps and outputs 450 ps of outside delay in ``func``, counted
from the mean clock arrival at the registers. Every top port except the clock
and scan ports is registered next to its pin. With 27 ps of setup uncertainty,
an input has 909 - 360 - 27 = 522 ps from the pin to its register, and an output
has 909 - 450 - 27 = 432 ps from the clock to the pin.

A lane port path runs from a spine register at the top to a lane pin register,
or back. The 882 ps left after uncertainty is split evenly, so each lane port
has 440 ps of outside delay. Flat timing across the hierarchy is to confirm
the split once both levels are routed.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Ports
     - Mode
     - Input delay (ps)
     - Output delay (ps)
     - Inside (ps)
   * - ``stc_cluster``
     - ``func``
     - 360
     - 450
     - 522 in, 432 out
   * - ``stc_lane``
     - ``func``
     - 440
     - 440
     - 442
   * - Both levels
     - ``shift``
     - 3,000
     - 3,000
     - 6,973

In ``func`` the setup check to ``scan_out`` is dropped, because that port carries
chain data only in shift mode, which times it. Its hold check stays.

Inside the lane the rules for the RTL follow from the period. About 650 ps of
logic per stage remains after clock-to-output, setup, uncertainty and derate. A
macro read (218 ps plus 10%) is followed directly by a register, an 8 x 8
multiply has a stage of its own, the adder tree of a DPG takes the next stage,
and a 32-bit add with its 4:1 forwarding mux fits stage X. There is no
combinational path from a lane input pin to a lane output pin.
