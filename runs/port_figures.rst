Port figures for the specification
==================================

The specification now says how each cycle figure is taken at the ports: tile
cycles, the fill of one chunk, the virus run and its tiles, a dense tile and
the rise of ``op_error``. We took the RTL's figures for those rules with short
simulator runs of the cluster bench.

- RTL: ``rtl/`` with the K5 patch of ``eco/k5`` (the lane copies that ``make``
  writes to ``build/lane/k5/rtl``), at commit 4261e23, with ``STC_PAIRS``
  defined as 12, 16, 20 or 24 on the simulator's command line.
- Bench: a scratch copy of ``tb/stc_tb.sv`` with three added print lines, not
  committed: the cycle of each malformed header taken, the first cycle that
  sees ``op_error`` high, and the lane and cycle of each ``res_last`` beat. Its
  checks are those of the bench. Every run had ``+period_ns=0.909``.
- Cycle c of the prints is the falling edge at which the bench samples the
  outputs and drives the inputs for rising edge c + 1, as in the stimulus file
  (*Turaco-STC integration notes*, section "Power-virus stimulus").

Power-virus run for each ``PAIRS``
----------------------------------

``+test=virus``, seed 1. Tiles and K are the bench's defaults unless a
plusarg is named. The steady tiles are the spacings of each lane's
``res_last`` beats from the second tile on, 96 of them at 13 tiles.

.. list-table::
   :header-rows: 1
   :widths: 10 26 18 14 16 16

   * - PAIRS
     - Tiles and K
     - Steady tiles
     - Longest drain
     - Run (cycles)
     - Bench
   * - 12
     - 13 at K = 64
     - all 1,366
     - 505
     - 19,068
     - PASS
   * - 16
     - 13 at K = 64
     - 1,023 to 1,024
     - 505
     - 14,622
     - PASS
   * - 20
     - 13 at K = 128
     - all 1,639
     - 505
     - 22,617
     - FAIL
   * - 20
     - 11 at K = 128 (``+virus_tiles=11``)
     - all 1,639
     - 505
     - 19,339
     - PASS
   * - 24
     - 13 at K = 128
     - 1,365 to 1,366
     - 505
     - 19,068
     - PASS

::

  BENCH FAIL power-virus run took 22617 cycles (cycle 22617)

Dense tiles, ``PAIRS`` = 12, ``+virus_zero=0 +virus_tiles=3``: every steady
tile took 2,731 cycles at K = 64 (32,768 matched pairs) and 10,923 at K = 256
(``+virus_kc=4``, 131,072 pairs), each exactly its pairs divided by 12 rounded
up. The K = 256 run fails only the 20,000-cycle length of the virus run
(34,078 cycles), which three such tiles cannot meet.

Sustained runs
--------------

``+test=sustained``, five tiles of K = 256 back to back to all lanes, seeds 1
to 8. The bench's figure is the mean spacing of ``res_last`` from the second
tile to the last on the slowest lane; single spacings are the three of each
lane over that span (24 a seed).

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 26 26

   * - PAIRS
     - Limit
     - Bench figure over seeds
     - Lane means
     - Single spacings, over the limit
   * - 12
     - 2,933
     - 2,823 to 2,869, all pass
     - 2,706 to 2,869
     - 2,585 to 3,020, 4 of 192
   * - 20
     - 1,760
     - 1,731 to 1,765, seed 4 fails
     - 1,683 to 1,765
     - 1,644 to 1,865, 37 of 192

::

  BENCH FAIL tile_cycles 1765 x pairs 20 exceeds 35200 (cycle 10030)

Fill and ``op_error``
---------------------

``+test=fill`` at ``PAIRS`` = 12::

  INFO lane 0 took its first chunk in 154 cycles, limit 182

``+test=malformed``, seeds 1 to 4. In every seed ``op_error`` was first seen
high two cycles after the cycle that offered the first malformed header with
``op_ready`` high: 3002 and 3004, 3132 and 3134, 3325 and 3327, 2877 and 2879.
In seed 1 the operand port had taken nothing for the two cycles before. Its
stimulus lines show the header offered at line 3002, so rising edge 3003 takes
it, and ``op_error`` high from line 3004, after rising edge 3004::

  cycle  op_valid  op_ready  op_error
  3002   1         1         0
  3003   0         1         0
  3004   1         1         1

What was not run
----------------

- The number of operand beats taken before ``op_ready`` falls with
  ``res_ready`` held low, which the specification leaves free.
- ``op_error`` behind queued beats: the four seeds each give one case with the
  stream idle, and the later rise is reasoned from the decoder parsing in
  stream order.
- Netlist runs. Only the RTL was simulated, and only the virus run at
  ``PAIRS`` = 12 is part of sign-off. The bench's virus run still defaults to
  13 tiles at ``PAIRS`` = 20 and needs ``+virus_tiles=11`` to follow the
  specification; this stands in ``signoff/pending``.
