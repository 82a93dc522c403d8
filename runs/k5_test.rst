K5 directed test on the release-1.0 RTL
=======================================

Closure finding K5 had been shown only by a scratch run. We wrote it as the
run ``cfgtile`` of both benches, from the interface's configuration timing as
release 1.1 specifies it: a K = 128 tile with one configuration between its two
chunks and a second after its last chunk, then tiles at the second K, whose
results must match the bench's reference. The cases are 128 to 64 and 256, 128
to 256 and 64 with the result port or the lane's drain credits held back 400
cycles in 1,000, 128 to 192 and 128 after 500 idle cycles, and at the cluster a
second configuration sent to lanes 0 to 3 only. Every wait has a bound on
cycles (15,000 at the cluster, 10,000 at the lane) and ends in an error that
says what it waited for.

The cluster bench holds at most twelve runs in the sign-off design check, so
``cfgtile`` follows ``config`` in one run, ``+test=config,cfgtile``. The lane
runs it as a second run of its extra bench.

On the release-1.0 RTL (commit f99518c, ``rtl/`` as frozen) both benches stop
in the first case, as K5 predicts. The cluster, by ``signoff run
signoff/stc_cluster.toml --only design,bench``::

  FAIL  bench        14 of 15 items passed
  fail run/test=config,cfgtile: BENCH FAIL cfgtile, K = 64 inside, K = 256 after: 15000 cycles
    without lane 0 returning tile 16 (beat 0 of 64 taken), 2658 operand beats left (cycle 37412)

The lane bench alone, by the simulator with ``+test=cfgtile``::

  INFO cfgtile, K = 64 inside took 1744 cycles
  BENCH FAIL cfgtile, K = 64 inside, K = 256 after: 10000 cycles without drain word 0 of tile 4,
    512 words and 829 spine beats left (cycle 11788)

The first case, one configuration inside a tile, passes on release 1.0 and
checks the bench's reference on the real RTL. The other eleven cluster runs
and ``lastword`` give the same cycle counts and result digests as before the
benches took their shared include.

The test's checks were each seen to fail on a scratch copy of the bench: a
reference with the first configuration winning gave ``K = 64, the run expects
K = 256``, a hold length of zero gave ``res_ready was never low``, and tiles
declared at the wrong K mismatched from drain word 256.

The review of the fix added ``cfgchunk``, ``cfgpair`` and ``cfgrace`` (commit
4eb24da). Run by the simulator alone on the release-1.0 RTL, each stops at its
first hang::

  lane cfgchunk:    BENCH FAIL cfgchunk, K = 128 then K = 64 between the activation and weight packets:
    10000 cycles without drain word 0 of tile 0, 512 words and 277 spine beats left (cycle 10024)
  lane cfgpair:     BENCH FAIL cfgpair, pairs after the first and the third of four chunks:
    10000 cycles without drain word 0 of tile 7 (cycle 20110)
  lane cfgrace:     BENCH FAIL cfgrace from the last beat, delay 1: 10000 cycles without the lane
    taking every spine beat, 101 beats left (cycle 10671)
  cluster cfgchunk: BENCH FAIL cfgchunk ... 15000 cycles without lane 0 returning tile 0 (cycle 15020)
  cluster cfgpair:  BENCH FAIL cfgpair ... 15000 cycles without lane 1 returning tile 8 (cycle 29610)
  cluster cfgrace:  BENCH FAIL cfgrace, delay 1: 15000 cycles without the operand port taking every
    beat, 132 beats left (cycle 15720)

The first five cases of ``cfgpair`` pass on release 1.0, which accepts one
group of configurations before a tile start; its sixth hangs. Two faulty
copies of the patched logic, which take the second copy in the closing cycle
or overwrite a beat taken in it, are caught by ``cfgrace`` and ``cfgpair``.
``cfgchunk`` catches neither.

The runs stand as misses on the release-1.0 configurations in
``signoff/pending`` until the fix lands. They do not check that a configuration
beat's credit returns in the cycle it reaches the head, and they hold no
configuration inside a single chunk.
