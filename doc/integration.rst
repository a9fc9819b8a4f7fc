Tethys-TXPWM integration notes
==============================

``txpwm`` is delivered as a hard block for the pulser chip's top level.
It is a rectangle of 2998.08 by 1198.26 um with four routed tiles and 16 SRAM macros inside, one supply pair, two asynchronous clocks and 21 scan chains.
The ports and registers are described in the interface description (Tethys-TXPWM interface), and the function in the specification (Tethys-TXPWM specification).

Every figure below comes from run P13, the ``make signoff`` that signed off release 1.0 with SIGNOFF PASS at both levels, unless a table says otherwise.
Release 1.1 is the same block with the transmit channel mask added as an ECO, release 2.0 the block built again with that mask, its configuration registers behind clock gates and a designed clock distribution, and release 3.0 the same block closed at 150 MHz; what changes for you is given under Release 3.0, Release 2.0 and Release 1.1 below.
Positions are in um from the lower left corner of the block in its delivered orientation (R0), times in ns.

Views
-----

``make signoff`` builds both levels from the repository and the installed tools and runs their sign-off.
``make handoff`` then takes the views of the signed-off build, exports the constraints, checks their timing against sign-off and copies everything to ``build/handoff/LEVEL/``, and it stops if sign-off did not pass.
The views of the main sources come from the layouts of run P35, in which the tile holds the kept copies of its replicated selects (specification, Register replication), and those of release 3.0 from its commit 255806a (run P33).
The main sources' views were handed off again after run P36, which signed the same layouts off with the bench as it is locked now.
Those of the earlier releases come from a checkout of their release commits, 88f7cd5 for release 1.0, 4d89ce1 for release 1.1 and dc3ceab for release 2.0, and the README (Earlier releases) gives the commands.
Sign-off at every release commit now fails its lock check, because the locked testbench is the main sources' own, which holds ``preset_n`` low for its minimum of 4 ``pclk`` and 12 ``clk`` cycles, so ``make handoff`` there stops (README, Earlier releases).
You integrate the top, ``txpwm``.
The tile's folder, ``build/handoff/txpwm_tile/``, holds the same views of ``txpwm_tile``, which you need only to analyze the top flat or to run LVS from netlists, since the top's netlist instantiates the tile four times.

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - View
     - File in ``build/handoff/txpwm/``
     - Use it for
     - Do not use it for
   * - Layout
     - ``txpwm.gds``
     - Chip assembly, DRC and LVS. It holds the routed top with the kit's cells, the SRAM layout and the routed tile.
     - Density checks before your fill. It contains no metal fill and nothing on TopMetal2, so your fill step must cover the block's area.
   * - Abstract
     - ``txpwm.lef``
     - Floorplan, placement and routing of the chip. It gives the outline, the signal pins on Metal2, the supply pins on TopMetal1 and the obstructions on Metal1 to TopMetal1.
     - Antenna checks. It carries no antenna figures, so your router cannot see the gates behind the block's input pins (see Placement and routing).
   * - Timing views
     - ``txpwm_slow.lib``, ``txpwm_typ.lib``, ``txpwm_fast.lib``
     - Chip timing in functional mode, one view for each corner of your analysis. Each was written by ``write_timing_model`` from the routed top with its extracted wires, in a session that held its corner alone, so its clock-to-output is that corner's.
     - Scan shift, since they were written in functional mode with ``scan_en`` and ``scan_mode`` at 0. Clock tree balancing, because the clock tree path of ``clk`` (2.141 to 2.929 ns at slow) is the spread from the earliest to the latest SRAM clock pin, not the reference of the port budgets. Take the insertion from Clocks.
   * - Netlist
     - ``txpwm.v``
     - LVS, gate-level simulation and flat timing together with ``txpwm_tile.v``. It is written from the routed database and includes the decap, fill and antenna diode cells.
     - Simulation or timing on its own, since ``txpwm_tile`` is a black box in it.
   * - Parasitics
     - ``txpwm_slow.spef``, ``txpwm_typ.spef``, ``txpwm_fast.spef``
     - Flat timing with the netlist at the matching corner. They are sign-off's extraction with the kit's OpenRCX rules, with the capacitance scaled by 1.12 for slow (max RC) and by 0.88 for fast (min RC).
     - Resistance spread, since the rules hold one nominal model and all three files carry the same resistances.
   * - Constraints
     - ``txpwm_func_slow.sdc`` and the like, one for each mode (``func``, ``shift``) and corner (``slow``, ``typ``, ``fast``)
     - Timing the block with its netlist and the parasitics of the same corner and run. Each is exported from a timing session of its corner, with the reference pin of each port budget written out, so it sources no file of the sign-off installation. Its header gives each clock's mean arrival at that corner.
     - Another run's layout or another corner, because the reference pin is the register nearest the mean clock arrival of this run's tree at that corner. With the timing views alone, take the mean arrival from the header instead.
   * - Reports
     - ``reports/``
     - The record of what was checked: sign-off's report of each level with its timing reports by mode and corner, and the project's checks (latency, stage balance, fanout, output skew, outline, flat timing, scan flush, reset check).
     - A substitute for your chip-level checks.
   * - Manifest
     - ``manifest.txt``
     - Checking that the views you hold come from one build. It lists each delivered file with its size, SHA-256 checksum, source and the command that made it, and the commit of the checkout that ran the hand-off.
     -

