=====================
Turaco-STC interfaces
=====================

Host traffic enters ``stc_cluster`` as 256-bit beats on the operand port at the
west edge, and results leave as 256-bit beats on the result port at the east
edge. Both ports use valid/ready. Inside the cluster the top feeds each lane
``stc_lane`` over the spine and collects its results from the drain port, with
credits in both directions. Every signal is synchronous to the rising edge of
``clk``, and every port of both levels is registered next to its pin (clock and
scan aside).


Cluster ports
=============

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 10 52

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - west
     - Core clock, 1.1 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - west
     - Synchronous reset, active low
   * - ``op_valid``
     - in
     - 1
     - west
     - Operand beat offered
   * - ``op_ready``
     - out
     - 1
     - west
     - Operand beat can be taken (registered)
   * - ``op_data``
     - in
     - 256
     - west
     - Header or payload beat
   * - ``op_error``
     - out
     - 1
     - west
     - A malformed header was seen (sticky until reset)
   * - ``res_valid``
     - out
     - 1
     - east
     - Result beat offered
   * - ``res_ready``
     - in
     - 1
     - east
     - Result beat can be taken
   * - ``res_data``
     - out
     - 256
     - east
     - Eight INT32 results
   * - ``res_lane``
     - out
     - 3
     - east
     - Lane of the beat
   * - ``res_last``
     - out
     - 1
     - east
     - Last beat of its lane-tile
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 125
     - west
     - Chain inputs. Bit i*C + j feeds chain j of lane i, bits 8C to 8C+4 the
       top's chains.
   * - ``scan_out``
     - out
     - 125
     - west
     - Chain outputs, numbered as ``scan_in``

C is ``LANE_CHAINS`` = 15 in ``stc_pkg``, and the top has ``TOP_CHAINS`` = 5, so
the scan ports are ``SCAN_W`` = 8C + 5 = 125 bits wide.

A transfer on the operand port happens at a rising edge where ``op_valid`` and
``op_ready`` are both high. The cluster puts no rule on ``op_valid`` between
transfers, so the host may raise and drop it at will, and a beat that is not
taken is not seen. ``op_ready`` comes from a register and may fall in any cycle.

A transfer on the result port happens at a rising edge where ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high it stays high, with
``res_data``, ``res_lane`` and ``res_last`` unchanged, until the beat is taken.
``res_ready`` may be held low for any time without loss.


Packets
=======

Beats on the operand port form packets. The first beat of a packet is its
header, and its payload follows. After the last payload beat the next beat is a
header again.

Header
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - kind
     - 0 activations, 1 weights, 2 configuration, 3 reserved
   * - [15:8]
     - lanes
     - Lane mask, bit i names lane i. Must be nonzero.
   * - [31:16]
     - count
     - Payload beats for activations, groups of nine beats for weights, at
       least 1 for both. Must be 0 for configuration.
   * - [33:32]
     - kc_minus_1
     - Configuration only. K = 64 * (kc_minus_1 + 1).
   * - [255:240]
     - sync
     - Must equal 16'hA55A

All other header bits should be zero and are ignored.

Activation payload
------------------

Activations are dense INT8. Payload beat i goes to the i-th named lane, counting
named lanes in ascending index order, modulo the number of named lanes. For one
chunk each lane receives 32 beats in the order row 0 half 0, row 0 half 1,
row 1 half 0, and so on to row 15 half 1. Byte j of a beat (bits [8j+7:8j],
j = 0 to 31) is the activation of that row at K index 32h + j within the chunk,
where h is the half.

A chunk for all eight lanes is one packet with lanes = 8'hFF and count = 256.

Weight payload
--------------

Weights come in groups of nine beats, broadcast to every named lane. Beat 0 of a
group is a bitmap beat and beats 1 to 8 are value beats. The 64 value beats of a
chunk (eight groups) are in order column 0 half 0, column 0 half 1, and so on to
column 31 half 1.

- A value beat holds four block slots. Slot s is in bits [64s+63:64s] and holds
  block b = 4h + s of its column, which covers K index 8b to 8b+7 within the
  chunk.
