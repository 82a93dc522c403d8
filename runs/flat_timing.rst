Flat timing and clock tree checks
=================================

The two checks ``make check-flat-timing`` and ``make check-clock-tree`` ran on
the first routed lane and top, built from the working tree of eed2984 with the
clock tree, routing and final stages, and copied into a separate build folder.
The lane views that the top was built on were written from the routed lane.
The scripts are those of 2919a65, and the empty-lane guard came in with
4e7c303. Every slack rests on the typical-only macro
views, so every slack below is an estimate.

Both checks fail on these databases. Flat timing misses hold at FF by less
than 0.005 ps on a path inside the top, and the clock tree check finds the top
skew at SS and half of the lane arrivals outside their targets.

Flat timing
-----------

Each session reads the corner's cell Liberty, both routed netlists, the top
SPEF and the lane SPEF once for each of the eight lanes, then the cluster SDC
of its mode. No loaded driver was left without parasitics in any session::

  flat_timing func slow: 8 lanes, 0 loaded drivers without parasitics
  flat_timing func slow: setup 18.88 ps (TNS 0.00 ps)
  flat_timing func slow: hold 16.09 ps (TNS 0.00 ps)
  flat_timing func fast: hold -0.00 ps (TNS -0.00 ps)
  flat_timing shift slow: setup 5927.17 ps (TNS 0.00 ps)
  flat_timing shift slow: hold 16.09 ps (TNS 0.00 ps)
  flat_timing shift fast: hold -0.00 ps (TNS -0.00 ps)
  flat_timing: FAIL

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 14 54

   * - Mode
     - Corner
     - Check
     - Slack (ps)
     - Worst endpoint
   * - ``func``
     - SS
     - setup
     - +18.9
     - ``g_dpg[3].u_dpg.ps_data[19]``, alike in all eight lanes
   * - ``func``
     - SS
     - hold
     - +16.1
     - ``u_result.pin_data[314]`` in the top
   * - ``func``
     - FF
     - hold
     - -0.0
     - ``u_result.pin_data[314]`` (``SI``) from ``u_spine.s2_data[143]``
   * - ``shift``
     - SS
     - setup
     - +5,927.2
     - ``u_lane_7/u_lane_in.pin_entry[71]`` from ``scan_in[111]``
   * - ``shift``
     - SS
     - hold
     - +16.1
     - ``u_result.pin_data[314]``
   * - ``shift``
     - FF
     - hold
     - -0.0
     - ``u_result.pin_data[314]``

The failing path is the scan link into a result pin register, inside the top.
The launch register is clocked at 304.1 ps and the capture register at
352.9 ps, and one hold buffer leaves the path exactly at the requirement::

  u_spine.s2_data[143]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)   26.6  330.7
  hold6920/Y (BUFx4_ASAP7_75t_R)                          17.9  348.6
  u_result.pin_data[314]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)         348.7
                      348.7   data required time
                        0.0   slack (VIOLATED)

The top's own final report gives the same -0.0 ps at FF, so flat timing adds
nothing here. The fix belongs in the top flow, whose last hold repair must
leave a margin above zero after extraction. Flat timing equals the worse of
the two levels on every figure:

=============================== ============ ================ ==========
Figure (ps)                     Lane alone   Top with views   Flat
=============================== ============ ================ ==========
Setup, ``func``, SS             +18.9        +83.0            +18.9
Hold, ``func``, SS              +27.7        +16.1            +16.1
Hold, ``func``, FF              +9.3         -0.0             -0.0
Hold inside a lane, FF          +9.3         n/a              +9.3
=============================== ============ ================ ==========

A separate query in the same session set-up looked at the lane port paths
alone. Setup into the lanes has +223.2 ps at SS (``u_result.gen_lane[3].credit_out``
to ``u_lane_3/u_drain.credit_pin``) and out of the lanes +168.1 ps. Hold into
the lanes at FF has +13.5 ps (``scan_in[0]`` to the first chain flop of
``u_lane_0``), and out of the lanes +52.1 ps. The port budget split has room
in both directions on this build.

