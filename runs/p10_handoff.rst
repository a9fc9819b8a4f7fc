P10: hand-off views of the signed-off build
===========================================

``scripts/handoff.sh`` takes the views of both levels from a signed-off build into ``build/handoff/LEVEL/`` and builds nothing.
It first checks that sign-off passed each level on exactly these files (the SHA-256 of every input in ``report.json``), that the own checks passed, and that each corner's SPEF carries sign-off's capacitance scale.
It then copies the layout, abstract, Liberty, netlist and parasitics, exports the constraints of each mode and corner, copies the reports, times the views in plain ``sta`` against sign-off (``scripts/handoff_timing.sh``) and writes a manifest.
``HANDOFF_BUILD``, ``HANDOFF_SIGNOFF`` and ``HANDOFF_OUT`` point it at another build.

Run on the P6 build
-------------------

Pointed at the P6 build folder itself, the script stopped before writing anything:

::

    Missing or empty inputs; run 'make signoff' first, which builds both levels and signs them off:
      .../signoff/signoff_txpwm_tile.log
      .../txpwm_tile/6_final_slow.spef
      ...
      .../signoff/flat_timing/
    HANDOFF FAIL: 19 inputs missing

The three corner SPEFs of each level come from the final stage only since commit 18a1494, and the P6 folder holds no log of a ``make signoff`` run (``signoff_LEVEL.log``, ``summary.txt`` and the own checks' logs).
The P6 level folders were therefore copied into a new build folder, each level's corner SPEFs were taken from sign-off's parasitics of P6, and ``scripts/signoff.sh`` was run on that copy at commit b656fa3 with ``NUM_CORES=3``.
It ended ``SIGN-OFF PASS`` with the figures of P6 (top: +0.142 ns setup, +0.060 ns hold; tile: +0.213 ns, +0.065 ns), in 65 minutes.
The hand-off of that build then passed in 92 s on 3 threads:

::

    PASS txpwm_tile: verdict PASS, all 26 inputs as sign-off read them
    PASS txpwm: verdict PASS, all 31 inputs as sign-off read them
    PASS spef-txpwm-slow: *C_UNIT 1.12 PF
    PASS read-txpwm_func_slow: 2247 lines as written, the same as the committed SDC's and sign-off's
    HANDOFF TIMING PASS
    Hand-off of txpwm_tile: 362 files in build/handoff/txpwm_tile, listed in build/handoff/txpwm_tile/manifest.txt
    Hand-off of txpwm: 432 files in build/handoff/txpwm, listed in build/handoff/txpwm/manifest.txt
    HANDOFF PASS

.. list-table:: Hand-off of each level, before and after
   :header-rows: 1

   * - View
     - Former ``make handoff``
     - ``scripts/handoff.sh``
   * - Layout, abstract, netlist
     - ``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL.v``
     - the same
   * - Liberty
     - ``LEVEL_{slow,typ,fast}.lib``
     - the same
   * - Parasitics
     - one nominal ``LEVEL.spef``
     - ``LEVEL_{slow,typ,fast}.spef``, max RC at slow and min RC at fast
   * - Constraints
     - the committed SDCs, which source a file of the sign-off installation
     - ``LEVEL_{func,shift}_{slow,typ,fast}.sdc``, plain SDC with every comment of the committed file
   * - Reports
     - none
     - ``reports/``: sign-off's reports by check, its log and summary, the own checks, the hand-off timing
   * - Manifest
     - none
     - ``manifest.txt``: size, SHA-256, source and the command that made each file

Constraints by corner
---------------------

The committed SDCs count every port budget from the register nearest the mean clock arrival, which ``at_mean_arrival`` finds in the session that reads them.
Sign-off reads them once for each corner, and the register differs by corner, so the export writes one SDC for each mode and corner with that corner's reference pin (``-reference_pin``).
Written as numbers at the clock port instead, each budget would need the reference register's late clock arrival for ``-max`` and its early one for ``-min``, at each corner; the reference pin lets the timer take both from the tree, as sign-off did.
Each file names its committed SDC and corner, gives the registers' mean clock arrival at that corner, and ends by propagating the clocks and setting on-chip variation analysis.

.. list-table:: Reference registers (clock pin ``CLK``), run P10
   :header-rows: 1

   * - Level, clock
     - slow
     - typ
     - fast
   * - tile, ``clk``
     - ``g_lane[0].u_lane.g_divide[4].u_divide.remainder_a_next[3]``
     - ``g_lane[0].u_lane.state_first[2]``
     - ``g_lane[1].u_lane.g_divide[4].u_divide.remainder_a_next[4]``
   * - top, ``clk``
     - ``g_lane[6].u_carrier_sram.read_q``
     - ``g_lane[7].u_carrier_sram.address_q[7]``
     - ``u_bridge.access_wdata[14]``
   * - top, ``pclk``
     - ``u_bridge.address_q[6]``
     - ``u_bridge.u_ready_sync.q``
     - ``u_bridge.u_ready_sync.q``

Each export, read alone in a new openroad session and written back by ``write_sdc``, gave line for line the constraints that the committed SDC set (816 lines at the tile, 2247 at the top) and those that sign-off wrote when it timed that mode and corner.

Timing in plain ``sta``
-----------------------

``scripts/handoff_timing.sh`` reads, in a new ``sta`` session for each mode, the hand-off netlist, the platform's standard-cell Liberty that sign-off reads, the SRAM's and the hand-off tile Liberty, the exported SDC and the SPEF of the corner, then reports setup at slow and hold at fast as sign-off does.
No session printed a warning, ``check_setup`` was empty, and every loaded net was annotated.
The drivers without parasitics have no load: the clock tree's dummy loads (194 at the tile, 155 at the top), and at the top the 18 unused APB inputs and the 16 unused SRAM outputs.
All 98 paths of sign-off's reports (38 at the tile, 60 at the top) came out with the same startpoint, endpoint and slack to 0.1 ps:

.. list-table:: Worst path of each main group, sign-off and hand-off, run P10
   :header-rows: 1

   * - Level, mode, check, group
     - Path
     - Sign-off (ns)
     - Hand-off (ns)
   * - top, func, setup slow, clk
     - ``u_core_sync_reset.g_copies.g_copy[1].last_q`` to ``u_sequencer.g_lane[4].first_address_q``
     - 0.1419
     - 0.1419
   * - top, func, hold fast, clk
     - ``u_output_bank.g_channel[15].code_q[18]`` to ``u_output_bank.slot_q[3]``
     - 0.0603
     - 0.0603
   * - top, func, hold fast, pclk
     - ``apb_paddr[8]`` to ``u_bridge.address_q[6]``
     - 0.1453
     - 0.1453
   * - top, shift, setup slow, clk
     - ``g_tile[2].u_tile`` to ``scan_out[10]``
     - 26.9156
     - 26.9156
   * - tile, func, setup slow, clk
     - ``g_lane[1].u_lane.u_select.pulse_a_q[4]`` to ``g_lane[1].u_lane.u_select.g_channel[2].channel_code[5]``
     - 0.2133
     - 0.2133
   * - tile, func, hold fast, clk
     - ``g_lane[0].u_lane.u_bounds.g_bank[1].stored[17]`` to ``g_lane[0].u_lane.first_stage[1]``
     - 0.0647
     - 0.0647

Spoiled inputs
--------------

``scripts/test_handoff.sh`` runs both scripts on spoiled copies; each failed its own way:

::

    ok     empty_build:   build/handoff_test/empty/txpwm_tile/6_final_slow.spef
    ok     typ_as_slow: FAIL spef-txpwm_tile-slow: ... has *C_UNIT '1 PF', not 1.12 PF as sign-off's slow corner
    ok     other_gds: FAIL txpwm: build/handoff_test/other_gds/txpwm/6_final.gds is not the file that sign-off read
    ok     other_reference: FAIL read-txpwm_tile_func_slow: ... sets other constraints than sign-off timed
    ok     good_tile: 12 items passed
    ok     committed_sdc: FAIL sdc-txpwm_tile_func_slow: ... still needs this machine's files or Tcl beyond SDC
    ok     no_reference: FAIL txpwm_tile func fast_1p32V_m40C hold clk: worst path ... -> ... at sign-off, in_slot[0] -> ...
    ok     typ_spef: FAIL txpwm_tile func slow_1p08V_125C setup asynchronous: ... 3.2448 ns at sign-off, 3.4220 ns in the hand-off
    Hand-off test: every spoiled input caught

Without its reference pins the tile's fast SDC moved the port hold paths by -513 ps.

Hand-off of run P13
-------------------

``bash scripts/handoff.sh`` on the build of run P13, after its ``make signoff`` ended ``SIGN-OFF PASS``, yielded every view.
It first stopped on the typical SPEFs, whose capacitance unit the flow writes as ``1.0 PF``, and now compares the unit as a number:

::

    FAIL spef-txpwm_tile-typ: build/txpwm_tile/6_final_typ.spef has *C_UNIT '1.0 PF', not 1 PF as sign-off's typ corner

Run again:

::

    PASS txpwm_tile: verdict PASS, all 26 inputs as sign-off read them
    PASS txpwm: verdict PASS, all 31 inputs as sign-off read them
    PASS read-txpwm_func_slow: 2247 lines as written, the same as the committed SDC's and sign-off's
    PASS txpwm func slow_1p08V_125C setup clk: worst g_lane[5].u_wave_sram.u_macro -> g_lane[5].u_wave_sram.data[12]$_SDFF_PP0_ 0.2279 ns at sign-off, 0.2279 ns in the hand-off (+0.0 ps)
    PASS txpwm func fast_1p32V_m40C hold clk: worst g_lane[5].u_carrier_sram.address_q[0]$_DFF_P_ -> g_lane[5].u_carrier_sram.u_macro 0.0497 ns at sign-off, 0.0497 ns in the hand-off (+0.0 ps)
    HANDOFF TIMING PASS
    Hand-off of txpwm_tile: 362 files in build/handoff/txpwm_tile, listed in build/handoff/txpwm_tile/manifest.txt
    Hand-off of txpwm: 440 files in build/handoff/txpwm, listed in build/handoff/txpwm/manifest.txt
    HANDOFF PASS

Every compared path of both levels, modes and corners agreed with sign-off to 0.1 ps.
The checkout that ran it held the fix of the SPEF check as an uncommitted change, which its manifest records.

Not checked
-----------

- The sign-off and own checks above were rerun on a copy of the P6 build, not taken from the run of the clean checkout that P6 records.
- The typical corner's SDCs are compared with sign-off's constraints, but the hand-off timing covers setup at slow and hold at fast only.
- Only the netlist holds the reference registers, so the SDCs serve timing with the netlist and parasitics. To budget at the port with the Liberty view, use the mean clock arrival given in each file.
- The SDCs keep the committed files' Tcl variables, ``expr`` and port wildcards, which SDC allows. Bus ranges are written out bit by bit.
- The hand-off timing compares the paths that sign-off lists, five a group. Every other port budget is covered only by the comparison of the constraints.
- P6's Liberty views were written with the kit's standard-cell Liberty, before commit 18a1494 moved the flow to the platform's copy that sign-off reads. The tile view handed off is the one that sign-off read at the top.
- The manifest names the commit of the checkout that made the hand-off. The build does not record the commit that built it.
