Run P35: the replicated selects signed off at both levels
=========================================================

Run P35 was ``SIGNOFF_RECORD=1 SIGNOFF_RUN=P35 make signoff`` on 6 threads from a clean checkout of commit 74929db, beside the main checkout, with an empty ``build/``.
It built both levels from the RTL, ran ``signoff run`` at each and the own checks, and took 150 minutes while runs P34 and its trials used the same machine.
``make handoff`` ran after it on the same build.

::

    PASS signoff_txpwm_tile (1144 s, log build/signoff/signoff_txpwm_tile.log)
    signoff_txpwm_tile: SIGNOFF PASS txpwm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    PASS signoff_txpwm (2313 s, log build/signoff/signoff_txpwm.log)
    signoff_txpwm: SIGNOFF PASS txpwm: 31 passed; not applicable: frozen, rebuilt, record
    PASS routed_fanout (2 s, log build/signoff/routed_fanout.log)
    OPEN tile_utilization (1 s, log build/signoff/tile_utilization.log)
    PASS outline (1 s, log build/signoff/outline.log)
    PASS bench_ratio (73 s, log build/signoff/bench_ratio.log)
    OPEN bench_watchdog (0 s, log build/signoff/bench_watchdog.log)
    SIGN-OFF OPEN: 2 levels or own checks with open items in signoff/pending

Every other own check passed (``runs/reports/p35_signoff_summary.txt``).
The two open items are the rows of ``signoff/pending``: the tile at 56.2% of its core, and the locked bench's collide run and reset sweep at their watchdog at 6.666 ns, which ``bench_ratio`` now shows to have no compare error before the stop.
The top's goals all passed: ``period_ns`` 6.666, throughput 1.2001 channel-intervals per ns, energy 80.84 pJ (at most 83.92) and power 97.02 mW (at most 100.0).
The top's detailed route met the antenna check in its third repair round, as in run P33.

.. list-table:: Release 3.0 and the replicated selects, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 3.0 (P33)
     - Replicated selects (P35)
   * - Largest tile register fanout, through buffers and inverters
     - 67 sinks, 28 registers over 32 (tile rebuilt in run P34)
     - 27 sinks (``u_prepare.held_first[1]``)
   * - Tile flops, logic cells, cell area
     - 1,722, 17,072, 275,818 um2
     - 1,882, 17,556, 290,108 um2
   * - Tile utilization
     - 53.4%
     - 56.2%
   * - Setup at slow, tile / top
     - +0.515 / +0.058 ns
     - +0.556 / +0.103 ns
   * - Hold at fast, tile / top
     - +0.043 / +0.048 ns
     - +0.044 / +0.050 ns
   * - Lane stages and SRAM read, routed use
     - 81.9% to 86.8%, SRAM 89.5%
     - 81.9% to 85.6%, SRAM 89.1%
   * - Tile power, its sequential and clock parts
     - 16.36, 9.24 and 5.22 mW
     - 17.70, 10.40 and 5.42 mW
   * - Top power, energy a channel-interval
     - 91.7 mW, 76.37 pJ
     - 97.0 mW, 80.84 pJ
   * - ``clk`` insertion mean at slow, tile pins
     - 1.883 ns, 0.853 to 0.889 ns
     - 1.884 ns, 0.860 to 0.889 ns
   * - Output skew at slow
     - 0.047 ns
     - 0.043 ns
   * - Scan chains through the tiles
     - 430 or 431 flops
     - 470 or 471 flops

The 160 flops that the copies add to each tile are clocked every cycle, and they cost each tile 1.16 mW of sequential and 0.21 mW of clock power, about 4.5 pJ a channel-interval at the top (``runs/reports/p35_power_breakdown.txt``).
The tile's insertion and its pins' arrivals stayed within 0.01 ns of release 3.0's, so the top's delay stages and gate roots were not derived again.
The top's worst setup path still runs from a channel select (``apod_select_q[13]``) to the APOD read gather, at +0.103 ns.
The worst paths of both levels at both corners are in ``runs/paths``.

The tile's mutation run left 2 and 20 in the compare module, the two that run P33 numbered 2 and 22 and the testbench description discusses, and 91, 92, 93, 101 and 106 in its control draw; the top's left 7, 27, 99 and 105, where run P33 numbered the start-bound mutant 24.
``make handoff`` ended ``HANDOFF PASS``, with the utilization row in the tile's ``open_items.txt`` and both rows in the top's, in the words that ``signoff/pending`` had at commit 74929db, which still gave release 3.0's 53.4%; the row has given 56.2% since.
After the run, the own checks' tests were run on copies of its databases, and each caught every spoiled input: ``scripts/test_routed_fanout.sh`` and ``scripts/test_tile_utilization.sh`` on the tile, ``scripts/test_outline.sh`` on the top, and ``scripts/test_handoff.sh`` on the hand-off, whose new cases of a listed check that failed and of a check with two verdict lines fail as they should.