Release 3.0
-----------

Release 3.0 is release 2.0 closed with ``clk`` at 6.666 ns (150.0 MHz), with the same function, ports, registers and cycle timing.
Its figures below come from run P33, the ``make signoff`` from a clean checkout with an empty ``build/``, and ``make handoff`` writes its views to ``build/handoff/txpwm/`` and ``build/handoff/txpwm_tile/`` under the same file names.
Where this section gives a figure it replaces the earlier releases' for release 3.0.

You may clock the block at any period down to 6.666 ns.
The port budgets that are given in ns stay as they were: ``fire`` 3.3 ns, ``tx_code`` 2.6 ns and the APB ports 8 ns against ``pclk``, each from the clock's mean arrival at the block's registers.
The other functional ports take half a period, now 3.333 ns, and the bounds on the resets and on the paths between ``clk`` and ``pclk`` are one ``clk`` period, now 6.666 ns.
The timing views and constraints are written at 6.666 ns, so time the block against them with your own clock period when it is longer.

The outline, the tiles' places, the supply straps and the ``tx_code``, clock and reset pins are release 2.0's.
Each tile chain's ``scan_out`` port now stands on the north edge above its tile's own ``scan_out`` pin, next to its ``scan_in`` port, where release 2.0 had all the ``scan_out`` ports at the west corner, and the pin placer sets the other north pins around them, so take every position from the delivered abstract.

.. list-table:: Insertion delay of release 3.0 in ns, min / mean / max (run P33, ``scripts/insertion_delay.tcl``, sign-off's parasitics)
   :header-rows: 1
   :widths: 34 10 19 19 18

   * - Sinks
     - Count
     - Slow
     - Typical
     - Fast
   * - ``clk``, registers of the top
     - 2936
     - 1.327 / 1.883 / 2.271
     - 0.849 / 1.196 / 1.447
     - 0.586 / 0.813 / 0.985
   * - ``clk``, block output registers among them
     - 608
     - 1.645 / 1.665 / 1.690
     - 1.052 / 1.064 / 1.079
     - 0.722 / 0.730 / 0.739
   * - ``clk``, SRAM clock pins
     - 16
     - 1.515 / 1.568 / 1.622
     - 0.959 / 0.994 / 1.031
     - 0.651 / 0.676 / 0.700
   * - ``clk``, tile clock pins
     - 4
     - 0.853 / 0.868 / 0.889
     - 0.544 / 0.557 / 0.574
     - 0.372 / 0.383 / 0.396
   * - ``clk``, tile registers, pin plus the insertion in the tile's view
     - 4 tiles
     - 1.888 / 2.028 / 2.172
     - 1.195 / 1.286 / 1.381
     - 0.808 / 0.876 / 0.946
   * - ``pclk``, registers
     - 54
     - 0.330 / 0.332 / 0.335
     - 0.206 / 0.208 / 0.210
     - 0.137 / 0.139 / 0.141

The reference of the port budgets is the mean over the top's registers, 1.883 ns at slow, 1.196 ns at typical and 0.813 ns at fast for ``clk`` and 0.332, 0.208 and 0.139 ns for ``pclk``, and it replaces release 2.0's.
The registers behind the register file's clock gates now have tree roots of their own and are clocked with their strips' other registers (specification, Clock distribution of the top).

.. list-table:: Power of release 3.0 at the bench's workload, recorded at 6.666 ns (run P33, ``scripts/power_breakdown.py`` on sign-off's report)
   :header-rows: 1

   * - Group
     - Release 2.0 (P26, 135 MHz)
     - Release 3.0 (P33, 150 MHz)
   * - Whole block
     - 90.6 mW
     - 91.7 mW
   * - Energy a channel-interval, power times the period over 8
     - 83.92 pJ
     - 76.37 pJ
   * - Four tiles
     - 67.3 mW (16.82 mW each)
     - 65.4 mW (16.36 mW each)
   * - Top's clock network: trees, fixed trunk cells, delay stages and clock gates
     - 10.7 mW
     - 12.1 mW
   * - Top's registers
     - 9.8 mW
     - 10.9 mW
   * - Top's other logic, repair buffers included
     - 2.4 mW
     - 2.8 mW
   * - 16 SRAMs, an estimate as under Power
     - 0.42 mW
     - 0.43 mW

