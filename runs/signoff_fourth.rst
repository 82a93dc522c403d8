Fourth pass: sign-off after the closure changes
===============================================

This pass runs the sign-off command and the own checks on the build of
f1cbd7d, which joins the closure changes: the top grid of ``runs/top_ir.rst``,
the clock trees of ``runs/clock_tree.rst``, the power-virus stimulus of
``runs/virus_stimulus.rst``, the lane bench of ``runs/mutant_tests.rst`` and the
single assertion enable. The RTL's logic is that of the 3baf568 freeze, and the
synthesized netlists are byte-identical to it. Both levels were rebuilt from
their synthesized netlists at ``THREADS=4``, the count that ``make signoff``
uses, after ``make clean-lane clean-cluster``, in about 11 minutes each. The lane's final DEF equals, byte for byte, that of the build
on which the clock trees were tuned. The flow's final reports::

  lane final: setup 45.3 ps at SS (TNS 0.0)
  lane final: hold 28.4 ps at slow
  lane final: hold 9.8 ps at fast
  cluster final: setup 46.7 ps (TNS 0.0), hold 12.2 ps (TNS 0.0) at slow
  cluster final: setup 255.1 ps (TNS 0.0), hold 7.9 ps (TNS 0.0) at fast

The bump sources written by the floorplan equal the committed
``signoff/stc_cluster.sources.toml``. Every power and IR figure rests on the
typical-only macro views and the fixed macro power, and is an estimate. This is
not the clean-checkout ``make signoff`` run that closes the design: the
synthesized netlists were kept, and the steps were started one by one.

Lane whole run
--------------

