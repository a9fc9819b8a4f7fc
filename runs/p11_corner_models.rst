P11: frozen outline and sign-off's corner models in the flow
=============================================================

``make signoff`` from a clean checkout of commit 18a1494 with an empty ``build/``, on 8 threads, beside other jobs.
It was the first run with the outline laid out as fixed numbers and with the flow timed by sign-off's corner models.
It did not renew ``runs/signoff.csv``. The tile passed sign-off whole, and the top passed every check but ``record``, whose count of endpoints under exceptions had grown from 3,886 to 3,900:

::

    PASS signoff_txpwm_tile (620 s, log build/signoff/signoff_txpwm_tile.log)
    signoff_txpwm_tile: SIGNOFF PASS txpwm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    FAIL signoff_txpwm (1466 s, log build/signoff/signoff_txpwm.log)
    signoff_txpwm: SIGNOFF FAIL txpwm (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The goals check, new with the outline in the limits, passed at both levels (tile 528,771 um2, top 3,592,479 um2).
Since a change that moves the recorded figures needs them recorded again, ``make signoff`` now takes ``SIGNOFF_RECORD=1`` to pass ``--record`` to sign-off.

Frozen outline
--------------

The floorplan stages now lay out the die of the specification (Floorplan) as fixed numbers: the tile at 724.80 x 729.54 um and the top at 2998.08 x 1198.26 um, with the strips and channels of P6.
Each prints its utilization and stops above its bound:

::

    FIGURE floorplan utilization: 51.5% (265744 um2 of cells in 516360 um2 of rows, limit 60%)
    FIGURE floorplan utilization: 32.0% (244929 um2 of cells in 765209 um2 of rows, limit 40%)
    FIGURE top die: 2998.08 x 1198.26 um, aspect ratio 2.50:1; tiles 724.80 x 729.54 um, channels 29.76 um

``scripts/dump_outline.tcl`` prints the die, the core, every row, every pin shape and every macro of a database.
Its dumps of P6 and P11 are identical for both floorplans and both final databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Rows, pin shapes, macros
     - P11 against P6
   * - ``txpwm_tile/2_1_floorplan.odb``
     - 191, 266, 0
     - identical
   * - ``txpwm_tile/6_final.odb``
     - 191, 362, 0
     - identical
   * - ``txpwm/2_1_floorplan.odb``
     - 1307, 738, 20
     - identical
   * - ``txpwm/6_final.odb``
     - 1307, 843, 20
     - identical

The final tile has more pin shapes than its floorplan because the supply pins are added with its grid.

Cause of the optimistic flow timing
-----------------------------------

The flow's final timing read 0.17 ns (tile) and 0.19 ns (top) more setup slack at the slow corner than sign-off in P6, and 0.025 and 0.019 ns less hold at the fast corner.
Sign-off's own scripts in ``build/signoff/LEVEL/parasitics/`` and ``timing/`` show how it times a level:

- It extracts once with the same OpenRCX rules as the flow and the LEF's cut resistances, and writes one SPEF for each corner with the capacitance unit scaled: ``*C_UNIT 1.12 PF`` at slow, ``1 PF`` at typical and ``0.88 PF`` at fast.
  The resistance is not scaled.
- It reads the platform's standard-cell Liberty (revision 0.1.3), while the flow read the kit's newer copy (0.1.4), whose input capacitances are ranges.

P6's flow SPEF matched sign-off's typical SPEF line for line after the header, so the extraction itself agreed.
The two differences were each measured on P6's final databases, one corner a session, with the P6 tile views at the top:

.. list-table:: Worst slack of P6's final databases (ns)
   :header-rows: 1

   * - Level
     - Liberty, parasitics
     - Setup, slow
     - Hold, fast
   * - tile
     - kit's, nominal (P6 flow)
     - +0.383
     - +0.040
   * - tile
     - platform's, nominal
     - +0.556
     - +0.065
   * - tile
     - platform's, scaled (sign-off)
     - +0.213
     - +0.065
   * - top
     - kit's, nominal (P6 flow)
     - +0.336
     - +0.041
   * - top
     - platform's, nominal
     - +0.385
     - +0.076
   * - top
     - platform's, scaled (sign-off)
     - +0.142
     - +0.060

The capacitance at slow costs 0.34 ns of setup in the tile and 0.24 ns in the top, and the kit's Liberty took back 0.17 and 0.05 ns of it.
The last rows equal sign-off's P6 figures to the picosecond.

Fix
---

Every stage now reads the platform's Liberty, and the final stage and the ECO extract as sign-off does (``read_extracted_parasitics`` in ``flow/common/corners.tcl``), writing ``6_final.spef`` and ``6_final_slow.spef``, ``6_final_typ.spef`` and ``6_final_fast.spef``.
The tile's timing views, the output skew check and the stage balance check read the corner's SPEF.
The estimates of the placement and global route stages take the same scaling of the capacitance for each corner.

.. list-table:: Flow against sign-off on the final databases of P11 (ns)
   :header-rows: 1

   * - Level
     - Flow, setup at slow
     - Sign-off, setup at slow
     - Flow, hold at fast
     - Sign-off, hold at fast
   * - tile
     - +0.195
     - +0.195
     - +0.047
     - +0.047
   * - top
     - +0.134
     - +0.134
     - +0.010
     - +0.010

Margins
-------

With the final timing equal to sign-off's, the margins in the stages cover only the steps between the flow's own estimates.
Each has a comment with the step that P11 measured:

.. list-table::
   :header-rows: 1

   * - Stage, margin
     - Step measured in P11
   * - Placement, setup 0.4 ns
     - the built tree took 0.17 ns (tile) and 0.30 ns (top) from the worst path
   * - Clock tree, setup 0.3 ns
     - global route read 0.83 ns (tile) and 0.89 ns (top) worse than the placement estimates
   * - Clock tree, hold 0.05 ns
     - hold at global route: 0.043 to 0.045 ns (tile), 0.052 to -0.077 ns (top)
   * - Global route, setup 0.05 ns (tile) and 0.3 ns (top)
     - to the extracted routed wires the tile gained 0.17 ns and the top lost 0.04 ns; the top's ECO reroute lost 0.28 ns
   * - Global route, hold 0.05 ns
     - hold fell by 0.01 ns (tile) and 0.04 ns (top) to the extracted wires
   * - ECO, setup 0.3 ns and hold 0.08 ns after this run
     - from the repaired figures to the final database, setup fell by 0.28 ns and hold by 0.055 ns; the hold margin was 0.05 ns in P11 and left 0.010 ns. Once the ECO routed only the nets that it changed (P8), nothing of the kind was lost, and both margins went to 0.05 ns (P13)
   * - ECO, slew 20% and capacitance 20% on its second global route
     - the extracted wires read the worst slew 15% and the worst capacitance 20% higher (0.47 to 0.54 ns, 0.05 to 0.06 pF)

Own checks
----------

The own checks of the run's ``scripts/signoff.sh`` passed, except flat timing, which at that commit still read the kit's Liberty and counted the tile flops into the port reference:

::

    FAIL fast func hold: WNS -0.023 ns, TNS -0.023 ns over the 2000 worst endpoints between registers (ports, judged at each level: WNS -0.042 ns)

The flat timing script now reads the platform's Liberty and takes its port reference from the top's own registers, as the top's sign-off does.
Run on P11's sign-off netlists and parasitics at the fast corner in ``func``, it passed, with the worst hold between registers at +0.010 ns, sign-off's own figure:

::

    PASS fast func hold: WNS 0.010 ns, TNS 0.000 ns over the 2000 worst endpoints between registers
    PASS fast func hold port tx_code: 608 of 608 timed, WNS 0.068 ns, u_output_bank.g_channel[1].code_q[3]$_DFF_PN0_/Q to tx_code[22]
    PASS fast func hold out of tiles: 624 timed endpoints of 624 reached, 0 untimed, WNS 0.122 ns, TNS 0.000 ns
    FLAT TIMING fast func PASS (0 failed checks, 45 s)

Not checked
-----------

The estimate scaling was not compared with extraction apart from the figures above.
The slew and capacitance steps were read from the worst pin of each check only.
