Third clean-checkout sign-off of the K5 build
=============================================

We cloned commit d9aadac into a new folder beside the locked limits, linked
``build/`` to an empty folder, and ran ``make signoff THREADS=4
SIGNOFF_RECORD=--record``. The design, the K5 ECO and the flow are those of
e211f6b (``runs/k5_clean_second.rst``); since then only the lane's job
count in ``make signoff`` changed, from 8 to 4 (c9f6ecc). Every slack,
power and IR figure rests on the typical-only macro views and is an
estimate.

This record is written as the build goes. The first four phases have run.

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

Own checks
----------

The third phase ran the top's layout, the lane's sustained power run and
the own checks beside each other. Neither stream built the lane again, and
the lane GDS kept the digest that the lane's run judged::

  cluster-layout           PASS   209 s
  check-slvt               PASS     5 s
  check-floorplan-lane     PASS     1 s
  check-floorplan-cluster  PASS     3 s
  check-clock-tree         PASS     7 s
  check-flat-timing        PASS   122 s
  check-scan-lane          PASS    11 s
  check-scan-cluster       PASS    13 s
  check-grid-drc           PASS   589 s
  ir-sustained-lane        PASS  1880 s  SIGNOFF PARTIAL stc_lane_k5 (not signed off): 3 passed; ...

Every figure is that of the two earlier clean runs. Flat timing finds all
104 macros at 0.90/1.10 in each of its four sessions::

  flat_timing func slow: 104 macros, 0 not derated 0.90/1.10
  flat_timing func slow: setup 38.62 ps (TNS 0.00 ps)
  flat_timing func slow: hold 12.16 ps (TNS 0.00 ps)
  flat_timing func fast: hold 7.93 ps (TNS 0.00 ps)

The clock tree gives a register skew of 20.0 and 17.6 ps at the lane and
14.2 and 17.5 ps at the top (SS and FF), the lane pins within 7.1 ps of the
top mean at SS; the SLVT share is 6.1% and 5.2%; 15 lane chains and 125
cluster chains shift; and the floorplan rules pass, 13 and 23. The lane's
sustained run draws 64.06 mW with a drop of 0.368%.

Top
---

The fourth phase ran the top's whole sign-off at ``-j 10``. It read the
lane GDS that the lane's run had judged, and ``levels`` passed::

  PASS  mutants      2 of 2 items passed, 1427 s
  PASS  drc          3 of 3 items passed, 2626 s
          note: the deck ran on 639 of the die's 3192 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS stc_cluster: 30 passed; not applicable: frozen, antenna, faults, record

With the lanes' power counted (62.46 mW each, from the lane's run), the top
draws 516.06 mW under the power virus and its drop is 1.258%, under the
1.8% of the top. Setup is +44.05 ps at SS, hold +9.50 ps at SS and +5.99 ps
at FF, in both modes. The mutants check catches 28 of 30 and 18 of 20
control mutants, and lines and branches are covered to 100%. The slack,
mutant and coverage figures equal those of the top's run in the clean run
of d2921a0 (``runs/k5_clean.rst``), which left out the lanes' power after
``levels`` failed; the power and drop are those of the top's run at 7e42c72
with the released lane, 516.05 mW and 1.258% (``runs/k5_signoff.rst``).

Memory
------

Each phase's machine peak, from ``make signoff``'s own sampler::

  phase 1   2.52 GiB
  phase 2  38.06 GiB   signoff-lane at -j 4, 37.13 GiB, largest process 21.06 GiB
  phase 3  21.24 GiB   ir-sustained-lane 19.10 GiB (largest process 10.27 GiB), check-flat-timing 7.29 GiB

The phase's sampler and the steps' sample the machine at different
moments; the highest machine figure of the third phase, 21.59 GiB, is that
of ``check-flat-timing``'s runner.

::

  phase 4  36.32 GiB   signoff-cluster at -j 10, largest process 12.68 GiB

The lane's phase stayed under the 85% bar (40.1 GiB of 47.2), where it
took the whole machine at ``-j 8`` in the clean run of e211f6b. It took
6,800 s, against 6,131 s at ``-j 8`` in the clean run of e211f6b and 9,374 s
at ``-j 4`` in the run again on that build; we did not look for the cause of
the gap between the two runs at ``-j 4``.
