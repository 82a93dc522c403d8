Second clean-checkout sign-off of the K5 build
==============================================

We cloned commit e211f6b into a new folder beside the locked limits, linked
``build/`` to an empty folder, and ran ``make signoff THREADS=4
SIGNOFF_RECORD=--record``. The design, the K5 ECO and the three mends of
the first clean run (``runs/k5_clean.rst``) are unchanged; two build fixes
follow that run, the GDS stream without time stamps (24ab7cd) and the one
below. Every slack, power and IR figure rests on the typical-only macro
views and is an estimate. The lane's job count of ``make signoff`` changed
to 4 after this run (c9f6ecc, below).

The lane was built once and its GDS kept the digest that the lane's run
judged, but that run failed ``coverage`` when the machine ran out of memory,
so we stopped the build after the third phase. ``make handoff`` and ``make
handoff-readback`` did not run.

Lane rebuilt in the third phase
-------------------------------

In the clean run of d2921a0 both streams of the third phase ran the lane
flow again from synthesis, side by side in one build folder, although no
input had changed. The GDS stream wrote the time, so the top read a lane GDS
that the lane's run had not judged, and ``levels`` failed.

We ran the first phase alone on an empty build of cb5354e (``make signoff
SIGNOFF_PHASES=...`` with the first phase's streams) and then ``make -d
ir-sustained-lane``. Make took synthesis as out of date with every
prerequisite older than the netlist::

  Prerequisite 'build/stamps/setting/PAIRS' is older than target 'build/lane/synth.v'.
  Must remake target 'build/lane/synth.v'.
  Makefile:43: update target 'build/lane/synth.v' due to: unknown reasons

The only missing file on the way was the stamp of ``build/lane/k5/final.gds``,
which only the pattern rule of the IR runs names and which the first phase
never writes::

  Considering target file 'build/stamps/build/lane/k5/final.gds.sha256'.
   File 'build/stamps/build/lane/k5/final.gds.sha256' does not exist.

GNU make 4.4 takes such a file as intermediate; we take it that it then
judged the whole chain under it against the report that did not exist yet,
though the probe shows only the effect. The Makefile had
``.SECONDARY:``, which keeps intermediate files but leaves them intermediate.
It now declares ``.NOTINTERMEDIATE:`` where make knows it (e211f6b). On the
same first-phase build the probe then ran only the side-output tests and
started the sustained power run::

  test -f build/lane/final.odb
  signoff run signoff/stc_lane_k5.toml --only power,ir,lvs -j 4 --out build/ir/lane-sustained -D workload=sustained

A small makefile of the same shape (a missing stamp named only by a pattern
rule, two stages under it) did not rebuild under either declaration, so the
trigger needs more of the chain than that; we did not look for it in make's
source.

Make signoff
------------

The first three phases ran; the lane's run failed, so we stopped the build
before the top's run, whose ``levels`` check needs a lane run that says PASS
on the same GDS (``signoff help levels``). Fourteen of the 15 steps that ran
passed::

  synth-cluster            PASS     7 s
  lane-layout              PASS   567 s
  check-reset-x            PASS     1 s
  check-virus-replay       PASS     9 s
  signoff-lane             FAIL  6131 s  SIGNOFF FAIL stc_lane_k5 (not signed off): 28 passed; failed: coverage; ...
  cluster-layout           PASS   447 s
  check-slvt               PASS     9 s
  check-floorplan-lane     PASS     4 s
  check-floorplan-cluster  PASS     7 s
  check-clock-tree         PASS    14 s
  check-flat-timing        PASS   278 s
  check-scan-lane          PASS    31 s
  check-scan-cluster       PASS    42 s
  check-grid-drc           PASS  1316 s
  ir-sustained-lane        PASS  3640 s  SIGNOFF PARTIAL stc_lane_k5 (not signed off): 3 passed; ...

In the third phase neither stream built the lane again. Both began with the
side-output tests, and ``cluster-layout`` went on to the top's flow
(447 s, against 831 s with the rebuild)::

  test -f build/lane/final.odb
  LANE_VIEWS=build/lane/views LANE_DB=build/lane/final.odb LANE_SDC_DIR=constraints CORNER=typical \

The lane GDS kept the digest that the lane's run judged, ``00c8f5d8...``,
the same as two streams of the ECO DEF gave at 24ab7cd. The final DEFs of
the release-1.0 lane and of the ECO are again ``307ff5e1...`` and
``f261f8f8...``. Since the lane's layout is byte for byte that of d2921a0,
we drew no new picture: ``pictures/lane_eco_k5_release_1_1.png``
(``runs/k5_clean.rst``) shows this build's ECO. The top's layout was built
in the third phase but not judged, and its picture of release 1.0 stands.

Lane run killed for memory
--------------------------

The lane's run failed one check, ``coverage``, whose simulator build was
killed by the kernel::

  ERROR coverage     1 of 2 items passed, 1793 s
          error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus; ...
  Out of memory: Killed process 14984 (cc1plus) total-vm:16155788kB, anon-rss:15900980kB, ...

The phase reached the machine's whole 47.197 GiB (``machine_peak_gib`` of
the step and of the phase), against 42.96 GiB in the clean run of d2921a0
at ``-j 6`` and 42.92 GiB at ``-j 8`` in that of 4261e23. The compiler of
the coverage simulator alone held 15.9 GB. All other 28 checks passed with
the figures of the first clean run: setup +49.87 ps, hold +9.53 ps at FF,
62.46 mW, 71,208 cells after synthesis, and ``goals`` with 90 cells added.
The run wrote its figures to the clone's ``runs/signoff.csv``; we did not
commit them.

