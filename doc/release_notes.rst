Tethys-TXPWM release 1.0
=========================

Release 1.0 delivers ``txpwm``, the 32-channel five-level PWM transmit encoder, as a hard block in IHP SG13G2 for 135 MHz: the top level with four instances of the hardened tile ``txpwm_tile`` and 16 SRAM macros.
It was signed off in run P13, a ``make signoff`` from a clean checkout of commit 7996fa1, with the RTL frozen at commit 54dcaf0.
The release commit, 88f7cd5, changed only documents and the sign-off and hand-off scripts, so it rebuilds the same layouts, and run P14 signed it off again with sign-off's release bars and handed it off.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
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
------------------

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
------------

- Capture-mode timing is not signed off, and ``scan_en`` and ``scan_mode`` are untimed constants: change them only with both clocks stopped.
- The SRAMs are not tested through scan; their built-in self-test pins are tied off, and the tables are checked over APB.
- The abstract LEF carries no antenna figures.
- The timing views' clock tree path counts the tile clock pins as sinks without the tiles' own insertion; take the insertion delay from the integration notes.
- The hand-off SDCs hold for their own corner and this layout only.
- The mutants that the bench does not reach, and the other weaknesses, are listed in the README and in ``tb/README.rst``.