The energy a channel-interval is 76.4 pJ in release 3.0 against 83.92 pJ in release 2.0, and the static drop is 0.12% (1.45 mV) at the top and 0.04% (0.53 mV) in the tile.

Release 2.0
-----------

Release 2.0 is built from the RTL again, with release 1.1's ports, registers and port timing and release 1.0's tile.
Its figures below come from run P25, the ``make signoff`` from a clean checkout with an empty ``build/`` that signed it off, and ``make handoff`` writes its views to ``build/handoff/txpwm/`` and ``build/handoff/txpwm_tile/`` under release 1.0's file names.
The tables of the other sections give release 1.0's figures (run P13), and where this section gives a figure it replaces theirs for release 2.0.

The outline, the tiles' places, the supply straps and the ``tx_code`` pins are unchanged.
The clock and reset pins now stand at the die's centre, above the root of the top's clock H-tree, and the pin placer keeps every other north pin out of x = 1490 to 1530 um:

.. list-table:: Clock and reset pins of release 2.0 (Metal2, north edge, centre x in um)
   :header-rows: 1

   * - Pin
     - x
   * - ``rst_n``
     - 1495.20
   * - ``clk``
     - 1504.80
   * - ``pclk``
     - 1514.40
   * - ``preset_n``
     - 1524.00

The pin placer sets the other north pins (APB, ``fire`` and scan) outside that span, so they move against release 1.0, and you should take every position from the delivered abstract.

The ``clk`` pin now drives only the trunk's first buffer, a few um below it, and presents 0.020 pF at typical (0.019 pF at slow, 0.021 pF at fast) against release 1.0's 0.131 pF; ``pclk`` presents 0.016 pF.
The top's ``clk`` reaches the tile pins through a trunk and an H-tree of fixed buffers, and its registers through leaf trees whose roots are delayed to meet the tile registers (specification, Clock distribution of the top).
The constraints set no slew limit on the clock paths, and sign-off's ``clocks`` check holds every register clock pin to 150 ps at the typical corner, which the block meets.

.. list-table:: Insertion delay of release 2.0 in ns, min / mean / max (run P26, ``scripts/insertion_delay.tcl``, sign-off's parasitics)
   :header-rows: 1
   :widths: 34 10 19 19 18

   * - Sinks
     - Count
     - Slow
     - Typical
     - Fast
   * - ``clk``, registers of the top
     - 2936
     - 1.303 / 1.845 / 2.628
     - 0.829 / 1.170 / 1.661
     - 0.569 / 0.793 / 1.119
   * - ``clk``, block output registers among them
     - 608
     - 1.628 / 1.659 / 1.679
     - 1.034 / 1.057 / 1.068
     - 0.704 / 0.721 / 0.731
   * - ``clk``, SRAM clock pins
     - 16
     - 1.535 / 1.561 / 1.598
     - 0.972 / 0.988 / 1.009
     - 0.660 / 0.669 / 0.681
   * - ``clk``, tile clock pins
     - 4
     - 0.861 / 0.868 / 0.876
     - 0.551 / 0.555 / 0.559
     - 0.377 / 0.379 / 0.381
   * - ``clk``, tile registers, flat with the tile's netlist
     - 6744
     - 1.851 / 2.007 / 2.071
     - 1.172 / 1.272 / 1.315
     - 0.799 / 0.863 / 0.887
   * - ``pclk``, registers
     - 54
     - 0.323 / 0.326 / 0.330
     - 0.203 / 0.205 / 0.207
     - 0.135 / 0.137 / 0.139

The tile registers' flat mean lies 0.16 ns after the top's at slow, within the spread of the top's own registers, and the registers behind the register file's clock gates are clocked later than the rest, since the tree builder does not balance a branch behind a gate.
The reference of the port budgets is the mean over the top's registers, 1.845 ns at slow, 1.170 ns at typical and 0.793 ns at fast for ``clk`` and 0.326, 0.205 and 0.137 ns for ``pclk``, and it replaces release 1.0's table under Clocks.
Balance your registers that exchange data with the block against it as that section says.

.. list-table:: Power of release 2.0 at the bench's workload by group (run P26, ``scripts/power_breakdown.py`` on sign-off's report)
   :header-rows: 1

   * - Group
     - Release 1.1 (P20)
     - Release 2.0 (P26)
   * - Whole block
     - 105.8 mW
     - 90.6 mW
   * - Four tiles at 16.82 mW each
     - 67.3 mW
     - 67.3 mW
   * - Top's clock network: trees, fixed trunk cells, delay stages and clock gates
     - 20.4 mW
     - 10.7 mW
   * - Top's registers
     - 15.3 mW
     - 9.8 mW
   * - Top's other logic, repair buffers included
     - 2.4 mW
     - 2.4 mW
   * - 16 SRAMs, an estimate as under Power
     - 0.42 mW
     - 0.42 mW

