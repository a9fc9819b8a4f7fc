P4: tile at its final outline, timed with the kit's Liberty throughout
=====================================================================

``make tile-final`` on 8 threads, then ``signoff run signoff/txpwm_tile.toml --record``.
The tile's own RTL is that of commit a6f2447, which the RTL freeze keeps unchanged.

Cause
-----

Run P3 left two faults in the tile.
Its routed utilization was 65.7% against the specification's 58%, because the core was sized at 58% of the cells after the scan swap, and port buffers, timing repair and the clock tree then added about 12% to the cell area.
The placement stages also read the platform's copy of the cell Liberty, while the clock tree and later stages read the kit's.
At placement the platform's copy read about 0.27 ns faster than the kit's, so the placement figures of P1 to P3 were optimistic.

Fix
---

Every stage now reads the kit's Liberty (``flow/common/platform.tcl``), as sign-off does.
The tile's core is sized at 51.5% of its cells after the scan swap (``CORE_UTILIZATION`` in ``flow/txpwm_tile/config.mk``), and the floorplan check holds a placed tile between 50% and 57%.
The tile's views are now written from the routed tile with its extracted wires, one corner a session, from an SDC without driving cells.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack slow / fast (ns)
     - Hold slack slow / fast (ns)
     - Other
   * - 3_dpl, ideal clocks
     - +0.352 / not reported
     - not reported
     - 54.1% of the rows
   * - 4_cts, after repair
     - +0.284 / +2.715
     - +0.208 / +0.050
     - 2,381 buffers, 57.6%
   * - 5_grt, as routed
     - -0.411 / +2.667
     - +0.197 / +0.049
     - overflow 0
   * - 5_grt, after repair
     - +0.051 / +2.669
     - +0.220 / +0.062
     - overflow 0, 0 antenna nets
   * - 5_drt
     -
     -
     - 0 router violations, 0 antenna nets after one repair round (469 s)
   * - 6_final, extracted
     - +0.383 / +2.761
     - +0.195 / +0.040
     - 18,875 logic cells, 2,396 buffers, 1,497 ties, 57.7% of the rows

Sign-off
--------

The first whole run on this tile (without ``--record``) passed every check but ``record``, whose figures still held P3's outline:

::

    FAIL  record       13 of 16 items passed, 0 s
            fail core_area_um2: 5.1636e+05, recorded as 4.57e+05 (within 9.14e+03)
            fail die_area_um2: 5.2877e+05, recorded as 4.6865e+05 (within 9.37e+03)
            fail power_mw: 16.869, recorded as 17.652 (within 0.353)
    figures: ... power_mw=16.869 period_ns=7.407 setup_slack_ns=0.21329 hold_slack_ns=0.064687 ...

The run with ``--record`` wrote these figures into ``runs/signoff.csv``.
An earlier attempt of the same run read a GDS left from P3, because ``make tile-cts`` and the top's targets do not stream the tile, and failed ``lvs`` on 92,299 cells that differed; ``make signoff`` builds the GDS before it runs the command.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - Tile die (um)
     - 692.64 x 676.62
     - 724.80 x 729.54
   * - Utilization after routing
     - 65.7%
     - 57.7%
   * - Setup slack at sign-off, slow (ns)
     - +0.201
     - +0.213
   * - Hold slack at sign-off, fast (ns)
     - +0.057
     - +0.065
   * - Power at the workload (mW)
     - 17.65
     - 16.87
   * - Logic cells, buffers
     - 18,862, 2,430
     - 18,875, 2,396

Note that the flow's own extracted setup slack (+0.383 ns) reads 0.17 ns better than sign-off's, which extracts each corner with its own RC rules.
