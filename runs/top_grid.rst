Top grid and the lanes' supply current
======================================

The second full pass left the top's static drop at 4.542% on ``VDD`` and
5.025% on ``VSS`` against its 1.8% share, with every lane at its own run's
60.15 mW (``runs/signoff_pass.rst``). This record covers the grid change of
f553356 and what the sign-off drop analysis does with a hardened lane. All power
figures rest on the typical-only macro views and are estimates.

Where the drop was
------------------

The grid of eb40891 had one ``VDD``/``VSS`` pair of 1.6 um straps on M8 for
every bump row and one on M9 for every bump column, 50 um apart, with 0.544 um
M7 straps every 10 um. M7, M8 and M9 all read 0.401 ohm a square, so each
1.6 um strap carries 0.25 ohm a micron. A net's bumps stand 100 um apart along
a row, so an M8 or M9 strap between two of its bumps collects about 0.13 mA a
micron from a 50 um band, which alone gives several millivolts.

We ran the router's drop analysis on the power-grid stage database, with each
lane at 60.15 mW, the top cells left out, and the bump sources and layer
resistances of the sign-off run, for several strap pitches. These runs were
scratch runs and are not in the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - M8 and M9 pair pitch
     - ``VDD``
     - ``VSS``
   * - 50 um (eb40891)
     - 3.61%
     - 4.38%
   * - 16.7 um
     - 2.66%
     - 3.67%
   * - 12.5 um
     - 2.35%
     - 3.32%
   * - 10 um
     - 1.81%
     - 2.72%
   * - 10 um, offsets wrapped
     - 0.88%
     - 1.37%
   * - 8.33 um, offsets wrapped
     - 0.77%
     - 1.15%

At 10 um the south lanes dropped twice as much as the north ones. The strap
offsets were taken from the first bump row and column, so the pdngen stripes
started there and the die's bottom 33 um had no M8 at all, while the north edge
had straps to the die edge. Wrapping the offsets to the die edge
(``fmod`` by the strap pitch) evened the two rows of lanes.

The fix
-------

f553356 runs the M8 and M9 pairs every 10 um, a fifth of the bump pitch, so one
pair still sits centred on every bump row and column, and wraps both offsets to
the die edge. M8 and M9 carry no signals, so placement and routing are
unchanged in kind. The pairs cover 52% of M8 and M9. A 16 um bump pad now covers
one or two straps of its net, and ``flow/cluster/bump_sources.py`` feeds every
strap of the bump's net under the pad, at points 2 um apart along it: 1,098
``VDD`` and 1,062 ``VSS`` points.

The rebuilt top (f553356) timed at the flow's final report::

  cluster final: setup 94.4 ps (TNS 0.0), hold 27.5 ps (TNS 0.0) at slow
  cluster final: setup 265.6 ps (TNS 0.0), hold 9.8 ps (TNS 0.0) at fast

The sign-off power and drop run (``--only power,ir``, lane power from the
lane's virus run) gave::

  PASS  power        3 of 3 items passed, 532 s
          note: each stc_lane counts with the 60.15 mW of its own run
  OPEN  ir           0 of 2 items passed, 1212 s
          fail drop/VDD: 2.0384 % (at most 1.8), 14.3 mV at u_lane_4 (69.444, 133.833)
          fail drop/VSS: 2.1401 % (at most 1.8), 15 mV at u_lane_6 (346.788, 134.217)

How the sign-off analysis draws a lane
--------------------------------------

The worst points are still lane centres, so we read the current file of that
run. In every lane, 94 M6 segments end at the lane's centre x, two for each of
its 47 supply pin shapes, and together they carry 85.92 mA, the lane's whole
60.15 mW at 0.7 V. The analysis draws each pin shape's current at the shape's
centre, so it runs along the 0.288 um M6 pin from the nearest M7 strap of the
net, up to 3.3 um away. The largest such segment in ``u_lane_4`` carries
1.07 mA over 3.26 um, about 4.6 mV of the 14.3 mV. In the lane the same pin is a
strap fed by M5 every 2.7 um along its whole 126 um, so the current enters it
everywhere.

The router's own drop analysis joins an instance's supply pin to every one of
its pin shapes and spreads the current. ``make check-ir-top`` runs it on the
routed top with the powers of the sign-off run, each lane at its run's power,
the committed bump sources, the platform's layer resistances (M8 and M9 at
M7's 0.401 ohm a square) and the top's limit::

  PASS VDD: 0.936% (6.55 mV) at clkbuf_15_17__f_clk (341.496, 268.920), 743787 pins, limit 1.8%
  PASS VSS: 1.370% (9.59 mV) at u_lane_7 (485.460, 134.217), 743787 pins, limit 1.8%

The same analysis read 0.94% on ``VDD`` from the routed database and from the
DEF that the sign-off run reads, so the gap lies in the two analyses, not in
the layout. The M6 path to each pin's centre accounts for about 4.6 mV of the
7.7 mV between them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Build
     - ``VDD``
     - ``VSS``
   * - sign-off ``ir``
     - eb40891
     - 4.542%
     - 5.025%
   * - sign-off ``ir``
     - f553356
     - 2.038%
     - 2.140%
   * - ``check-ir-top``
     - f553356
     - 0.936%
     - 1.370%

What stays open
---------------

- The sign-off ``ir`` item at the top still fails. It stays open in
  ``signoff/pending`` as a tool item, with ``check-ir-top`` standing in.
- ``check-ir-top`` takes a lane's supply pins as joined through the lane, which
  is kind to the top by the lane grid's resistance between its pins. The lane's
  own 0.385% (0.6% share) counts its drop from those pins to its cells, with all
  pins at one voltage.
- We did not place M7 straps over each lane's centre. That would shorten the M6
  path in the sign-off model only, and would not change the drop in the layout.
- The sustained workload's drop at the top is recorded with the IR maps in
  ``runs/signoff_third.rst``.