The static drop of release 2.0 is 0.15% (1.79 mV) on the top's worst rail, against 0.21% in release 1.0, with the same straps and the lower load.

Release 2.0's top stitches its own 2,990 scan flops anew, so its four ``clk`` chains in the top, 16 to 19, hold 733 to 735 flops and its ``pclk`` chain 20 holds 54, and the 16 chains through the tiles hold 421 or 422 flops as before.
Take the lengths from this paragraph and the order of each chain from the delivered netlist.

Release 1.1
-----------

Release 1.1 adds MASK0 at 0x014 and MASK1 at 0x018, the transmit channel mask (Tethys-TXPWM interface, Registers).
It was made as an ECO on release 1.0's routed top, so the outline, the pins and their order, the supply pins, the obstructions, the tiles and the placement of every release 1.0 cell are unchanged.
The abstract LEF written in run P20 holds release 1.0's pins and obstructions, and only the order of its entries differs (the supply pins come first), since the ECO's final database was read back from DEF.
At commit 4d89ce1, ``make handoff`` writes the ECO'd top's views to ``build/handoff/txpwm_mask/`` under the same file names as release 1.0's top (``txpwm.gds``, ``txpwm.lef``, ``txpwm_slow.lib`` and so on), since the block is still ``txpwm``, and the tile's views in ``build/handoff/txpwm_tile/`` serve both releases.
Its sign-off verdict is PASS, so it has no ``open_items.txt``.

The ECO added 32 scan flops, which stand in one segment of the top's ``clk`` chain 18.
Take that chain's length in release 1.1 from this table, and the others from Scan.

.. list-table::
   :header-rows: 1

   * - Chain
     - Release 1.0
     - Release 1.1
   * - ``scan_in[18]`` to ``scan_out[18]``
     - 726 flops
     - 758 flops

The figures of release 1.1 below come from run P20, which signed off the ECO'd top.
Where a figure is not in this table, release 1.0's holds for release 1.1 too, because the ECO kept the clock tree, the ports and the output registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (P13)
     - Release 1.1 (P20)
   * - Setup slack at the slow corner, both modes
     - +0.228 ns
     - +0.232 ns
   * - Hold slack at the fast corner, both modes
     - +0.050 ns
     - +0.050 ns
   * - Output skew across the 608 output registers at slow, typical and fast
     - 0.183, 0.167, 0.149 ns
     - 0.190, 0.167, 0.149 ns
   * - Power at the bench's workload
     - 105.2 mW
     - 105.8 mW
   * - Static IR drop
     - 0.21%
     - 0.21%
   * - Flat timing across the tiles, port budgets included
     - met
     - met: +0.195 ns setup at slow, +0.050 ns hold at fast, +0.055 ns hold into the tiles at fast

Placement and routing
---------------------

The block's long side runs east-west.
Clocks, resets, APB, ``fire`` and the scan pins are on the north edge.
``tx_code`` leaves the south edge with channel 0 at the west end, each channel's 19 bits below its own output registers, so the driver array can abut.

Every signal pin is a Metal2 rectangle of 0.20 by 0.72 um at the die edge, with the north pins at least 0.96 um apart.
The pin placer sets the north positions, so they can move between runs, and you should take them from the delivered abstract.
``apb_pwdata[31:16]`` and ``apb_paddr[1:0]`` connect to nothing inside the block, and ``apb_prdata[31:16]`` are driven to 0.

