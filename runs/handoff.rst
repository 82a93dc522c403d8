Hand-off views of the f553356 build
===================================

``make handoff`` now collects every view that chip integration takes from one
build into ``build/handoff/``, with ``MANIFEST.csv``, and ``make
handoff-readback`` opens each view once. Both ran at commit 79e4c2b with
``THREADS=4`` and ``-j 2``, on the routed build of f553356 (RTL of the
3baf568 freeze, rebuilt at f73eaf2) and the sign-off runs of
``runs/signoff_third.rst``. No layout stage ran: make rebuilt only the three
macro power views (same SHA-256 as before), the twelve SDC files, the three
cluster views and the IR map picture. Every IR and power figure rests on the
typical-only macro views and the fixed macro power, and is an estimate.

The ``virus-stimulus`` target was not yet in the project. For this run a local
rule outside the repository wrote a one-line stand-in, so
``stimulus/stc_cluster_virus.txt`` of this manifest is not the stimulus, and
``make handoff`` from a checkout stops on the missing target until it lands.

What was written
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 10 12 34

   * - Files
     - Count
     - Size (MB)
     - Made by
   * - ``stc_lane``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
       SDC for ``func`` and ``shift`` at each corner
     - 13
     - 324.8
     - ``make gds-lane``, ``views-lane``, ``final-lane``, ``handoff``
   * - ``stc_cluster``: the same, with the eight lanes merged into the GDS
     - 13
     - 364.1
     - ``make gds-cluster``, ``final-cluster``, ``handoff``
   * - ``ir/``: the maps of both workloads at both levels, and the drop at
       every instance pin and the power of every instance they were drawn from
     - 13
     - 374.1
     - the whole sign-off runs (virus) and ``check-ir-maps`` runs (sustained),
       all marked as estimates
   * - ``stimulus/``: the virus stimulus (stand-in), and the activity that the
       lane's and the cluster's sign-off power runs read
     - 3
     - 35.7
     - ``make virus-stimulus``, the whole sign-off runs
   * - Total
     - 42
     - 1,098.8
     -

``flow/handoff.py`` found that all four run folders (``build/signoff/stc_lane``
PASS, ``build/signoff/stc_cluster`` OPEN, ``build/ir/lane-sustained`` and
``cluster-sustained`` PARTIAL) had read this build's ``final.def``.

The lane GDS is the file that the lane's whole run checked (``b0f45e0e...``).
The cluster GDS (``a150784f...``) was streamed again from the same DEF after
the top's whole run, which checked ``27de84af...``. The stream writes the time
into every library and cell header, so we streamed it a third time and compared
the files: 1,776 bytes differ, all of them in those headers.

Run times:

================================================ ==========
Step                                             Wall time
================================================ ==========
``make handoff``, views and SDC from nothing     1 min 43 s
``make handoff`` again, only the collection      24 s
``make handoff-readback``                        58 s
================================================ ==========

The cluster abstract
--------------------

The first readback of the cluster LEF failed. The top grid meets the boundary
only in 0.04 um slivers at the ends of its M7, M8 and M9 straps, and the
abstract gave those slivers as the ``VDD`` and ``VSS`` pins, so the die would
have had nothing to land its bumps on::

  readback: stc_cluster LEF: ... supply pins VDD 110 on M7 (longest 0%), 112 on M8 (longest 0%), 110 on M9 (longest 0%); ...
  readback: FAIL stc_cluster.lef: no VDD pin on M8 runs across the block

The views session now adds every M8 and M9 strap of each supply net to its
pins before it writes the abstract, in its own copy of the database, so the
layout is unchanged (03a3c18).

=========================== ===================== =====================
Cluster LEF, ``VDD``        Before                After
=========================== ===================== =====================
Pins on M8                  112 slivers           112 slivers, 56 straps
Pins on M9                  110 slivers           110 slivers, 55 straps
Pin length along a strap    0.04 um               555.1 um (M8), 570.0 um (M9)
=========================== ===================== =====================

What was read back
------------------

The router read both abstracts and all six timing views, and each SDC with its
level's netlist and SPEF from the hand-off folder. KLayout read both GDS files,
and a script counted the netlists and checked the manifest and the Liberty
headers. From ``build/readback/report.txt``::

  readback: stc_lane LEF: 128.520 x 254.880 um, 361 signal pins on M5, 361 south; supply pins VDD 47 on M6 (longest 98%); VSS 47 on M6 (longest 98%); obstructions on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6
  readback: stc_cluster LEF: 555.120 x 569.970 um, 774 signal pins on M4, M6, 512 west, 262 east; supply pins VDD 110 on M7 (longest 0%), 168 on M8 (longest 100%), 165 on M9 (longest 100%); ...
  readback: stc_lane_slow.lib: 1 cell, 361 pins, 722 timing arc sets
  readback: stc_cluster_slow.lib: 1 cell, 774 pins, 1423 timing arc sets
  readback: stc_cluster_fast.lib: library stc_cluster_fast, 0.77 V, 0 C
  readback: stc_cluster.gds: top cell stc_cluster, bounding box (0.000, 0.000) to (555.120, 569.970) um, 49 layers drawn, 298 cells
  readback: stc_cluster.gds: 8 stc_lane instances; the lane cell has the lane GDS's bounding box yes, own shapes yes, child cells yes
  readback: stc_lane.v: 1 module (stc_lane), 447476 instances of 263 cell types
  readback: stc_cluster.v: 1 module (stc_cluster), 743787 instances of 160 cell types

Worst slack of each hand-off SDC, read with the hand-off netlist and SPEF (the
cluster through the lane's view of the same corner):

=========== ============= ============= ============= =============
Corner      Lane func     Lane shift    Top func      Top shift
=========== ============= ============= ============= =============
SS setup    +45.0         +6,592.0      +101.9        +5,965.2
SS hold     +25.1         +25.1         +27.5         +27.5
TT setup    +160.6        +6,691.6      +207.8        +6,269.5
TT hold     +15.4         +15.4         +18.3         +18.3
FF setup    +203.8        +6,734.8      +259.2        +6,433.6
FF hold     +8.7          +8.7          +9.8          +9.8
=========== ============= ============= ============= =============

All figures are in ps, with no negative total. The lane's SS and FF figures
equal the flow's final report (+45.0, +25.1 and +8.7 ps). The sign-off runs read
+50.3 and +100.2 ps of setup from their own extraction.

Two of the SDC files were also read once by hand in OpenSTA 3.1.0, with the
same netlist, SPEF and Liberty files and no SDC warning. The lane's ``func``
SDC at SS gave +45.0 and +25.1 ps, as above. The top's ``func`` SDC at FF gave
+270.6 ps of setup against the router's +259.2 ps, and the same +9.8 ps of
hold. Its worst setup path ends at ``res_valid`` in the router and starts at
``rst_n`` in OpenSTA, and the two already differ by 0.5 ps at the ``clk``
port's driving cell, so we take the 11 ps for a difference of delay
calculation between the timers. We have not traced it further.

Not checked
-----------

- The stimulus of this manifest is a stand-in, so the stimulus was not read back.
- DRC and LVS were not run on the hand-off GDS. The lane GDS is the one the
  lane's whole run passed, and the cluster GDS differs from the one the top's
  run checked only in its time stamps.
- The LEF pins were not compared with the pin shapes of the GDS, and the
  Liberty arcs not with flat timing beyond ``check-flat-timing``.
- Ten of the twelve SDC files were read in the router alone.
- The readback reports slack and does not judge it. A sign-off run that read
  the same DEF but another GDS or netlist would not stop ``make handoff``,
  which compares only the layouts that a run read.