Four sessions side by side took 2 min 32 s and about 4.2 GB each. The machine
was shared with other jobs, and a first run of the bad input below lost three
sessions when memory ran out. The check failed then too, since no PASS line
was written, and the runs recorded here were made two sessions at a time
(``FLAT_SIDE_BY_SIDE=2``, 3 min 22 s).

Clock tree
----------

Latency is the mean of early and late arrival at each register clock pin.
Macros, clock gates and the lanes are left out, which leaves 22,592 lane
registers (the count of the lane scan check) and 6,931 top registers.

====== ====== ================== ========= ========= ======== ======
Level  Corner Latency range (ps) Mean (ps) Skew (ps) Target   Result
====== ====== ================== ========= ========= ======== ======
Lane   SS     290.2 to 316.5     299.8     26.2      27 ps    pass
Lane   FF     173.8 to 193.9     182.9     20.1      27 ps    pass
Top    SS     529.7 to 561.1     549.3     31.4      27 ps    FAIL
Top    FF     322.3 to 338.9     331.7     16.6      27 ps    pass
====== ====== ================== ========= ========= ======== ======

Each lane's ``clk`` pin arrival plus the view's insertion at the pin's slew,
against the mean top arrival (target within 8 ps):

======== ======== ============= ========= ======== ============= =========
Lane     Pin, SS  Insertion, SS Offset SS Pin, FF  Insertion, FF Offset FF
======== ======== ============= ========= ======== ============= =========
u_lane_0 248.9    297.5         -2.9      150.1    184.8         +3.1
u_lane_1 240.6    295.4         -13.4     150.2    184.0         +2.5
u_lane_2 248.3    297.9         -3.1      156.8    184.9         +10.0
u_lane_3 244.7    295.5         -9.2      158.7    184.0         +11.0
u_lane_4 248.7    297.5         -3.2      149.9    184.7         +2.9
u_lane_5 240.5    295.3         -13.5     150.3    183.9         +2.4
u_lane_6 248.1    297.8         -3.5      156.7    184.9         +9.8
u_lane_7 244.7    295.5         -9.1      158.7    184.0         +11.0
======== ======== ============= ========= ======== ============= =========

Eight of sixteen offsets miss, by up to 5.5 ps at SS and 3.0 ps at FF. Lanes
1 and 5 are early at SS only, lanes 2 and 6 late at FF only, and lanes 3 and 7
are early at SS and late at FF, so no delay on their branches mends both
corners. Flat timing shows that the cost is not yet a failure, with at least
13.5 ps of hold on the lane port paths.

The view's insertion, taken as the midpoint of its minimum and maximum clock
tree path arcs at the pin's slew, lies within 4.5 ps of the routed lane's mean
register latency at SS and 2.0 ps at FF, inside its 8 ps target. The top
flow's report after the tree adds the view's maximum arc instead (324.4 ps at
SS), which is the latest late-derated register arrival and about 27 ps above
the midpoint. That report gives +1.4 to +11.2 ps at SS against a mean
of 620.4 ps on estimated wires, whereas after extraction the top mean is
549.3 ps and every SS offset is negative. Balancing to the midpoint and
checking the offsets again after extraction is the fix we expect to try.

Utilization is measured on the routed databases:

====== ============= ======================== ======================= ==========
Level  Cells (um2)   Core less macros (um2)   Of the core less macros Of the rows
====== ============= ======================== ======================= ==========
Lane   15,948        26,901                   59.3%                   62.0%
Top    4,679         42,846                   10.9%                   18.5%
====== ============= ======================== ======================= ==========

Both pass the 70% target. The flow's own figure for the lane (65.8% at its
last legalization) counts the macros in both the cell area and the core.

Failing on bad inputs
---------------------