.. list-table:: Signal pins (run P13, from the abstract)
   :header-rows: 1
   :widths: 12 10 44 10 24

   * - Edge
     - Layer
     - Ports
     - Pins
     - x (um)
   * - North
     - Metal2
     - ``apb_paddr[11:2]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[15:0]``, ``apb_prdata[15:0]``, ``apb_pready``, ``apb_pslverr``, ``fire``, ``rst_n``, ``preset_n``, ``pclk``
     - 51
     - 1475.52 to 1523.52
   * - North
     - Metal2
     - ``clk``
     - 1
     - 2804.16
   * - North
     - Metal2
     - ``scan_mode``, ``scan_en``
     - 2
     - 2611.20, 2612.16
   * - North
     - Metal2
     - ``scan_in[4t+3:4t]`` of tile ``t``
     - 16
     - 361.92 to 368.64, 1116.48 to 1123.20, 1871.04 to 1877.76, 2625.60 to 2632.32
   * - North
     - Metal2
     - ``scan_in[20:16]``
     - 5
     - 2975.04 to 2978.88
   * - North
     - Metal2
     - ``scan_out[20:0]``
     - 21
     - 16.32 to 35.52
   * - North
     - Metal2
     - ``apb_prdata[31:16]``, always 0
     - 16
     - 1.92 to 36.48
   * - North
     - Metal2
     - ``apb_pwdata[31:16]`` and ``apb_paddr[1:0]``, not read
     - 18
     - 2979.84 to 2996.16
   * - South
     - Metal2
     - ``tx_code[19c+18:19c]`` of channel ``c``, bit 0 at the west, 4.32 to 4.80 um apart
     - 608
     - 17.28 to 100.80 for channel 0, 2897.28 to 2980.80 for channel 31
   * - None
     - TopMetal1
     - ``VDD``, ``VSS`` (see Power)
     - 
     - 

The abstract's obstructions cover Metal1 to TopMetal1 over the whole outline except strips of 1.8 um at the west and east ends, which hold no metal of the block.
Reach the pins from outside the outline.

.. list-table:: Layers over the block
   :header-rows: 1

   * - Layer
     - Used in the block for
     - Chip routing over the block
   * - Metal1
     - cell rails and cells
     - not allowed
   * - Metal2 to Metal4
     - signals of the top and the tiles, and the tiles' Metal4 straps
     - not allowed
   * - Metal5
     - signals of the top, the tiles' supply straps and the SRAM supply stripes
     - not allowed
   * - TopMetal1
     - the supply straps, which are the block's supply pins
     - not allowed, except TopVia2 landings on the straps
   * - TopMetal2
     - nothing
     - allowed, for signals and for your supply grid

The abstract has no antenna figures, so a long chip wire into a block input can break the antenna rule in the GDS while your router's check passes.
Put an ``sg13g2_antennanp`` diode beside each block input and beside each gate that a block output drives before global routing, or run the kit's antenna deck on the chip's GDS.

Power
-----