``make signoff-lane SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` passed in 88
minutes, beside the own checks, and wrote the lane's figures to
``runs/signoff.csv``. The lane bench's ``lastword`` run joins the bench as an
extra bench, and ``goals`` now holds the outline to the locked 32,760 um2::

  PASS  drc          3 of 3 items passed, 4189 s
          note: the deck ran on 68 of the die's 338 windows; --seed draws others
          note: 54539 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  gatesim      24 of 24 items passed, 4553 s
  PASS  mutants      2 of 2 items passed, 4646 s
  PASS  power        3 of 3 items passed, 4921 s
  PASS  ir           2 of 2 items passed, 5261 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - f553356 (third pass)
     - f1cbd7d
   * - Setup at SS, func
     - +50.3 ps
     - +49.9 ps
   * - Hold at SS and FF, func
     - +25.4 and +9.1 ps
     - +28.2 and +9.5 ps
   * - Port skew at SS (at most 45.45 ps)
     - 9 ps
     - 11.1 ps
   * - Power, virus workload, TT
     - 60.15 mW (old virus)
     - 62.45 mW
   * - Static drop, ``VDD`` and ``VSS`` (at most 0.6%)
     - 0.385% and 0.327%
     - 0.369% and 0.313%
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - Lines and branches covered
     - 833 and 319, all
     - 773 and 283, all
   * - Die area (at most 32,760 um2)
     - 32,757 um2
     - 32,757 um2

The coverage counts fell because the assertion enable now lives in one
simulation-only module. The mutants that survive are 10 (a clock gate's test
enable, power only), 90 and 96, which change no output for any allowed input
(``runs/mutant_tests.rst``). The bench alone catches 17 of 20 control mutants,
which is what a release counts.

Top whole run
-------------

Once the lane had passed, ``make signoff-cluster SIGNOFF_JOBS=14
SIGNOFF_RECORD=--record`` ran every check of the top in one run and wrote its
figures to ``runs/signoff.csv``. Each lane counts with the power of the lane's
passing run, and ``levels`` finds that run on the same GDS::

  PASS  gatesim      24 of 24 items passed, 1460 s
  PASS  power        3 of 3 items passed, 1704 s
          note: each stc_lane counts with the 62.45 mW of its own run
  PASS  mutants      2 of 2 items passed, 2027 s
  PASS  ir           2 of 2 items passed, 2433 s
  PASS  drc          3 of 3 items passed, 5241 s
          note: the deck ran on 639 of the die's 3192 windows; --seed draws others
          note: 770388 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stc_cluster: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - f553356 (third pass)
     - f1cbd7d
   * - Verdict
     - SIGNOFF OPEN (``ir``)
     - SIGNOFF PASS
   * - Setup at SS, func
     - +100.2 ps
     - +44.1 ps
   * - Hold at SS and FF, func
     - +26.4 and +10.7 ps
     - +9.5 and +6.0 ps
   * - Power, virus workload, TT
     - 494.9 mW (old virus)
     - 516.0 mW
   * - Static drop, ``VDD`` and ``VSS`` (at most 1.8%)
     - 2.038% and 2.140%
     - 1.23% and 1.26%
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Lines and branches covered
     - 1,071 and 417, all
     - 1,011 and 381, all
   * - Die area (at most 316,410 um2)
     - 316,401 um2
     - 316,402 um2

The top's worst setup path is now an operand input, ``op_data[121]`` to its
pin register, at +44.1 ps. The lanes' clock trunk delayed the top registers by
about 120 ps, to a mean of 687 ps at SS, and the pin register's own arrival
against the port budget's reference decides that path. We did not trace it
further. Setup and hold stay positive in both modes at every corner, and in
flat timing. The worst hold, +6.0 ps at FF, is a scan path from
``u_spine.s2_data[199]`` into ``u_result.pin_data[97]``.

Own checks
----------

Each own check ran with ``make`` on this build, one after another, beside the
lane's whole run.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Check
     - Figures
     - Result
   * - ``check-clock-tree``
     - register skew 20.0 and 17.6 ps (lane, SS and FF), 14.2 and 17.5 ps
       (top); lane pins 0.0 to +6.9 ps at SS and -4.6 to +0.3 ps at FF from
       the top mean; lane view within 5.7 ps of the lane mean; 40 of 40
       figures
     - PASS
   * - ``check-slvt``
     - lane 6.1%, top 5.2%, at most 32%
     - PASS
   * - ``check-floorplan-lane``, ``check-floorplan-cluster``
     - layers, pin sides, lane orientations and grid, spine and channels,
       keep-out, bump sites and scan chains; 13 of 13 rules at the lane and 23 of
       23 at the top
     - PASS
   * - ``check-grid-drc``
     - 45 rules on V7 to M9 of the whole top GDS, 0 broken, 182
       ``V7.M8.AUX.2`` markers counted
     - PASS
   * - ``check-flat-timing``
     - func setup +38.88 ps at SS, hold +12.16 ps (SS) and +7.93 ps (FF);
       shift hold the same
     - PASS
   * - ``check-reset-x``
     - no unknown control output of the top, the lanes or ``scan_out`` after
       reset
     - PASS
   * - ``check-scan-lane``, ``check-scan-cluster``
     - 15 lane chains; 125 cluster chains, 190,167 bits compared
     - PASS
   * - ``check-virus-replay``
     - 19,068 cycles, 4,291 operand and 6,656 result beats, result digest
       ``b7d8a4fec7984114``, as written
     - PASS
   * - ``check-ir-top``
     - the top's drop with each lane's current spread over its pins, read from
       this run's powers; its three steps were run by hand, because the run's
       report was not written yet when it began
     - see below
   * - ``check-ir-maps``
     - not run: the lane's sustained power run stopped when its netlist
       simulation build passed the command's 60-minute limit, beside the two
       whole runs, so the sustained maps of this build are not drawn
     - not run

``check-ir-top`` gave::

  PASS VDD: 0.864% (6.05 mV) at lane_pad_2_1_2 (348.408, 304.020), 739241 pins, limit 1.8%
  PASS VSS: 1.175% (8.23 mV) at register_delay_1 (265.950, 279.450), 739241 pins, limit 1.8%
  ir_top: PASS

What failed or went unchecked
-----------------------------

- ``check-ir-maps`` did not run, since the sustained runs of this build are
  missing. Its row stays in ``signoff/pending``.
- This is not the clean-checkout ``make signoff`` run. The synthesized
  netlists were kept from the earlier build, and the steps were started by
  hand in the order that ``make signoff`` uses.
- ``drc`` checks a fifth of each level's windows, as the command does.
- Comment-only changes to the flow and the testbench that were written during
  these runs were merged after them. They change no command, so the layouts
  are unchanged, but their stages will rerun in the next build.

CI
--

``.ci/run`` on a fresh clone of afbdca9, with an empty ``HOME``, passed 9 of 9
steps in 16 minutes, with the lane bench in the lane's sign-off steps. The
slowest were ``signoff-cluster`` (844 s), ``signoff-lane`` (735 s) and
``early-lane`` (532 s). bc15de9 after it changes only the README and the
wording of two pending rows.