- A slot holds the block's nonzero bytes packed to the low end, with the first
  nonzero element in bits [7:0]. Bytes above them are ignored.
- The bitmap of value beat j (0 to 7) of the group, slot s, is in bits
  [8(4j+s)+7:8(4j+s)] of the bitmap beat. Bit e set means element e of the block
  is taken from the slot.

The lane reads weight element e of a block as the slot byte at position
popcount(bitmap[e-1:0]) when bit e is set, and as zero when it is clear. A set
bit over a zero byte is allowed and only costs a multiplier slot.

Configuration
-------------

A configuration packet is its header alone. The decoder sends one beat of spine
kind ``KIND_CFG`` to each named lane, with ``spn_data[1:0]`` = kc_minus_1 and
``spn_last`` = 1. Lanes that are not named keep their setting.

Host rules
----------

- For each chunk, every lane of the tile gets exactly one activation packet share
  of 32 beats and one weight packet of eight groups, in either order, before any
  beat of its next chunk.
- A tile is ``kc`` chunks, with the ``kc`` that is active at its first chunk.
- A configuration packet may come between any two packets, inside a tile or a
  chunk too. Its outcome is given under configuration timing below.

A tile that breaks the first two rules gives no defined result, and only a reset
is sure to bring the lanes back to a known state.


Results
=======

Each lane-tile gives 64 result beats. Beat j holds row m = j/4 and columns
8(j mod 4) to 8(j mod 4) + 7 as eight INT32 values, with column 8(j mod 4) + i in
bits [32i+31:32i]. ``res_lane`` gives the lane, and ``res_last`` is high on beat
63. Results wrap modulo 2^32.

Within a lane the beats come in this order, and the tiles of a lane come in the
order of their chunks. Beats of different lanes interleave. The top serves the
lanes that have four words ready in round-robin order, but the order between
lanes is free and a testbench must accept any interleave.


Configuration timing
====================

A configuration binds to a chunk and takes effect at a tile start.

- A configuration beat is taken from the lane's input buffer in the cycle that
  it reaches the head, like any other beat, and never waits there.
- It is bound to the first chunk whose first beat follows the configuration beat
  in that lane's stream.
- It takes effect at the first tile start on or after that chunk, and never in
  the middle of a tile.
- Of the configurations that are bound after the previous tile start and at or
  before this one, the last one received wins and the others have no effect.

For example, with K = 64, tile A computing and tile B already loaded, a
configuration that arrives next binds to tile C. A and B keep the old K and C
starts with the new one. A configuration sent inside a tile binds to the next
chunk and takes effect at the next tile start. With K = 128, a configuration
between the two chunks of a tile binds to the second chunk, and one after the
last chunk binds to the first chunk of the next tile. The tile keeps K = 128,
the first configuration has no effect, and the next tile starts with the second.
A configuration sent inside the first chunk of a tile, between its activation
and weight packets, binds to the second chunk and takes effect at the tile after.


Malformed headers
=================

A header is malformed when its sync field is wrong, its kind is 3, its lane mask
is zero, or its count breaks the rule of its kind. The header beat is then
dropped and ``op_error`` is set. Nothing reaches the lanes, and the next beat is
parsed as a header. ``op_error`` stays high until reset.

``op_error`` is high right after the edge that follows the one at which the
operand port takes the malformed header, when no earlier beat is still queued.
Otherwise it rises later, for example while earlier beats wait for lane
credits, since beats are parsed in stream order.

Note that the payload of a packet whose header was dropped is also parsed as
headers. Most payload beats fail the sync check and raise ``op_error`` again,
which has no further effect. A payload beat that happens to form a valid header
is taken as one, so the host must reset the cluster after ``op_error`` rises if
it cannot be sure of the stream.


Lane ports
==========

