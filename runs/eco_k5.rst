K5 ECO on the routed lane
=========================

The K5 fix (commit 4054cdc) changes the next-state logic of the lane's
configuration registers. We made it a functional ECO on the routed release-1.0
lane (commit 6269c92, ``make lane-layout`` at ``THREADS=4``), so that the lane
keeps its outline, pins and pin order. The lane flow first rebuilt the
release-1.0 lane from the frozen RTL. Two builds in separate folders gave the
same final DEF (SHA-256 ``307ff5e1...``).

It took three attempts, each judged on the extracted routed layout.

- The first replaced the fan-in cones of the configuration registers and of
  the input buffer's read pointer, count and credit register, whose pop term
  reads the pending copy. The pop cone holds the loader's ready logic, which
  came from the new netlist at unit sizes and placed in the cleared rows: setup
  missed by 143 ps on ``u_lane_in.count[2]``, 17 levels of logic from
  ``u_ctrl.full[0]``, and by 110 ps on ``u_ctrl.pend_seq[2]``.
- The second left the pop logic of release 1.0 in place. Outside the swept
  cones, the removed register ``pend_open`` was read by one gate input of the
  pop term, ``cfg_valid && (!pend_valid || pend_open)``, which the fix makes
  ``cfg_valid``, so that input was tied to the value that the flop's output
  takes for ``pend_open`` high. The new cones were then repaired on placement
  parasitics with every start cell dont_touch. The repair still padded 172
  narrow hold paths of the release with buffers, and after routing setup
  missed by 5.2 ps: the new cones loaded ``u_lane_in.read_ptr[0]`` and took
  6.6 ps from its paths into the encoder.
- The third gave every release net that feeds two or more new pins one buffer
  of its own (17 buffers), and repaired only after routing, on extracted
  parasitics, with hold repaired only where it fails. No repair was needed,
  and every figure of the release came back.

Result
------

::

  eco k5: 7 registers kept, 1 removed, 3 added
  eco k5: 17 boundary buffers
  eco k5: 22 old cone cells swept, 101 new cone cells
  eco k5: _090868_/A1 tied low in place of pend_open
  eco k5: 105 cells added, 1751 removed (1728 of them fill), 1 pins tied, 168 nets rerouted
  eco k5 before: setup 45.3 ps at SS (TNS 0.0), hold 28.4 ps at SS, 9.8 ps at FF
  lane k5 final: setup 45.3 ps at SS (TNS 0.0)
  abstract: PASS, 456 lines of outline and pins equal

The sign-off command's ``frozen`` check on this layout against the
release-1.0 DEF (``--only frozen``, a scratch run)::

  PASS  frozen       6 of 6 items passed, 175 s
          note: placement: frozen.except allows 23 changes
  cells_added 105, cells_removed 23, cells_resized 0, cells_moved 0, nets_rerouted 199

Its ``equiv`` check proved the ECO netlist equal to the netlist synthesized
from the patched RTL (``6 of 6 items passed``, compared with ``scan_en`` at 0).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - After the ECO
   * - Lane setup at SS, worst path
     - +45.3 ps
     - +45.3 ps
   * - Lane hold at SS and FF
     - +28.4 and +9.8 ps
     - +28.4 and +9.8 ps
   * - Setup into ``u_ctrl``, worst
     - +191.9 ps (``tile_bit``)
     - +105.5 ps (``pend_seq[2]``)
   * - Setup into ``u_lane_in``, worst
     - +97.8 ps (``count[2]``)
     - +96.2 ps (``count[2]``)
   * - Top setup and hold at SS, FF (sign-off ``slack``, new lane views)
     - +44.1, +6.0 ps
     - +44.1, +6.0 ps
   * - Flat timing, func setup at SS, hold at FF
     - +38.88, +7.93 ps
     - +36.88, +7.93 ps
   * - Cells added, removed, moved, resized
     - 
     - 105, 23, 0, 0

The new worst path into the configuration registers runs from
``u_ctrl.fill_seq[0]`` through a boundary buffer and the chunk-count compare
into ``pend_seq[2]``, 14 cells. The top's slack comes from a scratch run of
``--only slack,clocks`` on the release-1.0 top layout with the new lane views
(``clocks`` 10 of 10), and flat timing from ``make check-flat-timing``.

.. image:: pictures/lane_eco_k5.png
   :width: 200
   :alt: Lane cells, with the cells that the ECO added in red and the places of the removed ones in blue

The new cells sit within 30 um of the spine edge, beside the configuration and
input-buffer registers. One boundary buffer stands at 125 um, beside the lane's
reset register ``lane_rst_n``, whose output it takes to the new cones.

Not checked here: the whole sign-off runs of both levels on this build, the
clean-checkout ``make signoff``, and the K5 test on the final netlists
(``gatesim``).
