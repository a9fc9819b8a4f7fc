P13: release 1.0 signed off
===========================

``SIGNOFF_RECORD=1 make signoff`` on 8 threads from a clean checkout of commit 7996fa1, with the build of run P12 kept.
It took 83 minutes and ended ``SIGN-OFF PASS``, with both levels at SIGNOFF PASS, the outline goals included, and every own check passing:

::

    PASS signoff_txpwm_tile (507 s, log build/signoff/signoff_txpwm_tile.log)
    signoff_txpwm_tile: SIGNOFF PASS txpwm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    PASS signoff_txpwm (1287 s, log build/signoff/signoff_txpwm.log)
    signoff_txpwm: SIGNOFF PASS txpwm: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS stage_balance_txpwm_tile (11 s, log build/signoff/stage_balance_txpwm_tile.log)
    PASS stage_balance_txpwm (11 s, log build/signoff/stage_balance_txpwm.log)
    PASS latency (27 s, log build/signoff/latency.log)
    PASS routed_fanout (2 s, log build/signoff/routed_fanout.log)
    PASS output_skew (29 s, log build/signoff/output_skew.log)
    PASS outline (2 s, log build/signoff/outline.log)
    PASS flat_timing (208 s, log build/signoff/flat_timing.log)
    PASS scan_flush (389 s, log build/signoff/scan_flush.log)
    PASS reset_xcheck (30 s, log build/signoff/reset_xcheck.log)

Since the build was kept, the stages chose by their inputs' content what to redo.
Since P12 the commits had changed ``flow/common/route.tcl`` (a comment), ``flow/common/detail_route.tcl`` and ``flow/common/eco.tcl``, and the run redid exactly the stages that read them and those after, at both levels, and nothing before:

::

    Inputs of build/txpwm_tile/5_grt.odb differ from its last run
    Inputs of build/txpwm_tile/5_drt.odb differ from its last run
    ...
    Inputs of build/txpwm/abstract/txpwm_typ.lib differ from its last run

Synthesis, floorplan, scan, grid, placement and the clock tree of both levels were not run again.
The tile's views came out byte for byte as in P12, so the top's stages before routing stayed as they were.
With equal inputs, the route stages gave P12's figures again (the top's global route, repaired: +0.076 ns setup, +0.046 ns hold).

ECO on the routed top
---------------------

The timing ECO repaired on sign-off's extraction of the routed top and routed only the nets that it changed (record P8):

::

    FIGURE routed fast hold: worst slack 0.023 ns, TNS 0.000 ns
    [INFO RSZ-0039] Resized 4 instances.
    [INFO RSZ-0038] Inserted 5 buffers in 19 nets.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    FIGURE repaired fast hold: worst slack 0.054 ns, TNS 0.000 ns
    FIGURE eco changed nets: 40 of 21734, 28 routed wires taken off
    FIGURE detailed route kept wires: 21656 of 21660 routed nets, 44 of 21700 nets routed here, 4 of them routed before
    FIGURE detailed route violations: 0 in the last pass, 0 in the report

.. list-table:: Top, worst slack (ns)
   :header-rows: 1

   * - Step
     - Setup, slow
     - Hold, fast
   * - Detailed route, extracted
     - +0.228
     - +0.023
   * - ECO, repaired
     - +0.228
     - +0.054
   * - Final, extracted (flow)
     - +0.228
     - +0.050
   * - Sign-off
     - +0.228
     - +0.050

The routed top of P12 had the same +0.023 ns before its ECO, and lost it to the full reroute (-0.002 ns).
The incremental route lost 0.004 ns of hold and no setup between the repair and the final database, within the ECO's margins of 0.05 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Sign-off setup slack, slow, ``func`` / ``shift`` (ns)
     - +0.195 / +28.234
     - +0.228 / +26.626
   * - Sign-off hold slack, fast, ``func`` / ``shift`` (ns)
     - +0.047 / +0.047
     - +0.050 / +0.050
   * - Die area (um2), goal
     - 528,771, at most 528,800
     - 3,592,479, at most 3,592,500
   * - Static IR drop
     - 0.06%
     - 0.21%
   * - Power at the workload, typical
     - 16.8 mW
     - 105.2 mW, 67.3 mW of it in the four tiles
   * - Buffers and delay cells (hold repair)
     - 2,392 (63)
     - 5,959 (1,086)
   * - Stage balance, routed
     - lane stages 75.0% to 89.1%
     - SRAM read 90.4%, tile crossings 15.6% and 23.1%
   * - Output skew, slow / typical / fast
     -
     - 0.183 / 0.167 / 0.149 ns
   * - Flat timing, worst between registers
     -
     - +0.195 ns setup at slow, +0.050 ns hold at fast
   * - Flat timing, ports
     -
     - +0.337 ns setup (``scan_out``, slow), +0.054 ns hold (``scan_in``, fast)

The stage balance now reads the slow corner's SPEF with its capacitance scaled as sign-off's, so the lane stages stand higher than in P6 (76.7% to 84.0% on the nominal extraction).
The output skew fell from 0.400 ns in P6 to 0.183 ns at the slow corner, with the top's clock wires estimated on Metal4 and the tiles balanced against the output bank.
The hold into the tiles at the fast corner fell from +0.142 ns in P6 to +0.054 ns, which the tile balancing allows for with its floor of 0.12 ns on the placement estimate.

The figures were recorded in ``runs/signoff.csv`` by this run, and the README and the release notes give them.