Every lane port is on the spine edge.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock
   * - ``rst_n``
     - in
     - 1
     - Reset from the top's reset pipeline, registered at the lane pin and
       once more before use
   * - ``spn_valid``
     - in
     - 1
     - One beat into the lane input buffer
   * - ``spn_kind``
     - in
     - 2
     - ``KIND_ACT`` 0, ``KIND_WVAL`` 1, ``KIND_WMAP`` 2, ``KIND_CFG`` 3
   * - ``spn_last``
     - in
     - 1
     - Last beat of the packet for this lane
   * - ``spn_data``
     - in
     - 256
     - Beat payload
   * - ``spn_credit``
     - out
     - 1
     - One pulse per beat popped from the input buffer
   * - ``drn_valid``
     - out
     - 1
     - One 64-bit result word
   * - ``drn_last``
     - out
     - 1
     - Last (256th) word of the lane-tile
   * - ``drn_data``
     - out
     - 64
     - {acc(m, n+1), acc(m, n)} with n even
   * - ``drn_credit``
     - in
     - 1
     - One pulse per word freed in the top's FIFO for this lane
   * - ``scan_en``
     - in
     - 1
     - Scan enable
   * - ``scan_in``
     - in
     - 15
     - Chain inputs (unused in the RTL, connected by the scan stitch)
   * - ``scan_out``
     - out
     - 15
     - Chain outputs (tied to 0 in the RTL, connected by the scan stitch)

``spn_last`` marks the lane's last activation beat of a packet, the last value
beat of a weight packet, and every configuration beat.

Drain words come in row-major order. Word w of a lane-tile (0 to 255) holds row
m = w/16 and columns n = 2(w mod 16) and n+1. The top gathers words 4j to 4j+3
into result beat j, word k of the four in bits [64k+63:64k].

Every lane input is registered at the pin before any logic, every lane output
comes straight from a register, and there is no combinational path from a lane
input to a lane output.


Credits
=======

Spine, top to lane
------------------

- The top keeps one counter per lane, set to ``SPN_BUF`` = 4 by reset. It
  decrements when the top sends a beat to that lane and increments on each
  ``spn_credit`` pulse from it. A send and a returned credit in one cycle leave
  it unchanged.
- A beat goes out only when every lane it targets has a credit. A weight beat
  for several lanes waits until all of them have one. Beats never overtake one
  another.
- The lane pulses ``spn_credit`` for one cycle for each beat popped from its
  buffer, at most one a cycle.
- A beat therefore never reaches a full lane buffer.

Drain, lane to top
------------------

- The lane keeps one counter, set to ``DRN_CREDITS`` = 8 by reset. It decrements
  for each word sent on ``drn_`` and increments on each ``drn_credit`` pulse.
- ``drn_valid`` is high for one cycle per word, and a word is sent only with a
  credit.
- The top pulses ``drn_credit`` for one cycle for each word popped from that
  lane's eight-word FIFO.


Reset at the ports
==================

Edge 0 is the first rising edge that samples ``rst_n`` high after a reset, and
``READY_DELAY`` = 8. ``rst_n`` must be held low for at least ``READY_DELAY``
cycles with ``clk`` running.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Behaviour
   * - ``op_ready``
     - Low from the first edge that samples ``rst_n`` low up to and including
       edge 7. High right after edge 8 unless back-pressure holds it low, so a
       beat offered in that cycle is taken at edge 9.
   * - ``op_valid``, ``op_data``
     - Ignored while ``op_ready`` is low. The first beat taken after reset is a
       header.
   * - ``op_error``
     - Low from the first edge that samples ``rst_n`` low until a new malformed
       header
   * - ``res_valid``
     - Low from the first edge that samples ``rst_n`` low until a result of a
       tile sent after reset
   * - ``res_data``, ``res_lane``, ``res_last``
     - Not defined while ``res_valid`` is low
   * - ``res_ready``
     - Ignored while ``res_valid`` is low
   * - ``spn_*`` (lane inputs)
     - The top sends no beat while it or any lane is in reset
   * - ``spn_credit``
     - Low while the lane is in reset
   * - ``drn_valid``, ``drn_last``
     - Low while the lane is in reset
   * - ``drn_credit``
     - Ignored while the lane is in reset. The lane restarts with eight credits
       and the top with an empty FIFO.
   * - ``scan_*``
     - Not affected by ``rst_n``. ``scan_en`` must be low during a functional
       reset.

