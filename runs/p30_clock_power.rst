Run P30: the clock trees' power at 150 MHz
==========================================

At 150 MHz every clock net toggles 11% more often, so release 2.0's 90.6 mW (run P26) would come to about 100.7 mW, the energy goal's limit of 83.92 pJ a channel-interval.
Release 2.0's breakdown (run P26) put 6.5 mW of each tile's 16.8 mW in its stock clock tree, 403 ``sg13g2_buf_8`` and 136 ``sg13g2_buf_16``, and 9.5 mW of the top in leaf trees of ``sg13g2_buf_8`` alone.
The energy was recovered in the trees before any logic was upsized.

Tile tree
---------

The tile's tree was built nine ways on the placed tile of run P27 (commit 2600e89), and each was read on placement estimates with ``report_power`` at a flat data activity of 0.1, which is enough to rank trees whose clock nets toggle every cycle.
The builder takes the largest buffer of its list at every level, and its dummy loads, which balance the branches, are buffers and inverters too.

.. list-table:: Tile tree variants at the slow corner (clock group of ``report_power``, register clock arrival)
   :header-rows: 1

   * - Variant
     - Buffers
     - Clock power (mW)
     - Arrival min / mean / max (ns)
     - Worst clock slew (ns)
   * - Release 2.0: list ``buf_2 buf_4 buf_8``, root ``buf_16``, dummy loads
     - 131 ``buf_16``, 348 ``buf_8``, 209 dummy loads
     - 9.39
     - 1.305 / 1.447 / 1.492
     - 0.079
   * - Leaves ``buf_4``, no dummy loads, root ``buf_16``
     - 131 ``buf_16``, 214 ``buf_4``, 134 ``buf_8``
     - 7.41
     - 1.294 / 1.479 / 1.567
     - 0.087
   * - All ``buf_4``, root ``buf_8``, no dummy loads
     - 131 ``buf_8``, 348 ``buf_4``
     - 5.40
     - 1.537 / 1.735 / 1.805
     - 0.112
   * - Leaves ``buf_4``, levels above and root ``buf_8``, no dummy loads (taken)
     - 265 ``buf_8``, 214 ``buf_4``
     - 6.05
     - 1.274 / 1.435 / 1.496
     - 0.087

The variant taken saves 36% of the tree's power with the same mean insertion, so the top's delay stages, derived from the tile's insertion, need not move for it.
The tree with every buffer at ``sg13g2_buf_4`` saves more but puts the tile's registers 0.29 ns later, which would push the top's mean insertion towards its limit of 2.20 ns.
The top's leaf trees were given ``sg13g2_buf_4`` leaves in the same way, under the same 60 um and 8-sink clusters, but in the release run the builder took them for only 32 of its 901 buffers, and the top's trees took 10.2 mW of ``sg13g2_buf_8`` (run P33).

Routed tile with the new tree (run P30, commit 7da5ade, release 2.0's lane RTL)
-----------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - P27 (stock tree)
     - P30
   * - Setup at slow, hold at fast (flow's extracted timing)
     - +0.357, +0.045 ns
     - +0.362, +0.041 ns
   * - Buffers and their area
     - 2,473, 32,137 um2
     - 2,413, 25,989 um2
   * - Utilization after routing
     - 58.0%
     - 56.6%
   * - Tile power at the workload (sign-off)
     - not run
     - 16.01 mW, against 16.82 mW at 135 MHz in run P26

The tile's whole sign-off run passed every check but ``record``, whose recorded figures were release 2.0's.
The tile fell below the utilization band of 57.0% to 59.0% here, before the lane retiming took more area out (run P31).

Top
---

The top was built on the tile of P30 and signed off at commit 7da5ade (layout) with the build adopted by ``make stamps``, since the floorplan script had changed only in form between its layout and that commit (the ports came out at the same points).
It took 90.2 mW at the workload with its activity recorded at 6.666 ns, 75.2 pJ a channel-interval against the goal of 83.92 pJ.
The tile's sign-off power counts four times in it, 64.0 mW, and the top's own cells and SRAMs 26.1 mW.
Its coverage and mutation checks could not run, because the extra testbench ``tb/gating`` failed its ``accept`` test at 6.666 ns:

::

    error run: run test=accept,case=rand2,seed=22 of txpwm_gating_tb does not pass: BENCH FAIL (6 errors)
    ERROR 393053.480 ns: accept DELAY[1]: outcomes O O O at offsets 8 to 10, E O O expected as for DELAY

The bench launched ``fire`` a number of falling ``clk`` edges after an aligned write's select edge, and at a pclk of three ``clk`` periods the select edge's phase falls on either side of the falling edge, so the count between the select and the commit differs by one from write to write.
The bench now counts its offsets in rising edges from the edge that takes the write request, with a wider alignment window (``tb/gating/README.rst``, Write alignment), and its coverage and mutation runs pass at 6.666 ns.

The register file's channel selects launched the top's worst setup path at +0.236 ns at slow, to the read gather of APOD, because their gate's root shared the first-level branch with the table gathers and their 64 registers sat four tree levels below the gate, 0.23 ns after the strip's other registers.
Their gate now takes a root of its own from the branch through a delay cell, and a second trial put them within 0.1 ns of the strip at the clock stage.
