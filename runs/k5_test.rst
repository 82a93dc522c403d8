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

The runs stand as misses on the release-1.0 configurations in
``signoff/pending`` until the fix lands. They do not check that a configuration
beat's credit returns in the cycle it reaches the head, and they hold no
configuration inside a single chunk.