Each check was run once on a bad input kept in ``tests/cases/`` and failed for
the reason intended, besides the misses above.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make check-flat-timing FLAT_SIDE_BY_SIDE=2
       FLAT_FUNC_SDC=tests/cases/flat_timing/stc_cluster_func_850ps.sdc
       FLAT_WORK=build/checks/flat_timing_850ps``
     - exit 2. ``func`` setup at SS is -40.12 ps (TNS -5,384.2 ps) in
       ``u_lane_4/g_dpg[3].u_dpg.ps_data[19]``, which has +18.9 ps at 909 ps.
   * - ``make check-flat-timing
       FLAT_LANE_NETLIST=tests/cases/flat_timing/no_lane_module.v
       FLAT_WORK=build/checks/flat_timing_no_lane``
     - exit 2 in 4 s. Every session stops with ``u_lane_0 has no cells, so
       stc_lane was not read``, where the lanes would otherwise have linked as
       empty boxes and gone untimed.
   * - ``make check-clock-tree CLOCK_TARGETS=tests/cases/clock_tree/tight_skew.rst
       CLOCK_WORK=build/checks/clock_tree_tight``
     - exit 2, 12 of 40 figures miss. All four skew figures fail against
       10 ps, the lane's 26.2 and 20.1 ps among them.
   * - ``make check-clock-tree CLOCK_TARGETS=tests/cases/clock_tree/no_utilization.rst
       CLOCK_WORK=build/checks/clock_tree_rows``
     - exit 2, ``no_utilization.rst gives no target for utilization``

Before the top was routed, the clock tree check also failed on the missing
database (``db build/cluster/final.odb cannot be read``).

Not checked
-----------

- The flat sessions source the cluster SDC unchanged, so the port budgets
  count from the mean arrival over every register in the session, lane
  registers included, and not over the top registers alone. With the lanes
  within 14 ps of the top mean, this moves the budgets by a few picoseconds.
- Crosstalk is not modelled. Both SPEF files are read without coupling.
- The clock tree check times ``func`` only. Shift mode uses the same tree.
- The lane view's insertion is judged at the late slew of the pin alone.
- Both checks now run in ``make signoff``, after the two sign-off runs.

On the 9189b7a build
--------------------

Both checks ran again on the build of commit 9189b7a (``runs/full_pass.rst``),
whose top keeps 12 ps of hold margin and a 20 ps skew bound and whose lane
buffers its input ports. Flat timing now passes in both modes at both
corners::

  flat_timing func slow: setup 39.83 ps (TNS 0.00 ps)
  flat_timing func slow: hold 29.05 ps (TNS 0.00 ps)
  flat_timing func fast: hold 3.87 ps (TNS 0.00 ps)
  flat_timing shift slow: setup 5990.45 ps (TNS 0.00 ps)
  flat_timing shift fast: hold 3.87 ps (TNS 0.00 ps)
  flat_timing: PASS

The clock tree check still fails, on 26 of 40 figures:

====== ====== ================== ========= ========= ======== ======
Level  Corner Latency range (ps) Mean (ps) Skew (ps) Target   Result
====== ====== ================== ========= ========= ======== ======
Lane   SS     288.8 to 321.1     300.9     32.3      27 ps    fail
Lane   FF     172.7 to 198.2     183.6     25.4      27 ps    pass
Top    SS     491.7 to 525.2     511.1     33.5      27 ps    fail
Top    FF     294.5 to 316.4     307.3     21.9      27 ps    pass
====== ====== ================== ========= ========= ======== ======

- Every lane's registers lie 13.5 to 18.9 ps after the top mean at SS and
  17.4 to 25.3 ps after it at FF, against 8 ps. The tree builder balances each
  lane clock pin to the view's early clock tree arc, which is the lane's
  earliest register and not its mean.
- At SS the view's insertion lies 8.5 to 11.0 ps under the lane's mean,
  against 8 ps. At FF it lies within 2.6 ps.
- The 20 ps bound did not bring the top's skew down, and the lane's skew at
  SS grew from 26.2 to 32.3 ps with the port buffers and the larger hold
  repair of this build.
- Utilization passes: 59.0% of the lane core less macros (61.7% of the rows)
  against 70%.

Flat timing, which times the lane port paths with the real arrivals, passes
with these offsets. The clock tree misses stay open.

