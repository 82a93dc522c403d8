Static IR at the top: lane centre straps and a denser bump mesh
===============================================================

The f553356 build left the top's sign-off drop at 2.038% on ``VDD`` and
2.140% on ``VSS`` against its 1.8% share, with the worst points at the centres
of ``u_lane_4`` and ``u_lane_6``, and stood as a ``tool:`` row because the
analysis draws each lane pin's current at the pin's centre
(``runs/top_grid.rst``). We made two changes to the grid, each justified by
where the current flows in the layout, and judged each with the sign-off
``ir`` check and with ``check-ir-top``, which spreads a lane's current over its
pin shapes. All power figures rest on the typical-only macro views and are
estimates. Every run here has each lane at the 60.15 mW of its virus run.

Attempt 1: an M7 strap of each net at every lane's centre
---------------------------------------------------------

The top's M7 straps run every 10 um from the core edge, and the lanes stand
138.672 um apart, so the straps fall at a different place over each lane. Over
``u_lane_4`` the nearest ``VDD`` strap was 3.26 um from the centre line, over
``u_lane_2`` and ``u_lane_6`` the nearest ``VSS`` strap 4.4 um, and over
``u_lane_3`` and ``u_lane_7`` 4.3 um. The centre column of a lane holds its
multiplier rows, and every lane supply pin reaches its M7 feed along 0.288 um of
M6 at 0.38 ohm a square.

c375756 adds one M7 strap of a net at 0.372 um from each lane column's centre
wherever the regular pitch has none of that net within a micron, with V6 vias
to every lane pin of the net and V7 vias to each M8 strap it crosses. Six
straps were added (``VDD`` and ``VSS`` over lanes 0/4 and 1/5, ``VSS`` over 2/6
and 3/7). They take two M7 tracks' width in each column and none over the
spine's placement area, which the top's routing did not miss::

  pdn: VDD M7 strap at 69.072 um, -0.372 um from a lane centre
  pdn: VSS M7 strap at 69.816 um, 0.372 um from a lane centre
  cluster final: setup 84.4 ps (TNS 0.0), hold 30.6 ps (TNS 0.0) at slow
  cluster final: setup 267.9 ps (TNS 0.0), hold 7.7 ps (TNS 0.0) at fast

The sign-off drop passed, but the worst lane points only fell to 10.4 to
11.6 mV. With the pin current now entering next to the new strap, the rest lay
in the M7 strap itself between M8 crossings and in the M8 and M9 mesh above,
which the spine's own worst cell (7.8 mV at a clock buffer) also showed.

Attempt 2: wider and denser M8 and M9 pairs
-------------------------------------------

The scratch runs of ``runs/top_grid.rst`` showed that the M8 and M9 mesh sets
most of the top's drop: going from one pair per bump pitch to five cut it from
3.6% to 0.9%. M8 and M9 carry no signals. This change widens each strap from
1.6 um to 2.0 um, the deck's widest for M8 and M9, and runs six pairs per
50 um bump pitch instead of five, so one pair still sits centred on every bump
row and column. The mesh then covers 72% of M8 and M9, and a lane's centre
strap reaches an M8 strap of its net within 4.2 um. The bump sources were
written again from the new grid (``make bump-sources``, 1,098 ``VDD`` and
1,062 ``VSS`` points). Timing at the flow's final report::

  cluster final: setup 84.4 ps (TNS 0.0), hold 30.6 ps (TNS 0.0) at slow
  cluster final: setup 268.1 ps (TNS 0.0), hold 7.2 ps (TNS 0.0) at fast

Results
-------

The sign-off runs were ``signoff run signoff/stc_cluster.toml --only power,ir``
with the lane report of the f553356 lane run. ``check-ir-top`` read the same
powers and sources.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Build
     - sign-off ``VDD``
     - sign-off ``VSS``
     - ``check-ir-top`` ``VDD``
     - ``check-ir-top`` ``VSS``
   * - f553356
     - 2.038%
     - 2.140%
     - 0.936%
     - 1.370%
   * - attempt 1 (c375756)
     - 1.658%
     - 1.61%
     - 0.876%
     - 1.366%
   * - attempt 2 (041200a)
     - 1.19%
     - 1.21%
     - 0.716%
     - 0.927%

After attempt 2 (041200a) the sign-off worst points are the centres of ``u_lane_2``
(8.30 mV, ``VDD``) and ``u_lane_6`` (8.47 mV, ``VSS``), and the spine's worst
cells are clock buffers at 5.5 and 6.0 mV. The sign-off ``ir`` check now
passes, so the ``stc_cluster:ir`` tool row is removed. The figures are those of
the f553356 lane and its 60.15 mW virus power. The whole run on the final
build, with the lanes at the power of the new virus stimulus, is recorded
separately.

What was not checked
--------------------

- The sign-off ``drc`` check was not run on these two layouts. ``check-grid-drc``
  ran on the attempt 2 GDS for the rules of V7 to M9.
- The keep-out's neighbours were not given straps of their own. With the
  denser mesh they are no longer the worst points.
