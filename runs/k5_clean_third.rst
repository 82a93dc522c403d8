Third clean-checkout sign-off of the K5 build
=============================================

We cloned commit d9aadac into a new folder beside the locked limits, linked
``build/`` to an empty folder, and ran ``make signoff THREADS=4
SIGNOFF_RECORD=--record``. The design, the K5 ECO and the flow are those of
e211f6b (``runs/k5_clean_second.rst``); since then only the lane's job
count in ``make signoff`` changed, from 8 to 4 (c9f6ecc). Every slack,
power and IR figure rests on the typical-only macro views and is an
estimate.

This record is written as the build goes. The first two phases have run.

Lane
----

The first phase built the lane from the frozen RTL to the routed release-1.0
lane and then the K5 ECO; the second ran the lane's whole sign-off in
``signoff/stc_lane_k5.toml`` at ``-j 4``::

  synth-cluster            PASS     5 s
  lane-layout              PASS   381 s
  check-reset-x            PASS     1 s
  check-virus-replay       PASS     5 s
  signoff-lane             PASS  6800 s  SIGNOFF PASS stc_lane_k5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``coverage``, which the kernel killed at ``-j 8`` in the clean run of
e211f6b, passed::

  PASS  coverage     3 of 3 items passed, 4350 s
          note: lines: 100.0% by the design's own bench alone, which is what binds at a release
          note: branches: 100.0% by the design's own bench alone, which is what binds at a release

The lane's figures are those of the clean runs of d2921a0 and e211f6b:
setup +49.87 ps at SS, hold +9.53 ps at FF, 62.46 mW, 71,208 cells after
synthesis, and the ECO at 90 cells added, 23 removed, none moved or
resized, 193 nets routed again. The lane GDS is again ``00c8f5d8...``, and
the final DEFs of the release-1.0 lane and of the ECO ``307ff5e1...`` and
``f261f8f8...``, so the layout is byte for byte that of d2921a0 and the
picture of ``runs/k5_clean.rst`` stands.

Memory
------

Each phase's machine peak, from ``make signoff``'s own sampler::

  phase 1   2.52 GiB
  phase 2  38.06 GiB   signoff-lane at -j 4, step peak 37.77 GiB, largest process 21.06 GiB

The lane's phase stayed under the 85% bar (40.1 GiB of 47.2), where it
took the whole machine at ``-j 8`` in the clean run of e211f6b. It took
6,800 s, against 6,131 s at ``-j 8`` in the clean run of e211f6b and 9,374 s
at ``-j 4`` in the run again on that build; we did not look for the cause of
the gap between the two runs at ``-j 4``.
