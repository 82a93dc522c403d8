Own checks seen to fail
=======================

Each check that the project writes was run once on a deliberately bad input and
failed. These runs were made on the working tree while the checks were written;
the bad inputs lived in ``build/`` and none is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Check
     - Bad input
     - Result
   * - ``flow/check_floorplan.tcl``, cluster
     - a copy of the placed DEF with ``u_lane_5`` turned from MX to R0 and
       ``op_data[0]`` moved to the east edge
     - exit 1, two rules failed (lane orientation, port side)
   * - ``flow/check_floorplan.tcl``, lane
     - a copy of the lane floorplan DEF with ``u_value_1`` turned from MY to R0
     - exit 1 on that macro's orientation
   * - ``flow/lane/ci_checks.tcl``
     - a copy of the stitched database with ``u_bank_0`` moved to the origin,
       over other cells, and one scan flop's supply pin disconnected, then a
       copy of the SDC whose clock names a port that does not exist and whose
       outputs have no maximum delay
     - exit 1 on the macro and supply-pin rules, and on the constraints and
       unconstrained-endpoint rules
   * - ``make eq-lane-broken``
     - a copy of the placed lane netlist with the gate at the D pin of
       ``u_lane_in.spn_credit`` replaced by its complement
     - exit 1, not equivalent at port ``spn_credit``
   * - ``model/test_model.py``
     - the bank map without its XOR term, then the word address without the tile
       bit
     - exit 1 on the bank-conflict test, then on the bijection and drain-order
       tests
   * - ``model/stc_cycle.py --report``
     - ``--colq 2``
     - exit 1, 2,245 cycles a tile against 2,200 at PAIRS 16
   * - ``tb/stc_tb.sv``
     - a port-level stand-in of the cluster with ten switchable faults (flipped
       result bit, early ``res_last``, early ``op_ready``, ignored configuration,
       ``op_error`` not held, dropped beat, slow tiles, bad header taken, stale
       value for an output without a match, results kept over reset)
     - every fault failed at least one run
   * - ``tb/stc_lane_tb.sv``, ``lastword`` run
     - a copy of ``stc_drain.sv`` with the reset taken off ``drn_last`` alone
     - exit 1 at the one reset offset where the last drain word meets the
       lane's reset: ``drn_last`` high while the lane is in reset
   * - ``make check-ir-top``
     - the same powers and sources with no layer resistance, then with one bump
       a net left as the only source
     - exit 1 on a zero drop, which the script counts as an analysis that did
       not run; then exit 1 at 293% on both rails
   * - ``make check-grid-drc``
     - a small GDS drawn for the purpose, with two M8 shapes 0.3 um apart and a
       30 nm M9 wire
     - exit 1 on ``M8.S.8``, ``M9.W.1`` and ``M9.L.1``
   * - ``make handoff-readback``
     - a copy of the hand-off folder with ``stc_lane.lef`` cut off after
       30,000 bytes
     - exit 2: the abstracts and all six top SDC sessions stop on the cut
       LEF, and the manifest check on its digest
   * - ``flow/handoff_readback.tcl``
     - the cluster abstract of the views session before 03a3c18, whose supply
       pins were 0.04 um slivers at the boundary
     - exit 1, no ``VDD`` or ``VSS`` pin on M8 or M9 runs across the block
   * - ``make handoff``
     - an empty ``build/stimulus/stc_cluster_virus.txt``
     - exit 2, the stimulus is empty and no manifest is written
   * - ``make check-virus-replay``
     - a copy of the virus stimulus with one hex digit of ``op_data`` changed
       in line 3052, a payload beat that ``op_ready`` takes in that cycle
       (``VIRUS_REPLAY_INPUT=build/stimulus/bad_beat.txt``)
     - exit 1, bench failed with 22 errors: the file changes a beat that was
       waiting for ``op_ready``, lane 2's results differ from the reference
       and from the file from cycle 6065 on, and the result digest changed to
       ``7c408e7474d8eebf``

The bench's mutant scores are in ``runs/ci_first.rst``.
