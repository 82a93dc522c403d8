Lane cycle model: throughput, drain and column queue
=====================================================

The figures below come from the cycle model of one lane in ``model/stc_cycle.py``.
It is a cycle model written from the specification and not the RTL. It follows
the lane's match unit, operand staging, line memory port, accumulate read ports
and drain cycle by cycle, and carries bitmaps only, never values. Function is
covered separately by ``model/stc_model.py``, which the tests compare with a direct
matrix product.

The tables were produced by::

   python3 model/stc_cycle.py --report

The run takes about 30 s on two processes. It exits with status 1 when the built
``PAIRS`` value (16, or ``--pairs``) misses its tile limit or the drain budget, as
it does with ``--colq 2``. The functional model and the cycle model are unit tested
by ``python3 model/test_model.py`` (or ``python3 -m pytest model``).

Seeds 1, 2 and 3 are fixed. Each seed runs ten back-to-back tiles of K = 256, and
we measure the eight tiles after the first. The first tile fills the pipeline and the last one only keeps every DPG busy
to the end of the measured span. Fill runs at the same time as compute, so every
tile figure includes it.

What is modelled
----------------

* The operand port sends one beat a cycle. An activation packet holds the port
  for 256 cycles and gives this lane one beat in eight. A weight packet sends its
  72 beats at one in two cycles. Every header takes one cycle. All eight lanes are
  assumed to run in step, so the port stalls only when this lane has no credit.
* The lane input buffer has four entries. Its credit loop is ten cycles (three
  spine stages each way plus the pin and counter registers).
* The loader writes one line a cycle when granted. A bitmap beat goes to its
  register and takes no memory slot. Encoder latency is left out because it does
  not change the rate.
* The single-port line memory grants one access a cycle. A compute read wins,
  except that the loader wins in a cycle after one in which it asked and lost.
  Among compute reads, rows for a DPG's current pass go first, then the column
  stream, then the rows for the next pass.
* A line is usable at the multipliers six cycles after its read is granted. The
  two halves of a column are tracked separately.
* Each DPG holds two row sets (current pass and next pass, four line reads each).
  A column enters the queue when it is fewer than ``COLQ`` columns ahead of the
  oldest column still in use. It leaves when every DPG has finished both of its
  outputs.
* The match window holds four block pairs, starting at the block pair of the next
  unissued match, and stops at the first block pair whose operands are not yet
  present. A DPG issues up to ``PAIRS/4`` matches a cycle and emits at most one
  partial sum. Products of the next output go to the carry register.
* A partial sum reads its bank two cycles after issue unless the same DPG sent one
  to the same accumulator in the previous three cycles (forwarded).
* A chunk buffer is freed one cycle after its 160th and last read is granted.
* The drain starts six cycles after the last DPG finishes the tile, reads one word
  a cycle in row-major order on a free bank read port, and holds eight credits.
  Every lane drains at once, so the top takes four words from this lane once in
  eight cycles.
* A DPG issues the first pair of tile T only after the drain of tile T-2 ends.

Random operands have 50% independent zeros in every element of both operands, so
the rows of one pass differ in density and the DPGs drift apart. The dense
(power-virus) operands have no zeros.

Lost multiplier slots are counted per DPG and cycle under one cause each.

* Underfill: the window had all its operands but fewer matches than multipliers.
* Queue: the next column was not yet in the queue, or entered it too recently to
  be read. With independent rows this is the DPG drift loss.
* Read: the operand was admitted but its read waited on the port.
* Fill: the chunk was not yet loaded.

Throughput for each PAIRS
-------------------------

``COLQ`` = 8. The limit is 2,200 x 16 / ``PAIRS``. Tile, fill and compute are in
cycles, and the port share is line reads and writes (256 per chunk) against cycles.

=====  ====  =====  ======  =====  ===========  =======  ======  ======  ==========  =============  ======
PAIRS  tile  limit  result  use %  underfill %  queue %  read %  fill %  fill/chunk  compute/chunk  port %
=====  ====  =====  ======  =====  ===========  =======  ======  ======  ==========  =============  ======
12     2797  2933   pass    97.6   0.2          2.3      0.0     0.0     419         699            37
16     2108  2200   pass    97.1   0.7          2.2      0.0     0.0     418         527            49
20     1777  1760   FAIL    92.2   1.8          1.1      2.2     2.8     440         444            58
24     1771  1467   FAIL    77.0   3.5          0.5      3.5     15.5    439         443            58
=====  ====  =====  ======  =====  ===========  =======  ======  ======  ==========  =============  ======

