Tethys-TXPWM release notes
==========================

Release 3.0
-----------

Release 3.0 is the 150 MHz speed grade: release 2.0's block closed with ``clk`` at 6.666 ns (150.0 MHz) where release 2.0 was closed at 7.407 ns.
The function, register map, pins, outline and cycle timing are release 2.0's, with latency 10 and ``FIRE_TO_CODE`` 29, so a chip clocking the block at 135 MHz sees no difference in cycles.
The testbench of its commit, the locked one of that time, passes at both levels, two of its runs at 7.407 ns (open items below).

What changes:

- Each of the lane's two level searches makes its comparisons one stage ahead of the stage that picks the steps, which took stages 5 and 6 from 104.1% and 100.8% of 6.666 ns to 85.4% and 83.7% with no edge added (specification, Pipeline).
- Each SRAM's data registers and zero-forcing gates stand at its data pins, placed by script, and the SRAM output buffers are gone, so the SRAM read takes 89.5% of the period from the macro's own clock pin (specification, Floorplan).
- The tile's clock tree takes leaf buffers of ``sg13g2_buf_4`` without dummy loads, which pays for most of the faster clock's energy; the top's leaf trees were given ``sg13g2_buf_4`` leaves too, but the builder took them for only 32 of 901 buffers (specification, Power).
- The register file's clock gates have tree roots of their own, so their registers are clocked with their strips', and the top's delay stages are derived again from the retimed tile's insertion (specification, Clock distribution of the top).
- Each tile chain's ``scan_out`` port stands above its tile pin (integration notes, Release 3.0).