The miss of the 85% memory bar was known (``signoff/pending``); this run
shows that it is not a margin question only, since the run that crosses
the machine's memory loses a check. The sign-off command runs its checks
side by side up to its job count, and several of them build and compile a
netlist simulator of the lane. A job count low enough that no three
compilers meet is the mend that we can justify; ``-j 6`` kept the peak of
``-j 8``, so fewer than six are needed.

Lane run again at -j 4
----------------------

To see which processes meet at the peak, we ran the lane's whole run again on
the same build after the third phase, under the step runner, at ``-j 4``
(``make signoff-lane SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record``), with a
sampler of our own, outside the project, that wrote the machine's used
memory and its six largest processes with their folders every 5 s. The
sign-off command's own process held 9.2 GB throughout, and each simulator
build came as a translator of up to 10.3 GB followed by a compiler of up to
16.4 GB. The highest sample, 36 minutes in::

  19:07:49 used 36.06 15.8 .../stc_lane_k5/mutants/bench1/obj :: cc1plus | 10.3 :: verilator_bin | 9.2 :: signoff

No sample held two compilers over 5 GB at once, and ``coverage`` passed::

  PASS  coverage     3 of 3 items passed, 5276 s
          note: lines: 100.0% by the design's own bench alone, which is what binds at a release
          note: branches: 100.0% by the design's own bench alone, which is what binds at a release

At ``-j 8`` two such compilers beside the command's own 9.2 GB and another
translator need about 51 GB, more than the machine has, which agrees with
the kill above. The run passed every check in 9,374 s, against 6,131 s at
``-j 8``::

  PASS  gatesim      24 of 24 items passed, 9049 s
  PASS  mutants      2 of 2 items passed, 9349 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS stc_lane_k5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The step runner gave a machine peak of 36.14 GiB, 76.6% of the machine,
under the 85% bar, with a largest process of 21.06 GiB. ``make signoff``
now runs the lane's whole run at ``SIGNOFF_LANE_JOBS=4``, which lengthens
its second phase by about 54 minutes on this machine. No clean ``make
signoff`` has yet run at that count. This lane run is not part of a clean
``make signoff`` and signs off nothing that the top can count until one is.

Memory
------

Each phase's machine peak, from ``make signoff``'s own sampler::

  phase 1   2.84 GiB   lane-layout 2.87 GiB
  phase 2  47.20 GiB   signoff-lane at -j 8, the whole machine, largest process 17.71 GiB
  phase 3  22.01 GiB   ir-sustained-lane 22.00 GiB (largest process 10.27 GiB), check-flat-timing 4.07 GiB

The third phase took 22.0 GiB without the rebuild, against 22.1 GiB with
it, so the sustained run sets that peak.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - d2921a0
     - e211f6b
   * - Lane built in the third phase
     - twice more, side by side, from synthesis
     - not at all
   * - Lane GDS that the top would read
     - ``a4b582d1...``, not the ``d167de6d...`` that the lane's run judged
     - ``00c8f5d8...``, the one that the lane's run judged
   * - ``cluster-layout``
     - 831 s
     - 447 s
   * - Lane sign-off
     - SIGNOFF PASS, 29 checks, 42.96 GiB at -j 6
     - SIGNOFF FAIL on ``coverage``, 47.20 GiB at -j 8; run again at -j 4, SIGNOFF PASS, 29 checks, 36.14 GiB
   * - Lane setup at SS, hold at FF, power, cells added
     - +49.87 ps, +9.53 ps, 62.46 mW, 90
     - +49.87 ps, +9.53 ps, 62.46 mW, 90
   * - Lane sustained power, drop
     - 64.06 mW, 0.368% and 0.313%
     - 64.06 mW, 0.368% and 0.313%
   * - Flat timing, func setup at SS, hold at SS and FF
     - +38.62, +12.16, +7.93 ps
     - +38.62, +12.16, +7.93 ps
   * - Clock tree, SLVT share, scan chains, floorplan rules
     - 40 of 40; 6.1% and 5.2%; 15 and 125; 13 and 23
     - the same

Failed or not run
-----------------

- The lane's run failed ``coverage``: its simulator build was killed for
  memory. The clean ``make signoff`` of the K5 build therefore does not
  pass. The run again at ``-j 4`` passed, but it is not part of a clean
  ``make signoff``, and the top's run did not follow it.
- We stopped the build after the third phase. The top's run, the IR maps
  and the top's drop with the lanes' currents did not run: the top's
  ``levels`` needs a lane run that says PASS.
- ``make handoff``, ``make handoff-readback`` and the release runs did not
  run. The readback's reference-register check has run only on the
  uncommitted build of 4261e23 (``runs/k5_clean.rst``).
- The cause of the third phase's rebuild rests on the probe above; a small
  makefile of the same shape did not reproduce it.
- CI passed 9 of 9 steps on a fresh clone of c9f6ecc with an empty
  ``HOME`` (``signoff-lane`` 1,219 s, ``signoff-cluster`` 912 s); it runs no
  whole sign-off and no layout past placement.
- Every slack, power and IR figure rests on the typical-only macro views and
  is an estimate.
