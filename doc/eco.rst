==========================
Turaco-STC ECO flow notes
==========================

Release 1.1 is the release-1.0 lane with one functional ECO, the fix of
closure finding K5 of *Turaco-STC design reviews*. The RTL stays frozen at
3baf568. The change is a patch, and the routed release-1.0 lane is changed in
place, so that the lane keeps its outline, pins and pin order and the cluster
floorplan and the die integration stay as they are.

Release-1.0 database
====================

The lane flow builds the release-1.0 lane from the frozen RTL with the scripts
of release 1.0, unchanged, so ``make`` rebuilds the ECO's start from a clean
checkout. The flow is deterministic at ``THREADS=4``: two builds in separate
folders gave the same synthesized netlist and the same final DEF (SHA-256
``307ff5e1...``).

- ``eco/k5/rtl.patch`` holds the change to ``stc_lane_ctrl.sv`` and two port
  comments of ``stc_lane_in.sv``. Make applies it to copies of those two files
  in ``build/lane/k5/rtl``, and nothing else of the RTL is copied.
- ``flow/k5_design.py`` writes the design descriptions of both levels with the
  patched copies in place of the frozen files, for sign-off.
- ``eco/k5/registers.txt`` lists the registers whose fan-in cones the ECO
  replaces.

Stages
======

Each stage saves its database under ``build/lane/k5`` and is rerun by make only
when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Stage
     - Writes
     - Work
   * - Synthesis
     - ``synth.v``
     - The lane from the patched RTL, with the script and settings of the
       lane flow. This is the netlist that ``equiv`` compares with.
   * - ``eco_k5_cones.tcl``
     - ``cones.tcl``
     - Traces the D input of each listed register in the new netlist back
       through logic to register outputs, ports and macro pins. Buffers are
       passed through.
   * - ``eco_k5.tcl``
     - ``patch.odb``, ``place.odb``, ``route.odb``
     - On the routed release-1.0 lane: frees the D pins of the kept registers,
       removes ``pend_open`` and gives its scan chain place to the three new
       flops, builds the new cones, gives a buffer of their own to the new
       pins of every release net that feeds two or more of them from a driver
       with under 100 ps of setup slack in the release, sweeps the old cone
       cells that nothing reads,
       places the new cells with every start cell locked, and routes the
       changed nets incrementally.
   * - ``eco_k5_repair.tcl``
     - ``repair.odb``
     - Extracts, then sizes and buffers the new logic only, with every start
       cell dont_touch, to the release's setup margin of 45 ps. Hold is
       repaired only where it fails. Fill is put back.
   * - ``eco_k5_final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - Final database, netlist and parasitics, and the timing reports.
   * - Views and GDS
     - ``views/``, ``final.gds``
     - The lane's abstract and timing views, one session a corner, and the
       GDS.
   * - ``abstract_diff.txt``
     - 
     - The macro size and every pin shape of the new abstract against the
       release-1.0 abstract, by ``flow/lef_pins.py``. Any difference fails
       ``make lane-layout``.

The removed register ``pend_open`` was read outside the swept cones only by
the input buffer's pop term, ``cfg_valid && (!pend_valid || pend_open)``, which
the fix makes ``cfg_valid``. That one gate input is tied low, the flop's output
for ``pend_open`` high, so the pop, read pointer, count and credit logic of the
release stays as it was placed and timed. A first attempt that replaced the
cones of those registers too copied the loader's ready logic at unit sizes and
missed setup by 143 ps.

Sign-off configuration
======================

``signoff/stc_lane_k5.toml`` is the ECO's own configuration. It includes the
lane's limits unchanged and reads the patched design, the new netlist and the
ECO's final layout. Its ``[frozen]`` table starts from the release-1.0 DEF and
keeps ports, placement, pins, pin order and outline. ``except`` names the 23
removed cells, the 22 swept cone cells and ``pend_open``. Its goals hold
the patch to no cell moved or resized, at most the 23 removed, and at most 94
added, a tenth of a percent of the lane's 94,000 cells. The top's
configuration reads the new lane views and GDS, and its layout is the
release-1.0 layout, built from the release-1.0 lane views.