The figures below are run P33's, the ``make signoff`` from a clean checkout of commit 255806a with an empty ``build/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (P26)
     - Release 3.0 (P33)
   * - ``clk`` period, both levels
     - 7.407 ns (135 MHz)
     - 6.666 ns (150.0 MHz)
   * - Setup at slow, tile and top
     - +0.195 ns, +0.167 ns
     - +0.515 ns, +0.058 ns
   * - Hold at fast, tile and top
     - +0.047 ns, +0.051 ns
     - +0.043 ns, +0.048 ns
   * - Throughput
     - 1.080 G channel-intervals per second
     - 1.200 G channel-intervals per second
   * - Power at the workload, and energy a channel-interval
     - 90.6 mW, 83.92 pJ
     - 91.7 mW, 76.37 pJ (goal at most 83.92 pJ)
   * - Tile power
     - 16.82 mW
     - 16.36 mW, its clock tree 5.21 mW against 6.62 mW
   * - Lane stages, routed, as the corrected stage balance check reads them
     - 81.8% to 93.7% of 7.407 ns (release 2.0's tile read again)
     - 81.9% to 86.8% of 6.666 ns
   * - SRAM read
     - 98.2% of 7.407 ns
     - 89.5% of 6.666 ns
   * - ``clk`` insertion, mean over the top's registers at slow (at most 2.20 ns)
     - 1.845 ns
     - 1.883 ns
   * - Tile ``clk`` pins at slow
     - 0.861 to 0.876 ns
     - 0.853 to 0.889 ns
   * - Output skew, slow / typical / fast
     - 0.054 / 0.036 / 0.028 ns
     - 0.047 / 0.028 / 0.018 ns
   * - Static IR drop, top and tile
     - 0.15%, 0.06%
     - 0.12%, 0.04%
   * - Tile utilization after routing
     - 57.7%
     - 53.4% (open)
   * - Logic cells, tile and top
     - 18,875 and 10,429
     - 17,072 (1,722 flops) and 10,429

Both levels pass their whole ``signoff run`` (SIGNOFF PASS, every goal met), and ``make handoff`` handed both off after the run.
The run as a whole ended ``SIGN-OFF OPEN`` on two own checks.

Open in release 3.0, and listed in ``signoff/pending``:

- The locked testbench's collide run and reset sweep stop at their watchdog at 6.666 ns, since with ``pclk`` at three ``clk`` periods its write alignment waits thousands of cycles for the ``pclk`` phase; the design's bench runs both at 7.407 ns, where they pass, and ``scripts/bench_ratio.sh`` runs them at 6.666 ns in ``make signoff``.
- The routed tile fills 53.4% of its frozen core, under the band of 57% to 59%, because the retiming and the smaller clock tree took cells out.

Release 2.0
-----------

Release 2.0 is the second base of the top, built from the RTL again rather than as an ECO.
It holds release 1.1's function, with the transmit channel mask folded into the RTL, bench, reference model and cases, and it recovers the power that the top's clock wasted in release 1.1.
The tile is release 1.0's: same RTL and scripts, rebuilt in the release run with the same figures.
The ports, registers and port timing are release 1.1's (Tethys-TXPWM interface), and only the positions of the north pins change (integration notes, Release 2.0).

What changes inside the top:

- Each configuration register group that is written as one (each channel's DELAY and APOD, MASK0, MASK1, each carrier step copy, the minimum pulse width) stands behind its own clock gate, with the core reset in each enable, and the channel selects and the table read gather load only when an access needs them (specification, Clock gates of the register file).
- The ``clk`` pin stands at the die's centre, and a trunk and a two-level H-tree of fixed buffers carry the clock to the four tile pins with equal wire and buffer count; the output bank is fed down the channels beside the first-level points (specification, Clock distribution of the top).
- The top's registers hang in 16 regions, each with a root placed by script and, above the tiles, a fixed delay stage derived from the tile's insertion, under leaf trees of ``sg13g2_buf_8`` where release 1.1 had ``sg13g2_buf_16`` at every level. The three iterative delay-buffer loops are gone.

The figures below are run P26's, the ``make signoff`` from a clean checkout of commit f534afd with an empty ``build/`` that ended ``SIGN-OFF PASS`` with both levels at SIGNOFF PASS and every own check passing.
The clean run before it, P25, gave the same layouts and sign-off figures, and only its own latency check failed, on a limit of the check that commit f534afd removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (P20)
     - Release 2.0 (P26)
   * - Power at the workload (``power_mw``), at most 100.0 mW in release 2.0
     - 105.8 mW
     - 90.6 mW
   * - ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw``
     - 20.4, 15.3, 2.4 mW
     - 10.7, 9.8, 2.4 mW
   * - Configuration registers, with their clock gates in release 2.0
     - 4.9 mW
     - 0.3 mW
   * - ``clk`` insertion, mean over the top's registers at slow, at most 2.20 ns in release 2.0
     - 2.646 ns (release 1.0's tree, P13)
     - 1.845 ns
   * - Tile ``clk`` pins at slow
     - 1.560 to 1.656 ns (P13)
     - 0.861 to 0.876 ns
   * - Output skew at slow, typical and fast
     - 0.190, 0.167, 0.149 ns
     - 0.054, 0.036, 0.028 ns
   * - Setup slack at slow, hold slack at fast
     - +0.232 ns, +0.050 ns
     - +0.167 ns, +0.051 ns
   * - Hold buffers, and those before a tile input
     - 1,087 and 0
     - 219 and 0
   * - Static IR drop
     - 0.21%
     - 0.15%
   * - Logic cells of the top
     - 12,665
     - 10,429, with 106 clock gates
   * - ``clk`` pin capacitance at typical
     - 0.131 pF (release 1.0's view)
     - 0.020 pF

Release 2.0's own tests are the extra testbench ``tb/gating`` (core resets, writes in the strobe-accept cycle and writes while busy against the gated registers), the load check of the register file alone (``make regfile-check``), and two faults in the gates that the top's sign-off plants.
A gate enable one cycle late shows at no port, because the first count of a firing issues no interval, so only the register file's load check catches that fault.
``make handoff`` hands release 2.0 off to ``build/handoff/txpwm/`` and ``build/handoff/txpwm_tile/`` with release 1.0's file names, and it ended ``HANDOFF PASS`` after run P26.
Its known limits are the weaknesses that the README lists under State.

Release 1.1
-----------

Release 1.1 adds the transmit channel mask, MASK0 and MASK1 (Tethys-TXPWM interface, Registers), to release 1.0.
A masked channel sends the idle code through a firing, so its driver stays idle, while every other channel sends exactly the codes of release 1.0 and the firing's timing and status are unchanged.
The change was made as an ECO on release 1.0's routed top of run P13: the tiles, the outline, the pins, the placement of every released cell and the clock tree are kept.
The ECO was first made in run P15 and signed off in run P16, with one of its own targets missed. Run P17 made it again with patch logic written against release 1.0's nets, and run P19 routed it with the released wires held. Run P20, a ``make signoff`` on the checkout of commit b84e37b with P19's build kept, signed it off in full and ended ``SIGN-OFF PASS``; the figures below are run P20's.

Every check of the ECO'd top's sign-off run passes, its own ECO targets included: 181 cells added against a bound of 426, none removed, resized or moved, and 320 nets routed anew against a bound of 324 (396 in run P18, 1,062 in run P16).
``make handoff`` hands the ECO'd top off with the same views as release 1.0's top.
You rebuild the release from commit 4d89ce1, where its files are, and the README (Earlier releases) gives the commands.
Since commit a500415 the main sources hold the patched RTL, bench, model and cases, and the mask faults are in ``tb/faults/``.

.. list-table::
   :header-rows: 1

   * - Item
     - Where, at commit 4d89ce1
   * - RTL, bench, model and case changes, as one patch on release 1.0's files
     - ``eco/mask/mask.patch``, applied by ``make mask-src`` to ``build/txpwm_mask/src``
   * - Patch logic on release 1.0's nets
     - ``eco/mask/mask_patch.sv``
   * - Functional patch from the netlists, ECO stages
     - ``flow/txpwm_mask/``
   * - Sign-off configuration with the frozen table and the ECO targets
     - ``signoff/txpwm_mask.toml``
   * - Faults in the mask logic that the bench must catch
     - ``eco/mask/faults/``
   * - Hand-off views of the ECO'd top, named as release 1.0's top
     - ``build/handoff/txpwm_mask/`` after ``make signoff`` and ``make handoff``

.. list-table::
   :header-rows: 1

   * - Figure of run P20
     - Release 1.0 top (P13)
     - Release 1.1 top
   * - Setup slack at the slow corner
     - +0.228 ns
     - +0.232 ns
   * - Hold slack at the fast corner
     - +0.050 ns
     - +0.050 ns
   * - Cells added, removed, moved, resized by the ECO
     -
     - 181 and 166 antenna diodes, 0, 0, 0
   * - Nets routed anew by the ECO
     -
     - 320
   * - Scan chain 18
     - 726 flops
     - 758 flops
   * - Output skew at slow, typical, fast
     - 0.183, 0.167, 0.149 ns
     - 0.190, 0.167, 0.149 ns
   * - Static IR drop
     - 0.21%
     - 0.21%
   * - Power at the workload
     - 105.2 mW
     - 105.8 mW
   * - DRC, LVS, antennas
     - clean
     - clean

Flat timing across the tiles, port budgets included, passes in both modes at the slow and fast corners on the ECO'd top too (run P20), with +0.195 ns setup at slow and +0.050 ns hold at fast between registers and +0.055 ns hold into the tiles at fast.
The known limits of release 1.0 hold for release 1.1 too.
The new flops' clock leaves hang from four branches of the register file's tree, and every released cell was held while the new paths were repaired, so no released cell was moved or resized. The detailed route held every released wire but those of 47 nets that it freed in five rounds; it moved 45 of them, and 10 got their released wires back (run P19).
The 32 new flops take their scan enable straight from the ``scan_en`` port net across the register file, and that net carries 134 of the ECO's 166 antenna diodes.

Release 1.0
-----------

Release 1.0 delivers ``txpwm``, the 32-channel five-level PWM transmit encoder, as a hard block in IHP SG13G2 for 135 MHz: the top level with four instances of the hardened tile ``txpwm_tile`` and 16 SRAM macros.
It was signed off in run P13, a ``make signoff`` from a clean checkout of commit 7996fa1, with the RTL frozen at commit 54dcaf0.
The release commit, 88f7cd5, changed only documents and the sign-off and hand-off scripts, so it rebuilds the same layouts, and run P14 signed it off again with sign-off's release bars and handed it off.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where, at commit 88f7cd5
   * - RTL, frozen at 54dcaf0
     - ``rtl/``
   * - Specification, interface description and design review
     - ``doc/spec.rst``, ``doc/interface.rst``, ``doc/design_review.rst``
   * - Integration notes for the chip team
     - ``doc/integration.rst``
   * - Constraints of both levels in ``func`` and ``shift`` mode
     - ``constraints/``
   * - Flow, sign-off configuration and own checks, which rebuild every result
     - ``Makefile``, ``flow/``, ``signoff/``, ``scripts/``
   * - Testbench, test plan, ready-time proof and reference model
     - ``tb/``, ``model/``, ``tests/cases/``
   * - Hand-off views of both levels: GDS, abstract LEF, Liberty at three corners, netlist, SPEF and SDCs for each corner, sign-off and own reports, manifest
     - ``build/handoff/LEVEL/`` after ``make signoff`` and ``make handoff``

The hand-off views are built, not committed: they come from the checkout and the installed tools.

Figures of run P13
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack at the slow corner, both modes
     - +0.195 ns
     - +0.228 ns
   * - Hold slack at the fast corner, both modes
     - +0.047 ns
     - +0.050 ns
   * - Die
     - 724.80 x 729.54 um
     - 2998.08 x 1198.26 um
   * - Utilization after routing
     - 57.7%
     - 50.7% of the rows
   * - Static IR drop
     - 0.06%
     - 0.21%
   * - Power at the workload
     - 16.8 mW a tile
     - 105.2 mW
   * - Buffers and delay cells
     - 2,392
     - 5,959
   * - DRC, LVS, antennas
     - clean
     - clean

Throughput is 8 intervals per core cycle (1.08 G channel-intervals per second), the latency from the read-address register to the block output register is 10 cycles for every channel, and the output skew across the 608 output registers is 0.183 ns at the slow corner.
Flat timing across the tiles, port budgets included, passes in both modes at the slow and fast corners.
The README gives the full table of targets.

Known limits
~~~~~~~~~~~~

- Capture-mode timing is not signed off, and ``scan_en`` and ``scan_mode`` are untimed constants: change them only with both clocks stopped.
- The SRAMs are not tested through scan; their built-in self-test pins are tied off, and the tables are checked over APB.
- The abstract LEF carries no antenna figures.
- The timing views' clock tree path counts the tile clock pins as sinks without the tiles' own insertion; take the insertion delay from the integration notes.
- The hand-off SDCs hold for their own corner and this layout only.
- The mutants that the bench does not reach, and the other weaknesses, are listed in the README and in ``tb/README.rst``.