At ``PAIRS`` = 16 a tile takes 2,108 cycles, 92 cycles (4%) inside the limit. The
seeds give 2,097 to 2,117. Underfill stays at 0.7% against its 2% budget,
and the port never holds back an operand. Drift is the largest loss.

``PAIRS`` = 20 and 24 are limited by fill, not by the match unit. A chunk cannot
fill in fewer than 402 port cycles, and four credits over a ten-cycle loop hold the
weight beats to 0.4 a cycle, which brings fill to about 440 cycles. We reran the
report with a shorter loop and with a deeper buffer to see how much of this is the
credit loop.

=====================================  ===========  ==========  ===========  ==========
Run                                    PAIRS 20     fill/chunk  PAIRS 24     fill/chunk
=====================================  ===========  ==========  ===========  ==========
``--report`` (buffer 4, 3 stages)      1777 FAIL    440         1771 FAIL    439
``--report --spine-stages 2``          1705 pass    391         1642 FAIL    407
``--report --spn-buf 6``               1704 pass    363         1610 FAIL    399
=====================================  ===========  ==========  ===========  ==========

So ``PAIRS`` = 20 holds its limit only with a credit loop of eight cycles or a
buffer of six entries. ``PAIRS`` = 24 fails in every case because the operand port
itself needs about 402 cycles a chunk against the 367 that its limit allows.
``PAIRS`` = 16 and 12 are unchanged by either setting.

Drain
-----

The budget is 60% of the tile time. Drain is counted from the end of the tile to
the last word sent.

=====  ====  =====  =======  ==========  ===========  =============  ======
PAIRS  tile  drain  drain %  dense tile  dense drain  dense drain %  result
=====  ====  =====  =======  ==========  ===========  =============  ======
12     2797  505    18       10922       506          5              pass
16     2108  506    24       8192        505          6              pass
20     1777  506    28       6554        504          8              pass
24     1771  505    29       5461        504          9              pass
=====  ====  =====  =======  ==========  ===========  =============  ======

The drain is set by the result port, which takes four words from each lane once
in eight cycles, so 256 words need about 500 cycles. The measured drain is within a
few cycles of that rate in both workloads, which shows that accumulate reads
rarely hold it back, even with four accumulates a cycle in the dense run. The dense
tile reaches exactly 2,048 cycles a chunk at ``PAIRS`` = 16, which is full use.

Column queue
------------

``PAIRS`` = 16. The lockstep columns repeat the run with the same two rows in every
DPG of a pass, which removes drift. The drift cost is the lockstep slot use minus
the slot use with independent rows.

====  ====  =====  ===========  =======  ======  ==============  ================  ============  ======
COLQ  tile  use %  underfill %  queue %  read %  lockstep use %  lockstep queue %  drift cost %  result
====  ====  =====  ===========  =======  ======  ==============  ================  ============  ======
2     2245  91.1   0.6          8.3      0.0     98.5            0.8               7.4           FAIL
4     2159  94.8   0.6          4.6      0.0     99.3            0.0               4.6           pass
6     2128  96.2   0.7          3.2      0.0     99.3            0.0               3.2           pass
8     2108  97.1   0.7          2.2      0.0     99.3            0.0               2.2           pass
12    2088  98.0   0.7          1.3      0.0     99.3            0.0               1.4           pass
====  ====  =====  ===========  =======  ======  ==============  ================  ============  ======

The drift loss falls roughly as 1/``COLQ``. Without drift two entries are nearly
enough, because a column is usable seven to eight cycles after its entry frees. With
independent rows the per-pass work of a DPG varies by about 9% (one standard
deviation), and the
fastest DPG waits whenever it runs ``COLQ`` columns ahead of the slowest.

We chose ``COLQ`` = 8. It holds the limit with 92 cycles to spare and a total loss
of 2.9% of multiplier slots against the 6.9% that the limit allows. Its drift loss of 2.2% is a little
over the 2% share of the loss budget, which the 0.7% underfill more than covers.
Twelve entries would bring drift to 1.3% at the cost of four more column entries
of staging flops.

Not covered
-----------

* One lane is simulated. Skew between lanes at the operand port and on the result
  port is not modelled, and ``res_ready`` is always high.
* Spine and credit latencies are assumed from the register stages in the plan. The
  RTL will fix them, and the PAIRS 20 result depends on them.
* Dense operands have no zeros at all. Random INT8 values would have a few.
* Configuration packets, resets and short tiles (K below 256) are not run in the
  cycle model. The functional model and its tests cover them.
