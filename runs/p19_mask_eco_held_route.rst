P19: the mask ECO routed with the released wires held
======================================================

Run P18 left one ECO target open: sign-off counted 396 rerouted nets against a bound of 324.
The ECO's 181 new nets and the 99 released nets whose pins it changes come to 280, so the released nets that the route moves had to stay under 44; in P17 the release's route stage moved 163 of them, and 112 stayed moved after the restore.
The trials below ran scratch scripts and working copies of the new stage's scripts on the build of run P17 (commit c12fd2b), and the stage itself ran the scripts of commit b84e37b, with 6 or 8 threads each, on a machine shared with other jobs.
The ECO stage up to ``5_eco_grt.odb`` (patch, placement, clock leaves, scan stitch, global route) was not changed, so every trial started from P17's ``5_eco_grt.odb``.
The bounds of ``signoff/txpwm_mask.toml`` stayed as they were set before run P15.

Where P18's moved nets met the new wires
----------------------------------------

The DEF of P18's ECO'd top against the release's gave 121 released nets with the same pins and other wire entries.
Their released wires met the new wires on Metal2 78 times, on Metal3 46 times and on Metal4 17 times, and a new net (113 times) or a changed released net (28 times) was the other side; ``scan_en`` alone blocked 12 of them.
The other 18 met no new wire in that comparison, which took each via as a 0.3 um square.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - What it did, and the result
     - What it showed
   * - 1
     - every released wire given the DEF wire type FIXED (``+ FIXED`` in place of ``+ ROUTED``) and read back, then the release's route stage: 99 violations after five passes, 29 released nets in them; with those 29 left ROUTED, the route ended with 0 violations and 0 antenna nets
     - Not usable: the router had removed the wires of 121 FIXED nets altogether and reported no violation, so those nets were open. Its count of kept wires (21,450 of 21,594) showed it. A net whose wire is FIXED cannot be ripped up and routed again, yet its shapes went from the regions that the router repaired.
   * - 2
     - every released wire held as a special net in a session read from DEF, with the ECO's own guides for the other nets (not a new global route, as in P17): 104 violations on Metal2 after eight passes, with 40 held nets in them
     - The route cannot finish beside some held wires, but the violations name few nets.
   * - 3, 4
     - the same with those 40 nets free, then with 43: 3 violations after 30 passes, then 1, each between a free net and one more held net
     - Freeing the held nets in the remaining violations converges.
   * - 5
     - ``held_route.tcl`` with 44 nets free: a clean route, but the import with the released wires given back had 42 Metal2 spacing violations, each between a new wire and a held wire's patch (DEF ``RECT``)
     - OpenDB's wire path iterator leaves out the patches, so the router had not seen them; P17's held routes lacked them too. ``wire_patches.py`` now lists them from the DEF and the route adds them as special boxes.
   * - 6
     - with the patches: 7 violations at the import, all at held nets with escaped names such as ``g_lane\[3\].u_carrier_sram.address_q\[5\]``
     - Reading each patch line as a Tcl list dropped the backslashes, so the patches of those nets were not found; the line is now split on blanks. With 45 nets free the route and the import were clean, 43 released nets moved and the restore gave 10 back.

The stage
---------

``make build/txpwm_mask/reports/eco_changes.txt`` with ``NUM_CORES=8`` ran the held route (Functional patch of the mask ECO, Routing and the released wires) and the stages after it.
Its first attempt stopped after round 1, because ``read`` returns 1 at the end of a figures file without a newline under ``set -e``; the second was stopped when trial 5 showed the missing patches.
The third ran as follows:

.. list-table::
   :header-rows: 1

   * - Round
     - Held nets free
     - Violations after ten passes
     - Held nets in them
   * - 1
     - 0
     - 101
     - 42
   * - 2
     - 42
     - 4
     - 3
   * - 3
     - 45
     - 1
     - 1
   * - 4
     - 46
     - 0, then 4 after the antenna repair's route
     - 1
   * - 5
     - 47
     - 0, and 0 after two antenna repair rounds
     - 0

::

    FIGURE held route rounds: 5, 47 released nets freed
    FIGURE held route kept wires: 21547 held, 45 routed nets of the input moved
    FIGURE held route check: 0 violations, 0 antenna nets
    FIGURE 5_eco_route run time: 1676 s
    FIGURE restore moved released nets: 45, 11 of them clear of other wires
    FIGURE restore check: 3 violations, 1 given-back nets touched
    FIGURE restore check: 0 violations, 0 given-back nets touched
    FIGURE restore given back: 10 released nets
    FIGURE eco repair skipped: new paths' worst setup slack 0.256 ns, hold 0.112 ns, no slew, capacitance or fanout violations
    FIGURE eco cells added: 347
    FIGURE eco cells removed: 0
    FIGURE eco cells moved: 0
    FIGURE eco cells resized: 0
    FIGURE eco nets rerouted: 319
    FIGURE eco slow setup: worst slack 0.228 ns before, 0.232 ns after; TNS 0.000 ns before, 0.000 ns after
    FIGURE eco fast hold: worst slack 0.050 ns before, 0.050 ns after; TNS 0.000 ns before, 0.000 ns after
    FIGURE final new paths func slow setup: worst slack 0.288 ns at u_sequencer.g_lane[1].first_address_q$_SDFF_PN0_/D
    FIGURE final new paths func fast hold: worst slack 0.194 ns at u_regfile.mask_low_q[12]$_SDFFE_PN0P_/SCD

The 319 rerouted nets are the 181 new nets, the 99 released nets whose pins the patch changes, 38 released nets that the route moved and whose released wires did not fit again, and one released net that took an antenna diode (from the DEF of the ECO'd top against the release's).
``signoff run signoff/txpwm_mask.toml --only frozen,goals`` then counted 320 rerouted nets against the bound of 324, with 181 cells added and none removed, resized or moved.

The 347 added cells are the patch's 161 cells, 4 clock leaf buffers, 14 fanout buffers of the ECO's first repair and 166 antenna diodes.
134 of the diodes sit on ``scan_en``, which drives the 32 new flops' scan enable pins from the port across the register file (48 in P18): the held wires make its route longer.

Left as it was
--------------

- ``held_route.tcl`` repeats the supply connection, the list files and the wire shape listing of ``restore_wires.tcl`` and ``flow/common/detail_route.tcl``.
- A second repair that changes nets would still be routed with the release's route stage, which needs global routes that the restored database does not have.
- A round of the held route takes five to eight minutes, and rounds that cannot finish spend their ten passes at the same few violations.
