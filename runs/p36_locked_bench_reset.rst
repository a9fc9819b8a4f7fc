Run P36: the bench with preset_n held for its minimum, signed off again on run P35's layouts
============================================================================================

Run P36 was ``SIGNOFF_RUN=P36 make signoff`` on 8 threads from a clean checkout of commit 761f24b beside the main checkout, with ``build/`` a copy of run P35's build (commit 74929db).
Commit 761f24b makes the bench the locked one, whose task ``pulse_resets`` holds ``preset_n`` low for the longer of 4 ``pclk`` and 12 ``clk`` cycles, where it had held it for the longer of 4 ``pclk`` and 4 ``clk`` cycles; the commits between 74929db and it change only documents, run records, the recorded figures of run P35 (``runs/signoff.csv``, ``runs/paths``) and the text of the ``tile_utilization`` row in ``signoff/pending``.
No layout stage reads the bench, and ``make -n signoff`` listed only ``scripts/signoff.sh``, so the run rebuilt no stage: it ran ``signoff run`` at both levels and the own checks on run P35's layouts, in 59 minutes.
``make handoff`` ran after it on the same build.

::

    PASS signoff_txpwm_tile (766 s, log build/signoff/signoff_txpwm_tile.log)
    signoff_txpwm_tile: SIGNOFF PASS txpwm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS signoff_txpwm (2045 s, log build/signoff/signoff_txpwm.log)
    signoff_txpwm: SIGNOFF PASS txpwm: 32 passed; not applicable: frozen, rebuilt
    OPEN tile_utilization (1 s, log build/signoff/tile_utilization.log)
    PASS bench_ratio (81 s, log build/signoff/bench_ratio.log)
    OPEN bench_watchdog (0 s, log build/signoff/bench_watchdog.log)
    PASS reset_xcheck (27 s, log build/signoff/reset_xcheck.log)
    SIGN-OFF OPEN: 2 levels or own checks with open items in signoff/pending

Every other own check passed (``runs/reports/p36_signoff_summary.txt``).
The run was made without ``SIGNOFF_RECORD``, so sign-off's ``record`` check compared the figures of both levels with run P35's in ``runs/signoff.csv`` and passed (16 of 16 items at the tile, 19 of 19 at the top); every figure of both levels' ``report.json`` but the RTL simulation time equals run P35's.
The worst path excerpts that the run wrote differed from ``runs/paths`` (run P35) only in the run's name, and were not committed.

.. list-table:: The bench checks of sign-off in run P36
   :header-rows: 1

   * - Check
     - Tile (``txpwm_tile``, tested as the four tiles of the top's bench)
     - Top (``txpwm``)
   * - ``lock``
     - 3 of 3 items
     - 3 of 3 items
   * - ``bench``, on the RTL
     - 12 of 12 runs, at 6.666, 7.408 and 12.0 ns
     - 12 of 12 runs, at 6.666, 7.408 and 12.0 ns
   * - ``gatesim``, on the synthesized and the final netlist, each from three random starts and from all ones
     - 24 of 24 items
     - 24 of 24 items
   * - ``coverage``
     - 100% of 312 lines and 126 branches
     - 100% of 674 lines and 253 branches
   * - ``mutants``
     - 93.3% (28 of 30), control 70.6% (12 of 17)
     - 93.3% (28 of 30), control 90.0% (18 of 20)
   * - ``faults``
     - none listed
     - 12 of 12 items

Only the ``resets`` and ``random_resets`` runs pulse ``preset_n`` after power-up, and the longer hold changes those at 7.407 ns and 12 ns, where 12 ``clk`` cycles (88.9 ns and 144 ns) are longer than 4 ``pclk`` cycles (80 ns): the ``resets`` parts ``traffic`` and ``sweep``.
At 6.666 ns, 12 ``clk`` cycles (79.99 ns) are shorter than 4 ``pclk`` cycles, so the runs at that period, the ``random_resets`` runs and the two runs of ``scripts/bench_ratio.sh`` among them, hold ``preset_n`` as long as before.
``bench_ratio`` passed: the collide run and the reset sweep at 6.666 ns showed no error before their watchdog stop, and ``bench_watchdog`` stays open on that stop, as in run P35.
The mutation runs left the survivors of run P35: 2 and 20 in the compare module and 91, 92, 93, 101 and 106 in the tile's control draw, and 7, 27, 99 and 105 at the top.
``make handoff`` ended ``HANDOFF PASS``, with the utilization row in the tile's ``open_items.txt`` and both rows in the top's.