The block has one supply domain with the nets ``VDD`` and ``VSS``.
The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` and the tiles' supplies are joined to them inside the block.
The supply pins are the top's TopMetal1 straps, which run north-south over the whole height.
They stand in pairs, 13 pairs to a tile pitch, with one pair over each channel between tiles.

.. list-table:: TopMetal1 straps (``flow/txpwm/pdn.tcl``, run P13)
   :header-rows: 1

   * - Item
     - Value
   * - Width
     - 5.00 um
   * - Gap between ``VSS`` and ``VDD`` of a pair
     - 2.00 um, ``VSS`` to the west
   * - Pitch of the pairs
     - 58.04 um, the tile pitch of 754.56 um divided by 13
   * - First pair
     - ``VSS`` centred at x = 42.00, ``VDD`` at x = 49.00
   * - Pairs over the whole height
     - 51, ``VSS`` from y = 3.15 to 1194.70, ``VDD`` from y = 3.56 to 1195.11
   * - Short straps at the west and east ends of the SRAM rows
     - ``VDD`` at x = 19.66 to 24.66 and 2976.82 to 2981.82, ``VSS`` at x = 2967.70 to 2972.70, each from y = 835 to 1127
   * - Sheet resistance used by the IR analysis
     - 0.021 ohm per square, so 4.2 mohm per um of strap

Run your TopMetal2 grid east-west across the block, which is the kit's preferred direction for that layer, and land it with TopVia2 on each strap of the same net that it crosses.
Keep 5 um between TopMetal2 lines where one of them is wider than 5 um and they run side by side for more than 50 um.
That is the kit's rule TM2.bR (layout rules, TopMetal2), one of its recommended rules, which a DRC run without the recommended set does not check.
It binds your straps and rings above the block, because the block has no TopMetal2.

The static drop limit of the specification is 2% per rail for the block, shared out as 1% in the top and 1% in the tile, since their drops add.

.. list-table:: Static IR drop (sign-off's ``ir`` check, run P13)
   :header-rows: 1

   * - Rail
     - Top, limit 1%
     - Tile, limit 1%
     - Block
   * - ``VDD``
     - 0.21% (2.51 mV)
     - 0.06% (0.76 mV)
     - 0.27%
   * - ``VSS``
     - 0.09% (1.05 mV)
     - 0.05% (0.65 mV)
     - 0.14%

The analysis holds 1.20 V on ``VDD`` and 0 V on ``VSS`` over the whole of each TopMetal1 pin shape (53 of ``VDD``, 52 of ``VSS``), at the typical corner.
The load is the power of the bench's sustained workload at 7.408 ns, 105.2 mW in all (about 88 mA on each rail), with each tile counted at 16.82 mW, the figure of the tile's sign-off run.
The four tiles take 67.3 mW of it, the top's own cells 37.5 mW and the 16 SRAMs 0.42 mW.
The SRAM figure is an estimate and is low, because the analysis weighs each macro's read and write energy by its enables as if they were independent.
With the Liberty's 20.3 pJ a read and the bench's reads in 8% of the cycles, the 16 SRAMs would take about 4 mW.
The tile's drop is analyzed the same way from its Metal5 straps.
Your package, your grid down to the TopVia2 landings and the straps between your landings are outside this budget, so budget them apart.
The block was timed at 1.08 V in its slow corner with no drop applied, so the lowest supply at the straps, less the block's 2%, should stay at or above 1.08 V.

Clocks
------

``clk`` (150 MHz at most in release 3.0, 135 MHz before) and ``pclk`` (50 MHz) are asynchronous, and the block synchronizes between them itself.
Outside a reset you may stop ``pclk`` while no APB transfer is in progress, and ``clk`` while the block is idle and no APB transfer is in progress.

Each reaches its registers through a clock tree inside the block, and the tile registers through the tile's tree behind its ``clk`` pin.
The table gives the insertion delay at each kind of sink as sign-off counts it, from the input of the ``sg13g2_buf_4`` that the constraints put on each clock port, and midway between the early and late arrival with 5% OCV.
The ``clk`` pin presents 0.14 pF, because the tree's first buffer sits about 1 mm from the pin, and ``pclk`` presents 0.03 pF.
The arrival at that first buffer, the driving cell's delay into the pin's load and wire, is part of each figure (0.195, 0.121 and 0.077 ns for ``clk`` and 0.040, 0.026 and 0.018 ns for ``pclk`` at slow, typical and fast).

.. list-table:: Insertion delay in ns, min / mean / max (run P13, ``scripts/insertion_delay.tcl``, sign-off's parasitics)
   :header-rows: 1
   :widths: 34 10 19 19 18

   * - Sinks
     - Count
     - Slow
     - Typical
     - Fast
   * - ``clk``, registers of the top
     - 2904
     - 2.440 / 2.646 / 3.138
     - 1.546 / 1.688 / 1.980
     - 1.061 / 1.162 / 1.358
   * - ``clk``, block output registers among them
     - 608
     - 2.676 / 2.791 / 2.850
     - 1.712 / 1.810 / 1.870
     - 1.170 / 1.252 / 1.311
   * - ``clk``, SRAM clock pins
     - 16
     - 2.386 / 2.737 / 3.174
     - 1.539 / 1.753 / 2.045
     - 1.065 / 1.209 / 1.414
   * - ``clk``, tile registers, flat with the tile's netlist
     - 6744
     - 2.548 / 2.748 / 2.850
     - 1.629 / 1.757 / 1.841
     - 1.119 / 1.202 / 1.262
   * - ``clk``, tile registers through the tile's timing view
     - 4 pins
     - 2.509 / 2.660 / 2.811
     - 1.612 / 1.710 / 1.823
     - 1.113 / 1.175 / 1.255
   * - ``pclk``, registers
     - 54
     - 0.336 / 0.343 / 0.349
     - 0.212 / 0.219 / 0.226
     - 0.142 / 0.149 / 0.156

The latest register of the top is an SRAM data register, since the tree clocks those registers together with their SRAMs.
The tile's timing view gives the tile's insertion as a range (0.949 to 1.155 ns at slow) for an ideal edge at its pin, and so reads the tile registers 0.04 to 0.09 ns early at slow, against the flat analysis.

Each port budget counts from a reference, the mean clock arrival at the registers of the top, with the SRAMs and tiles left out (``signoff help timing``).
It equals the mean in the first row of the table for ``clk`` and in the last row for ``pclk``.

.. list-table:: Reference of the port budgets in ns (run P13, both modes)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 2.646
     - 1.688
     - 1.162
   * - ``pclk``
     - 0.343
     - 0.219
     - 0.149

The 608 block output registers are clocked within 0.183 ns of each other at slow, 0.167 ns at typical and 0.149 ns at fast (``scripts/output_skew.sh``, late arrivals with OCV on the flow's extraction), against the specification's 0.5 ns for beam alignment.

Your clock tree must treat each clock pin as a sink with the reference above as its insertion.
Balance each chip register that exchanges data with the block against it at each corner: the sequencer register that drives ``fire`` and the driver array's registers that take ``tx_code`` against the ``clk`` reference, and the APB master against the ``pclk`` reference.
A tree built of the kit's clock buffers scales over the corners much like the block's, whose reference is 2.28 times longer at slow than at fast, but you must check the match at each corner.
Where your tree cannot match the reference at some corner, budget the difference.
A chip register clocked earlier than the reference by a margin loses that margin from the hold of the block's inputs, which were signed off with 0 ns of minimum input delay, and from the setup budget of the block's outputs.
One clocked later loses it from the setup budget of the inputs and from the hold of the outputs.
Give your tree the reference as the pin's insertion yourself, rather than the clock tree path of the timing views, whose middle is 2.54 ns at slow for an ideal edge at the pin.

Interface timing
----------------

The port budgets are the outside share of each path, counted from the reference of the port's clock.
Sign-off drove each input with an ``sg13g2_buf_4`` and loaded each output with 10 fF.

.. list-table:: Port budgets in functional mode (``constraints/txpwm_func.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, max
     - Outside delay, min
   * - ``fire``
     - ``clk``
     - 3.3 ns input
     - 0 ns
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - ``pclk``
     - 8.0 ns input
     - 0 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 8.0 ns output
     - 0 ns
   * - ``tx_code``
     - ``clk``
     - 2.6 ns output
     - 0 ns
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 3.704 ns, half a period
     - 0 ns
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``pclk``
     - 10.0 ns
     - 0 ns

Resets
------

``rst_n`` and ``preset_n`` are active low.
Each may assert at any time, asynchronously, and is released through a two-flop synchronizer inside the block, so you can release it at any time too.
Neither has a budget outside the block.
Inside it, the path from each pin is bounded to one ``clk`` period (6.666 ns in release 3.0, 7.407 ns before) and has no removal check, because the synchronizers re-time the release.
Both clocks must run while either reset is low.
What each reset clears is given in the specification (Clocks and resets).

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 8 ``clk`` cycles and 4 ``pclk`` cycles
   * - ``preset_n``
     - 4 ``pclk`` cycles and 12 ``clk`` cycles

While ``rst_n`` is low, ``tx_code`` is 0, and a transfer that starts then ends with PSLVERR; one in flight when it falls ends as the interface description gives.
In scan mode both resets bypass the synchronizers and the tiles' reset pipelines, so they act on the flops directly.

Scan
----

Every flop of the block is on one of 21 chains, 9702 flops in all, and no chain inverts its data.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains (run P13, traced in the final netlists by ``scripts/scan_flush.sh``)
   :header-rows: 1

   * - Index ``i``
     - Chain
     - Clock
     - Flops
   * - ``4t``, ``4t+1`` (``t`` = 0 to 3)
     - chains 0 and 1 of tile ``t``
     - ``clk``
     - 421 each
   * - ``4t+2``, ``4t+3``
     - chains 2 and 3 of tile ``t``
     - ``clk``
     - 422 each
   * - 16, 17, 18, 19
     - top, core domain
     - ``clk``
     - 725, 727, 726, 726
   * - 20
     - top, APB domain
     - ``pclk``
     - 54

In shift mode you hold ``scan_mode``, ``scan_en``, ``rst_n`` and ``preset_n`` at 1, and clock chains 0 to 19 with ``clk`` and chain 20 with ``pclk``.
``scan_mode`` opens the clock gates and bypasses the reset synchronizers and the tiles' reset pipelines.
The last flop of each tile's reset pipeline is flop 7 of chain ``4t+2``, counted from ``scan_in``, and a 0 shifted through it resets nothing.
The longest chain takes 727 shift cycles, 29.1 us at 25 MHz.
Take the order of the flops in each chain from the netlist.

.. list-table:: Shift timing (``constraints/txpwm_shift.sdc``)
   :header-rows: 1

   * - Item
     - Value
   * - ``clk`` and ``pclk``
     - 40 ns each (25 MHz). They may come from separate tester channels, since the paths between them are bounded but not timed for hold.
   * - ``scan_mode``, ``scan_en``
     - constant 1
   * - ``scan_in`` input delay, ``scan_out`` output delay
     - 10 ns max and 0 ns min, against the reference of the chain's clock (``pclk`` for chain 20, ``clk`` for the others)
   * - Other ports
     - 10 ns max and 0 ns min, against the reference of their clock
   * - ``rst_n``, ``preset_n``
     - held high, bounded to 40 ns from the pin

``scan_en`` and ``scan_mode`` are constants in both modes, so sign-off times neither their change nor their paths to the flops.
Change them only while both clocks are stopped.
No capture mode (``scan_mode`` at 1 with ``scan_en`` at 0) was constrained or signed off, so capture timing is yours to check from the netlist, the parasitics and your constraints.
In functional use hold ``scan_mode`` and ``scan_en`` at 0 and tie ``scan_in`` to a constant.

SRAMs
-----

Each of the 16 SRAMs (``RM_IHPSG13_1P_256x16_c2_bm_bist``) sits behind a wrapper that ties its test and mask pins to constants.

.. list-table:: Tied SRAM pins (``rtl/txpwm_sram.sv``)
   :header-rows: 1

   * - Pins
     - Tied to
     - Effect
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
     - the self-test port stays deselected
   * - ``A_BM``
     - all 1
     - each write stores all 16 bits
   * - ``A_DLY``
     - 1
     - as the macro's datasheet asks
   * - ``A_DIN[15:14]`` of the carrier SRAMs
     - 0
     - the carrier words are 14 bits wide

The tie cells are fixed in the rows in front of each SRAM's pins, up to eight pins each (1008 pins on 144 cells).
The block has no self-test controller, and no port reaches the self-test pins.

The memories are not tested through scan.
The chains hold the wrapper registers around each SRAM, but no capture mode was signed off, and no chain reaches the arrays.
Test the arrays over APB while the block is idle: write the waveform and carrier tables (each word goes to all eight lanes at once) and read them back lane by lane with RBSEL.
Every lane then holds the same pattern, and bits 15 and 14 of the carrier SRAMs are always written with 0 and not read.

Sign-off conditions
-------------------

Both levels were signed off in the modes ``func`` and ``shift``, with extracted parasitics, at three corners, each corner in a separate session.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM
     - Parasitics
   * - Slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - max RC (capacitance times 1.12)
   * - Typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - Fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C (the kit's fast view)
     - min RC (capacitance times 0.88)

.. list-table:: Settings
   :header-rows: 1

   * - Item
     - Value
   * - OCV
     - 5% on cell and net delays, early 0.95 and late 1.05, in both modes
   * - Clock uncertainty
     - 0.22 ns for setup and 0.05 ns for hold, on both clocks in both modes
   * - Periods
     - ``clk`` 6.666 ns (7.407 ns before release 3.0) and ``pclk`` 20 ns in ``func``, both 40 ns in ``shift``
   * - Clock pin slew at typical
     - at most 150 ps (94.4 ps measured)
   * - Port registers around the reference
     - within the larger of 0.5 ns and 3% of the period at each corner (0.204 ns measured for ``clk`` at slow)
   * - Drive and load
     - ``sg13g2_buf_4`` on each input, 10 fF on each output
   * - Fanout
     - at most 8, on clock nets too
   * - Static IR drop
     - at most 1% a rail at each level, at the typical corner

.. list-table:: Worst slack in ns (run P13)
   :header-rows: 1

   * - Level and mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - ``txpwm``, ``func``
     - +0.228
     - +2.172
     - +0.227
     - +0.050
   * - ``txpwm``, ``shift``
     - +26.626
     - +28.468
     - +0.228
     - +0.050
   * - ``txpwm_tile``, ``func``
     - +0.195
     - +2.882
     - +0.222
     - +0.047
   * - ``txpwm_tile``, ``shift``
     - +28.234
     - +29.179
     - +0.222
     - +0.047

The top was timed with the tile's timing views, so its slack leaves out the paths inside the tiles.
Flat timing of the top with the tile's netlist met setup and hold at slow and fast in both modes, between registers, at the ports and across the tile boundaries (``scripts/flat_timing.sh``).

Known weaknesses
----------------

- Mutations that no test catches are listed in the testbench description (Top-level testbench, Mutants that no test reaches).
- The faults found in the plan and in the first sign-off runs, with their fixes, are listed in the design review (Design review).
- The gate-level scan and reset simulations run without delays and check no timing, and the reset check covers one power-up case.
- The placement stages are judged with ideal clocks, and the top's global-route estimates take Metal4's capacitance for Metal5, a correction measured on this design only (run P5).
- No capture mode is timed, and the transitions of ``scan_en`` and ``scan_mode`` are untimed (Scan).
- The abstract carries no antenna figures (Placement and routing).
- The tile's timing view reads the tile registers' insertion 0.04 to 0.09 ns early at slow (Clocks).
- The SRAM arrays have no self-test and can be tested only over APB, with one pattern for all lanes (SRAMs).
- In release 3.0 the locked testbench's collide run and reset sweep do not finish at 6.666 ns, because with ``pclk`` at three ``clk`` periods its write alignment waits thousands of cycles, so sign-off runs them at 7.407 ns. At 6.666 ns the own check of their comparisons must pass, and the check that they finish within their watchdog stays open (``signoff/pending``).
- The routed tile fills 56.2% of its frozen core (53.4% in release 3.0), under the band of 57% to 59% that the outline was sized for, and that item stays open (``signoff/pending``).
