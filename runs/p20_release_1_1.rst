P20: release 1.1 signed off
===========================

Run P20 was ``SIGNOFF_RECORD=1 make signoff`` on 8 threads on the checkout of commit b84e37b, with the build of run P19 kept.
The stamps found the ECO'd top's final database up to date, so it wrote the ECO'd top's GDS and abstract views again and ran ``scripts/signoff.sh``: ``signoff run`` on the tile, release 1.0's top and the ECO'd top of release 1.1, and the own checks on both tops.
``signoff/pending`` was empty for this run.
Release 1.0's two levels gave SIGNOFF PASS with the figures of run P13 again (tile 496 s, top 1,163 s), and ``make signoff`` ended ``SIGN-OFF PASS``.

The ECO'd top
-------------

Every check of ``signoff/txpwm_mask.toml`` passed (1,327 s):

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 37 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  placement    3 of 3 items passed, 40 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  crossings    8 of 8 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 62 s
    PASS  electrical   19 of 19 items passed, 63 s
    PASS  slack        39 of 39 items passed, 65 s
    PASS  corners      12 of 12 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  clocks       16 of 16 items passed, 92 s
    PASS  constrained  19 of 19 items passed, 92 s
    PASS  exceptions   3 of 3 items passed, 93 s
    PASS  sdc          21 of 21 items passed, 108 s
    PASS  frozen       7 of 7 items passed, 110 s
    PASS  macros       11 of 11 items passed, 152 s
    PASS  rtl          6 of 6 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  power        4 of 4 items passed, 202 s
    PASS  routing      6 of 6 items passed, 226 s
    PASS  gatesim      24 of 24 items passed, 235 s
    PASS  ir           2 of 2 items passed, 270 s
    PASS  lvs          11 of 11 items passed, 366 s
    PASS  mutants      2 of 2 items passed, 536 s
    PASS  drc          3 of 3 items passed, 1125 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 198 s
    SIGNOFF PASS txpwm_mask: 32 passed; not applicable: rebuilt, record

The lock check passed here because the checkout lies where the specification's lock is found; in a clone elsewhere it is not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top (P13)
     - ECO'd top (P18)
     - ECO'd top (P20)
   * - Setup slack, slow
     - +0.228 ns
     - +0.240 ns
     - +0.232 ns
   * - Hold slack, fast
     - +0.050 ns
     - +0.054 ns
     - +0.050 ns
   * - Cells added, removed, resized, moved (frozen; bounds 426, 81, 0, 0)
     -
     - 181, 0, 0, 0
     - 181, 0, 0, 0
   * - Nets rerouted (frozen; bound 324)
     -
     - 396 (open)
     - 320
   * - Logic cells (size)
     - 12,392
     - 12,665
     - 12,665
   * - Power at the workload
     - 105.2 mW
     - 105.8 mW
     - 105.8 mW
   * - IR drop, VDD
     - 0.21%
     - 0.21%
     - 0.21%
   * - Faults in the mask logic caught by the bench
     -
     - 10 of 10
     - 10 of 10

The worst setup path of the ECO'd top is release 1.0's own (``g_lane[5].u_wave_sram.data[12]``), and so is the worst hold path (``g_lane[5].u_carrier_sram.address_q[0]`` into its SRAM); the new paths read +0.288 ns of setup at slow and +0.194 ns of hold at fast in the flow (run P19).
The frozen check's count of added cells leaves out the 166 antenna diodes that the route's antenna repair added, 134 of them on ``scan_en``, and its 320 rerouted nets are one more than the ECO's own report counts (319).

Own checks
----------

Every own check passed on both tops:

.. list-table::
   :header-rows: 1

   * - Check on the ECO'd top
     - Result
   * - Latency
     - 10 cycles for all 608 output bits
   * - Output skew at slow, typical, fast
     - 0.190, 0.167, 0.149 ns (at most 0.5 ns)
   * - Flat timing, both modes, slow and fast
     - met: +0.195 ns setup at slow and +0.050 ns hold at fast between registers, +0.055 ns hold into and +0.170 ns out of the tiles at fast, ports at least +0.328 ns setup (``scan_out``, slow) and +0.055 ns hold (``scan_in``, fast)
   * - Scan flush
     - 21 chains, chain 18 at 758 flops, every bit out after exactly its chain's length
   * - Reset check
     - passed
   * - Stage balance
     - SRAM read 90.4%, tile crossings 15.9% and 23.1%

Hand-off
--------

``make handoff`` followed on the same build and ended ``HANDOFF PASS`` for the tile, release 1.0's top and the ECO'd top, whose sign-off verdict is now PASS, so it has no ``open_items.txt``.
The hand-off timing run agreed with sign-off on every compared path of the ECO'd top, to 0.0 ps (+0.2321 ns setup at slow and +0.0502 ns hold at fast in ``func``).

Not run
-------

The run was made on the working build, not on a clean checkout, and CI repeats only the function checks of the patched copy.
