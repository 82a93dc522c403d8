Reset, SLVT and scan checks
===========================

Three checks of our own cover what sign-off leaves out: a four-state reset
simulation of the cluster RTL, the SLVT share of each placed level, and a shift
simulation through every scan chain of the placed lane. They ran on commit
dcf4355 with the ``checks/`` files of 19c8850 added, in a separate worktree with its
own build folder, at four threads. The lane and the top were rebuilt there
first (``make legalize-lane``, then the top through ``build/cluster/place.odb``).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 50 12 16

   * - Target
     - What was checked
     - Result
     - Wall time
   * - ``check-reset-x``
     - 408 cycles of the five top control outputs from the first edge that
       samples ``rst_n`` low, 396 cycles of the 24 lane control ports and the
       125 scan outputs from edge 5 after release. None was unknown.
     - pass
     - 1 s
   * - ``check-slvt``
     - lane legalized DEF: 3,295 SLVT of 77,320 cells (4.3%). Top placed
       DEF: 1,371 SLVT of 24,258 cells (5.7%). Limit 32%.
     - pass
     - under 1 s once placed
   * - ``check-scan-lane``
     - 15 chains of 1,506 or 1,507 flops (22,592 in all, every scan flop of
       the netlist), 1,526 or 1,527 bits compared on each, 3,034 shift cycles
     - pass
     - 20 s, of which the simulation is 11 s

The lines that carry the figures:

.. code-block:: text

   reset_x: top outputs (op_ready, op_error, res_valid, res_last, res_lane) judged in 408 cycles, unknown in 0
   reset_x: lane ports (spn_credit, drn_valid, drn_last) of 8 lanes judged in 396 cycles, unknown in 0
   slvt lane: SLVT share 4.3% against at most 32%: PASS
   slvt cluster: SLVT share 5.7% against at most 32%: PASS
   scan trace: chain 14: 1506 flops, 6 inverters on the links, output true, ...
   scan_lane: PASS, 15 chains, 3034 cycles

How the checks judge
--------------------

The reset testbench starts with every register unknown, holds ``rst_n`` low
for ``READY_DELAY`` (8) edges, the minimum that the specification allows, and
then runs 400 cycles with ``op_valid`` low, ``op_data`` unknown and
``res_ready`` high. Outputs are sampled mid-cycle. The lanes run after edge 4
from release, so their ports are judged from edge 5 on.

The clock gate is simulated by a function model in ``checks/`` rather than by
the kit model. The kit model passes its clock and enable through nets that only
its specify block drives, and its flops update in the active region, so in a
zero-delay run a flop behind a clock gate can take its neighbour's new value.
The same file holds a model of the ``SDFH`` scan flop for the shift run, and
both update with nonblocking assignments. The combinational cells come from the
kit's models, renamed at run time for the LVT and SLVT flavours, which the kit
models only in RVT.

The chain lengths come from the netlist written from the legalized lane
database. The trace follows each chain from ``scan_in[j]`` through the ``SI``
pins and any buffers or inverters on the links to ``scan_out[j]``, and fails on
a fork, a loop, an open link or a flop left off the chains. The rule verified is
the following: each ``SDFH`` stores its ``SI`` and drives ``QN`` inverted, so
the bit applied ahead of edge k is in the last flop, and at ``scan_out``, right
after edge k + L - 1. It comes out inverted when L plus the number of inverters
on the links is odd. Chains 0 and 1 (1,507 flops) come out inverted and the others
true. Right before edge L the output must still be unknown, which shows that
the chain is not shorter than L.

SLVT is counted by the ``_SL``, ``_L`` and ``_R`` suffixes. Taps, fillers and
decaps are left out, as are the macros and the eight lane instances at the top.

Failing on bad inputs
---------------------

Each check was run once on a bad input and failed. The bad inputs were made in
the build folder and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Command
     - Bad input
     - Result
   * - ``make check-reset-x RESET_X_TB=build/checks/bad_reset/reset_x_tb.sv RESET_X_WORK=build/checks/bad_reset``
     - a testbench copy that judges the lane ports from the first edge that
       samples ``rst_n`` low, before the reset reaches the lanes
     - exit 2, lane control unknown at edge 1, in 5 cycles
   * - ``make check-slvt SLVT_LIMIT=1``
     - an SLVT limit of 1%
     - exit 2, both levels fail (4.3% and 5.7%)
   * - ``make check-scan-lane SCAN_WORK=build/checks/scan_cut SCAN_NETLIST=build/checks/scan_cut/stc_lane.v``
     - a netlist copy in which the ``SI`` pin of the 700th flop of chain 7
       (``g_accum[0].u_accum.valid_bits[18]``) is moved to an open net
     - exit 2, chain 7 ends after 699 flops
   * - ``make check-scan-lane SCAN_WORK=build/checks/scan_short``
     - a chain table copy that gives chain 7 one flop fewer (1,505)
     - exit 2, 771 mismatches on chain 7

Not covered
-----------

- The scan run uses the legalized lane, before the clock tree and routing.
  It must be repeated on the routed netlist, where the tree and hold buffers
  sit on the links.
- The top's own five chains and the cluster-level chain pass-through are not
  simulated.
- The reset run covers one reset from an unknown start. Reset in mid-traffic is
  the testbench's job.
