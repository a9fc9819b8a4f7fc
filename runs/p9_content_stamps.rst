P9: stages redone by the content of their inputs
================================================

Dry runs of ``make -n`` at commit 228aad6 on a copy of the build of run P6, and a real run of the tile through placement from an empty ``build/`` on 2 threads.
No layout or timing figure changes in this run.

Cause
-----

Each stage rule compared the dates of its inputs with that of its target.
A checkout is laid anew every session while ``build/`` is kept, so every source file was newer than every target and ``make signoff`` rebuilt both levels (74 minutes on 8 threads in run P6).
On a fresh clone with the P6 build kept, ``make -n signoff`` with the former Makefile lists both syntheses and all 28 openroad stages.

Fix
---

Every stage target now depends on a stamp beside it (``TARGET.stamp``) and, in order only, on the stages that it starts from.
``scripts/stamp.sh`` writes the stamp from the settings that the Makefile passes to the stage and the SHA-256 of its inputs: the RTL, the stage's scripts, the level's ``config.mk``, the SDC, the kit's Liberty, LEF, GDS and technology files that the stage reads, and the stamps of the stages that it starts from.
The stamp is rewritten only when that list changes.
A stage that ends well copies its stamp to ``TARGET.built`` as its last step, and ``stamp.sh`` dates the stamp at 1970 while the two agree and at the present time otherwise.
A stage is therefore redone exactly when its inputs differ from those of its last good run, whatever the dates of the files.
A stage that fails or is stopped leaves no ``.built`` copy, and ``.DELETE_ON_ERROR`` still removes a target that its recipe has changed.

The top reads the tile's LEF, Liberty and GDS by their content, as it reads the SRAM's.
``make -n`` runs ``stamp.sh`` too (the stamp is written while make expands its recipe), so a dry run lists the stages that a change redoes and prints ``Inputs of TARGET differ from its last run`` for each.
``make stamps`` adopts a build that was made before stamps existed: it writes the stamps of the targets present without running a stage and keeps each as the target's ``.built`` copy.

``make signoff`` now depends on the GDS and views of both levels and then runs ``scripts/signoff.sh``.
``make handoff`` runs ``scripts/handoff.sh`` and rebuilds no stage.

Results
-------

The P6 folders ``txpwm_tile`` and ``txpwm`` were copied with ``cp -a`` into a build folder and adopted there with ``make stamps`` (38 targets).
Each case below was then run on a fresh clone of commit 228aad6 with that build kept.

.. list-table::
   :header-rows: 1

   * - Case
     - Stages that ``make -n signoff`` lists before
     - Stages that it lists after
   * - Fresh clone, build kept
     - 30 (both syntheses and every openroad stage)
     - none
   * - One line of ``flow/common/route.tcl`` changed
     - 30, as every file of a fresh clone is newer than the build
     - 16, from global routing on at each level
   * - That line restored
     - 30
     - none
   * - Every file of the clone and of ``build/`` touched
     - 30
     - none

With the build kept, both dry runs are empty:

::

    $ make -n signoff
    bash scripts/signoff.sh
    $ make -n tile-final tile-abstract top-final
    make: Nothing to be done for 'tile-final'.
    make: Nothing to be done for 'tile-abstract'.
    make: Nothing to be done for 'top-final'.

The changed line lowers the tile's Metal2 adjustment from 0.65 to 0.6.
``make -n signoff`` then lists these stages, each named here by the log that its command writes:

::

    $ make -n signoff 2>/dev/null | grep -o -e '| tee build/[^ ]*\.log' -e '^bash.*'
    | tee build/txpwm_tile/logs/5_grt.log
    | tee build/txpwm_tile/logs/5_drt.log
    | tee build/txpwm_tile/logs/6_final.log
    | tee build/txpwm_tile/logs/6_gds.log
    | tee build/txpwm_tile/logs/txpwm_tile_slow.log
    | tee build/txpwm_tile/logs/txpwm_tile_typ.log
    | tee build/txpwm_tile/logs/txpwm_tile_fast.log
    | tee build/txpwm/logs/5_grt.log
    | tee build/txpwm/logs/5_drt.log
    | tee build/txpwm/logs/5_eco_grt.log
    | tee build/txpwm/logs/5_eco.log
    | tee build/txpwm/logs/6_final.log
    | tee build/txpwm/logs/6_gds.log
    | tee build/txpwm/logs/txpwm_slow.log
    | tee build/txpwm/logs/txpwm_typ.log
    | tee build/txpwm/logs/txpwm_fast.log
    bash scripts/signoff.sh

On standard error each of these stages is announced first, for example ``Inputs of build/txpwm/5_eco_grt.odb differ from its last run``.
Synthesis, floorplan, scan, power grid, placement, clock tree and the trial global route are not listed at either level.
The top's routing stages are listed because ``route.tcl`` is shared by both levels.

From an empty ``build/`` with ``NUM_CORES=2``, ``make tile-floorplan`` ran synthesis (86 s) and the floorplan (2 s), wrote both stamps and their ``.built`` copies, and a second ``make tile-floorplan`` answered ``Nothing to be done``.
The netlist equals that of P6 byte for byte.
``make ci-place`` and ``make TILE_VIEW_SOURCE=3_dpl top-synth tile-abstract``, the build steps of ``scripts/ci.sh``, then ran the remaining placement stages, the top's synthesis and the tile's views from the placed tile.
Both ``ci_check.tcl`` modes passed every item, the floorplan check of ``scripts/check_floorplan.tcl`` passed, and the placed tile's figures equal those of P6.
After that, ``make -n ci-place`` lists only the two checks, and ``make -n tile-abstract`` with the default view source lists the clock tree, routing and final stages and the three views again, since the views' stamps name their source stage.

A stage was stopped on purpose by adding an ``error`` after the ``write_db`` of ``scan_swap.tcl`` in a scratch clone:

::

    Error: scan_swap.tcl, 37 stopped after writing the database
    make: *** [Makefile:115: build/txpwm_tile/2_2_scan.odb] Error 1
    make: *** Deleting file 'build/txpwm_tile/2_2_scan.odb'

No ``.built`` copy was left, and after the script was restored ``make -n tile-scan`` listed the stage again.
A stamp whose input is a folder stops make with ``Cannot write build/probe.stamp`` after ``sha256sum`` fails.

Limits
------

- ``make -n`` cannot know the content of a file that an earlier stage will write in the same run.
  After a change to the tile, the dry run lists the top from global routing on, but a real run also redoes the top from its floorplan when the tile's new Liberty or LEF differs from the old, since every top stage reads them.
- A stage's stamp holds the stamp of the stage that it starts from, not that stage's database.
  A database replaced by hand, or a stage redone with the same inputs, does not redo the stages after it.
- ``make stamps`` trusts the build that it adopts. Run it only on a build made from the inputs of the checkout.
- The KLayout technology file names its LEFs relative to the physical folder of ``build/``, which its stamp does not hold.
  A build moved to a folder of another depth needs ``build/*/klayout.lyt`` deleted.
- The ORFS scripts that synthesis runs are not hashed; the platform's ``config.mk``, Liberty and mapping files are.
- Only the dry runs and the tile through placement were run for this record.
  The routing stages were not run again, so the real redo of case two was not timed.
