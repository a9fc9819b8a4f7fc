P14: the release commit signed off with the release bars
=========================================================

``SIGNOFF_RELEASE=1 make signoff`` on 8 threads from a clean checkout of the release commit 88f7cd5, with the build of run P13 kept, then ``make handoff``.
Since P13 only documents and the sign-off and hand-off scripts had changed, so ``make -n signoff`` listed no stage before the run, and the run redid none:

::

    $ make -n signoff
    bash scripts/signoff.sh

Sign-off ran at both levels with ``--release``, and compared the figures with ``runs/signoff.csv`` as P13 recorded them (check ``record``).
It took 26 minutes and ended:

::

    PASS signoff_txpwm_tile (368 s, log build/signoff/signoff_txpwm_tile.log)
    signoff_txpwm_tile: SIGNOFF PASS txpwm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS signoff_txpwm (534 s, log build/signoff/signoff_txpwm.log)
    signoff_txpwm: SIGNOFF PASS txpwm: 31 passed; not applicable: frozen, rebuilt, faults
    PASS stage_balance_txpwm_tile (8 s, log build/signoff/stage_balance_txpwm_tile.log)
    PASS stage_balance_txpwm (8 s, log build/signoff/stage_balance_txpwm.log)
    PASS latency (21 s, log build/signoff/latency.log)
    PASS routed_fanout (2 s, log build/signoff/routed_fanout.log)
    PASS output_skew (25 s, log build/signoff/output_skew.log)
    PASS outline (1 s, log build/signoff/outline.log)
    PASS flat_timing (187 s, log build/signoff/flat_timing.log)
    PASS scan_flush (403 s, log build/signoff/scan_flush.log)
    PASS reset_xcheck (30 s, log build/signoff/reset_xcheck.log)
    SIGN-OFF PASS

Its figures equal P13's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack at slow (ns)
     - +0.195
     - +0.228
   * - Hold slack at fast (ns)
     - +0.047
     - +0.050
   * - Power at the workload (mW)
     - 16.8
     - 105.2

``make handoff`` then wrote the views of both levels and timed the exported SDCs against sign-off:

::

    PASS txpwm_tile: verdict PASS, all 26 inputs as sign-off read them
    PASS txpwm: verdict PASS, all 31 inputs as sign-off read them
    HANDOFF TIMING PASS
    Hand-off of txpwm_tile: 350 files in build/handoff/txpwm_tile, listed in build/handoff/txpwm_tile/manifest.txt
    Hand-off of txpwm: 428 files in build/handoff/txpwm, listed in build/handoff/txpwm/manifest.txt
    HANDOFF PASS

With the release bars, sign-off's DRC ran 590 of the kit's rules where P13 ran 862, and said why in a note at both levels:

::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    note: density was not checked

P13 ran the extra rules on the same GDS files, which this run did not rebuild, and passed them at both levels.
Neither run checked density: the layout holds no metal fill, which the chip's fill must cover (integration notes, Views).
The missing extra-rule reports are also why this hand-off holds 350 files of the tile and 428 of the top, against 362 and 440 from P13's build.