Credits and drain words in flight when reset starts are cleared with the stages
that hold them, so no credit or word from before a reset is counted after it.


Order and collisions
====================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests that meet
     - Outcome
   * - Line memories (one port for value and bitmap macros)
     - Loader write and compute read in one cycle
     - The compute read wins, except in a cycle that follows one in which the
       loader asked and lost. Then the loader wins. The loader gets at least one
       cycle in two while it waits.
   * - Line memories, one line
     - Write of a line and read of the same line
     - Never. The loader writes only a chunk buffer that compute has released,
       and compute reads only a buffer that is full.
   * - Lane input buffer
     - Push and pop in one cycle
     - Both take place. A push into a full buffer cannot happen because of the
       credits.
   * - Lane configuration
     - Several configuration beats before one tile start, in any cycle against
       the chunks around them
     - Each beat is taken when it reaches the buffer head. The last one bound
       after the previous tile start and at or before this one sets ``kc``, as
       given under configuration timing.
   * - Weight-column queue
     - A DPG ahead of the others by ``COLQ`` columns
     - The DPG waits until the slowest DPG frees the oldest column
   * - One accumulator, same DPG, distance 1
     - Partial sum enters A while the earlier one is in R
     - Forwarded from W in X. The bank read is skipped.
   * - One accumulator, same DPG, distance 2
     - Earlier sum in X
     - Forwarded from W2 in X. The bank read is skipped.
   * - One accumulator, same DPG, distance 3
     - Earlier sum in W, so the read and the write fall on the same edge
     - Forwarded from W3 in X. The bank read is skipped, since it would return
       the old word.
   * - One accumulator, same DPG, distance 4 or more
     - Earlier sum written
     - Normal bank read, which returns the written word
   * - One accumulator, two DPGs
     - Partial sums from different DPGs
     - Never. DPG d only holds rows with m[1:0] = d.
   * - One bank, one cycle
     - Two partial sums
     - Never, by the bank map. ``stc_merge`` asserts it.
   * - Bank read port
     - Drain read and accumulate read
     - The accumulate read wins. The drain gets a grant in the same cycle only
       when the port is free, and asks again in the next cycle.
   * - Bank, one cycle
     - Drain read and accumulate write
     - Both take place. They address different tiles, so never the same word.
   * - Valid bits
     - Drain clearing tile t and accumulate setting tile 1-t
     - Disjoint bits, so the order is free
   * - Tile buffer t
     - A DPG's first pair of tile t and the drain of the previous use of t
     - The DPG waits until the drain has sent all 256 words of the buffer
   * - Drain port
     - Word ready without a credit
     - The drain waits for a credit
   * - Result port
     - Several lanes with four words ready
     - Round robin between lanes. The order between lanes is free, and the
       order within a lane is fixed.
   * - Result port
     - ``res_ready`` low
     - The beat is held with ``res_valid`` high. The lanes stop at their
       credits and, in time, the operand port lowers ``op_ready``.

Memory models
-------------

The project's behavioural models of the three macros behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 28 26 26

   * - Model
     - Write
     - Read
     - Read and write together
   * - ``fakeram_256x64``, ``fakeram7_256x32``
     - At the edge with ``ce_in`` and ``we_in`` high, plain overwrite
     - At the edge with ``ce_in`` high and ``we_in`` low. ``rd_out`` holds its
       value in every other cycle, write cycles included.
     - Not possible on the single port
   * - ``fakeregfile_64x64``
     - At the edge with ``wen_in`` high, only the bits set in ``wmask_in``
     - At the edge with ``ren_in`` high. ``rdata_out`` holds otherwise.
     - Same word on the same edge returns the old word. Different words are
       independent.

The design never reads a regfile word on the edge that writes it, because the
distance-3 case is forwarded and the drain only reads a finished tile.
