Tethys-TXPWM integration notes
==============================

``txpwm`` is delivered as a hard block for the pulser chip's top level.
These notes cover what you need to place it, connect it and close timing around it.
The ports and registers are described in the interface description (Tethys-TXPWM interface).

Views
-----

``make handoff`` builds every view of both levels from the repository and the installed tools and copies them to ``build/handoff/LEVEL/``.
``make signoff`` builds the same views and then runs the sign-off of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/LEVEL/``
     - Source
   * - Layout
     - ``LEVEL.gds``
     - the routed database, streamed with the kit's cell GDS (and, for the top, the SRAM and tile GDS)
   * - Abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef`` on the routed database
   * - Timing views at slow, typical and fast
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` on the routed database with its extracted wires, one corner a session, from an SDC without driving cells
   * - Netlist
     - ``LEVEL.v``
     - the routed database, without fill and antenna cells
   * - Parasitics
     - ``LEVEL.spef``
     - OpenRCX with the platform's rules (one nominal extraction)
   * - Constraints by mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``constraints/``

Each timing view is written in an openroad session of its own.
With several corners loaded, every view takes the slow corner's clock-to-output, which hides hold misses at the level above.
The top reads the tile's views when it builds its clock tree, so that the tile's own insertion delay (about 1.2 ns at the slow corner) is allowed for.

Placement
---------

The block is a rectangle of about 2.5:1 with its long side east-west.
Clocks, resets, APB, ``fire`` and scan pins are on the north edge.
``tx_code`` leaves the south edge, channel 0 at the west end, each channel's 19 bits below its own output registers, so the driver array can abut.
TopMetal2 is free over the whole block.
The block's supply pins are TopMetal1 straps.

Clocks and resets
-----------------

``clk`` (135 MHz) and ``pclk`` (50 MHz) are asynchronous, and the block synchronizes between them itself.
Time ``fire`` to ``clk`` with 3.3 ns of outside delay, the APB ports to ``pclk`` with 8 ns, and ``tx_code`` with 2.6 ns.
``rst_n`` and ``preset_n`` may assert at any time.
Hold each low for at least 8 ``clk`` cycles and 4 ``pclk`` cycles, with both clocks running.

Scan
----

Every flip-flop is on one of 21 chains: 16 in the tiles, 4 in the top's ``clk`` domain and 1 in its ``pclk`` domain.
In shift mode both clocks run at 25 MHz (40 ns), ``scan_mode`` and ``scan_en`` are 1, and each chain runs from ``scan_in[i]`` to ``scan_out[i]``.
``scan_mode`` opens every clock gate and bypasses every reset synchronizer and every tile's reset pipeline, so the resets act directly during test.
Hold ``rst_n`` and ``preset_n`` high during shift.
