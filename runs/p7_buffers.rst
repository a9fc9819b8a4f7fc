P7: what the top's buffers are for
==================================

The signed-off top of run P6 holds 6,958 buffers and delay cells beside 12,508 logic cells, where the tile holds 2,396 beside 18,875.
This record sorts them by purpose on the final databases of P6 and follows the largest group, hold repair, back to the clock tree.
Nothing was rebuilt for it: every figure comes from the P6 databases and logs, or from the clock tree stage rerun on the P6 placement where a variant is named.

Census
------

``scripts/buffer_census.tcl`` sorts each buffer, inverter, delay cell, antenna diode and tie cell by its instance name, which the flow gives by step, and checks the name against the cell's nets (a clock tree name must sit on a clock net, a port buffer must reach a port).
It fails when more than five cells fit no purpose, and lists them.
On ``build/txpwm/6_final.odb`` and ``build/txpwm_tile/6_final.odb`` of P6 it classified every cell and ended ``BUFFER CENSUS PASS``:

.. list-table:: Buffers and delay cells of P6 by purpose
   :header-rows: 1

   * - Purpose (instance names)
     - Step
     - Top cells
     - Top area (um2)
     - Share of the top's buffer area
     - Tile cells
     - Tile area (um2)
   * - Clock tree buffers (``clkbuf_*``)
     - ``clock_tree_synthesis``
     - 620
     - 28,123
     - 25.6%
     - 478
     - 14,127
   * - Clock dummy loads (``clkload*``, 116 of them inverters)
     - ``clock_tree_synthesis``
     - 155
     - 2,431
     - 2.2%
     - 194
     - 2,433
   * - Latency balancing, macro tree against register tree (``delaybuf_*``)
     - ``clock_tree_synthesis``
     - 107
     - 4,854
     - 4.4%
     - 6
     - 272
   * - Long clock wires (``wire*`` on clock nets)
     - ``clock_tree_synthesis``
     - 3
     - 136
     - 0.1%
     - 0
     - 0
   * - Output channel balancing (``output_skew_*``)
     - ``flow/txpwm/cts.tcl``
     - 39
     - 354
     - 0.3%
     -
     -
   * - SRAM data register clock delay (``*_data_clock_*``)
     - ``flow/txpwm/cts.tcl``
     - 242
     - 2,195
     - 2.0%
     -
     -
   * - Hold repair (``hold*``, all ``sg13g2_dlygate4sd3_1``)
     - ``repair_timing -hold``
     - 2,041
     - 33,329
     - 30.3%
     - 75
     - 1,225
   * - Setup repair (``rebuffer*``)
     - ``repair_timing -setup``
     - 22
     - 330
     - 0.3%
     - 53
     - 713
   * - Fanout repair (``fanout*``)
     - ``repair_design``
     - 1,812
     - 13,271
     - 12.1%
     - 1,429
     - 10,540
   * - Long-wire, slew and capacitance repair (``wire*``, ``max_length*``, ``load_slew*``)
     - ``repair_design``
     - 1,331
     - 20,955
     - 19.0%
     - 34
     - 621
   * - Input port buffers (``input*``)
     - ``buffer_ports``
     - 55
     - 401
     - 0.4%
     - 109
     - 791
   * - Output port buffers (``output*``)
     - ``buffer_ports``
     - 647
     - 4,697
     - 4.3%
     - 156
     - 1,132
   * - All buffers and delay cells
     -
     - 6,958
     - 110,043
     - 100%
     - 2,396
     - 30,741

Counted apart, the top also holds 1,146 antenna diodes (1,060 that ``flow/txpwm/cts.tcl`` puts at the tile pins and 86 from ``repair_antennas``), 2,467 tie cells (2,307 on the reset pins of flops without a reset, 144 on SRAM pins, 16 others) and 1,699 logic inverters from synthesis.
The tile holds 6 diodes, 1,497 tie cells and 2,447 logic inverters.

The counts agree with the stage logs of P6: 1,705 + 303 + 33 hold cells (``RSZ-0032`` at the clock tree, global route and ECO stages), 3,126 + 15 + 2 + 2 repair buffers less 2 removed (``RSZ-0038``, ``RSZ-0059``), 3 + 19 setup buffers (``RSZ-0040``), 107 delay buffers (``CTS-0036``), and 55 + 647 port buffers (``RSZ-0027``, ``RSZ-0028``).

Hold repair dominates
---------------------

Hold repair is the largest single purpose in the top, by count and by area, while the tile needs 75 cells.
``scripts/hold_clock_skew.tcl`` follows each chain of hold cells to its worst hold path at the fast corner, with scan_en free as the flow repairs it, and splits the launch and capture clock arrivals from the data delay.
On ``6_final.odb`` with sign-off's fast parasitics of P6:

.. list-table:: Hold cells of P6 by path, fast corner, sign-off parasitics (ns)
   :header-rows: 1

   * - Path
     - Chains
     - Cells on their paths
     - Launch clock
     - Capture clock
     - Slack without the hold cells
   * - Tile code output to output bank register
     - 608
     - 1,429
     - 0.511 to 0.560 (tile pin)
     - 1.226 to 1.349
     - -0.048 to +0.113
   * - Register to SRAM address and control pin
     - 213
     - 548
     - 1.069 to 1.152
     - 1.154 to 1.573
     - -0.757 to +0.014
   * - Register to scan input (SCD)
     - 64
     - 67
     - 1.074 to 1.188
     - 1.230 to 1.633
     - -0.136 to +0.377
   * - Register to ``tx_code`` port
     - 33
     - 33
     - 1.076 to 1.082
     - 1.140
     - +0.061 to +0.076
   * - Other
     - 4
     - 4
     -
     -
     -

The cell counts overlap by 40, where one chain's worst path runs through another chain's cells.
The 33 cells that the ECO stage put ahead of ``tx_code`` would not be needed at sign-off's parasitics.
Seven of every ten hold cells stand between the tiles and the output bank, one to four (2.35 on average) on each of the 608 code bits, on paths that otherwise hold only a wire (0.001 ns of data delay).

Cause: the output bank is clocked after the tiles
-------------------------------------------------

The tile's view launches each code bit 0.65 to 0.70 ns after its clock pin at the fast corner, of which 0.418 ns is the tile's own clock tree (``min_clock_tree_path``).
The code registers therefore run at 0.93 to 0.98 ns, while the output bank registers capture at 1.23 to 1.35 ns.
At the slow corner the output bank's clock gates arrive at 2.06 to 2.46 ns, about level with the tile registers (tile pins 1.28 to 1.46 ns plus 0.93 to 1.21 ns of insertion), and the bank registers at 2.58 to 2.99 ns, one gated branch later:

::

    slow tile clk pins late: 1.283..1.462 mean 1.363
    slow bank gate CLK late: 2.056..2.460 mean 2.253
    slow bank registers late: 2.583..2.987 mean 2.775
    fast bank gate CLK late: 1.003..1.122 mean 1.067
    fast bank registers late: 1.226..1.349 mean 1.293

The tree builder credits each tile with its insertion delay and pads the other macro tree sinks to match, with ``delaybuf_94`` to ``delaybuf_96`` and ``delaybuf_44`` to ``delaybuf_46`` ahead of the output bank.
Those sinks are the 32 clock gates, not the registers behind them, so each channel's gate and two ``sg13g2_buf_16`` levels (0.23 ns fast and 0.52 ns slow on average) fall after the balance point, and the channel balancing in ``flow/txpwm/cts.tcl`` then pads the early channels up to the latest.

The estimates at the clock tree stage made the imbalance look larger than it is.
On the same final tree, the placement estimate that ``flow/txpwm/cts.tcl`` repairs against reads the clock 0.5 to 0.9 ns later than extraction, and the tile-to-bank skew 0.37 ns larger:

.. list-table:: Clock arrival at the fast corner on the P6 tree (ns)
   :header-rows: 1

   * - Database and parasitics
     - Tile clock pins, early
     - Output bank registers, late
     - Tile code paths without hold cells
     - Hold cells on them
   * - ``4_cts.odb``, placement estimate
     - 0.989 to 1.054
     - 1.859 to 2.265
     - -0.399 to +0.002
     - 1,140
   * - ``5_drt.odb``, the flow's extraction
     - 0.554 to 0.605
     - 1.240 to 1.466
     - -0.106 to +0.111
     - 1,429
   * - ``6_final.odb``, sign-off fast parasitics
     - 0.511 to 0.560
     - 1.226 to 1.349
     - -0.048 to +0.113
     - 1,429
   * - ``6_final.odb``, placement estimate
     - 0.997 to 1.061
     - 1.866 to 2.274
     - -0.401 to -0.006
     - 1,429

The long clock nets carry the difference, for example the net from ``wire7185`` to ``delaybuf_94_clk`` on the way to channel 6 (0.632 ns estimated, 0.306 ns extracted).
The platform's clock wire figures (2.49 ohm and 0.145 fF per um, near its Metal2 figures) read these nets about twice as slow as extraction, where the router put 28% of the clock wire length on Metal2, 54% on Metal3 and 18% on Metal4 and Metal5 (P6's DEF).
Why the estimate is slower was not traced further than the nets.
Estimating the clock with Metal4's RC brought the same tree to 0.655 ns at the tile pins and 1.335 to 1.430 ns at the output bank, within about 0.1 ns of extraction.
The global route stage then added 289 more cells on the same paths (its first endpoints were ``u_output_bank.g_channel[6].code_q[14]`` at -0.202 ns), so at sign-off these paths hold 0.22 to 0.92 ns of slack against a repair margin of 0.05 ns.

The SRAM pins are a smaller, real case.
The SRAMs' clock arrives 0.01 to 0.50 ns after their address and control registers (mean 0.21 ns), and the SRAM itself asks 0.13 to 0.38 ns of hold, so these pins need one to four cells at sign-off too.
Each SRAM's branch passes some of the builder's delay buffers, and the SRAMs of lanes 3 and 4 are the latest (1.49 to 1.57 ns).

Variants of the clock tree stage
--------------------------------

``flow/txpwm/cts.tcl`` was rerun on the P6 placement (``3_dpl.odb``) as it stands and with two changes in a copy outside the repository.
The unchanged run reproduced P6's 1,705 hold cells.

.. list-table:: Clock tree stage on the P6 placement
   :header-rows: 1

   * - Variant
     - Hold cells
     - On tile code paths
     - On SRAM pins
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
   * - As in P6
     - 1,705
     - 1,140
     - 449
     - +0.304
     - +0.054
   * - Clock nets estimated with Metal4's RC
     - 1,068
     - 605
     - 379
     - +0.312
     - +0.051
   * - Metal4's RC and the tiles' clock balanced against the output bank
     - 737
     - 277
     - 376
     - +0.298
     - +0.051

The balancing delays each tile's clock pin by one ``sg13g2_buf_8`` a round while the tile's code paths miss 0.06 ns of hold slack at the fast corner, and stops once the hold slack of the tile's inputs from registers is under 0.12 ns.
It added two or three buffers a tile (0.08 to 0.12 ns at the fast corner).
In its lines, output setup is the worst path from the tile's clock pin at that point of the stage, before the SDC is read again and setup is repaired; it falls by the delay added:

::

    FIGURE tile balance g_tile[0].u_tile round 1: code hold -0.029 ns, input hold from registers 0.236 ns at fast, output setup -1.356 ns at slow
    FIGURE tile balance g_tile[0].u_tile round 4: code hold 0.090 ns, input hold from registers 0.103 ns at fast, output setup -1.677 ns at slow
    FIGURE tile balance g_tile[1].u_tile round 3: code hold 0.079 ns, input hold from registers 0.185 ns at fast, output setup -2.114 ns at slow

The 277 cells left on tile code paths sit on bits whose slack without them is 0.015 to 0.055 ns, around the 0.05 ns repair margin, so a target a little above the margin would remove most of them.
The window is narrow: at sign-off the tiles' inputs hold at least 0.2 ns at the fast corner (3 pins under 0.3 ns), and their codes need about 0.1 ns more.

Proposed fix in ``flow/txpwm/cts.tcl``
---------------------------------------

Estimate clock nets close to their extracted delay, and balance the tiles against the output bank registers that they feed, ahead of the hold repair.
The loop below is the one of the variant less its report line, and it ran after the SRAM data register balancing:

::

    # Estimate clock nets with Metal4's RC, which read the routed clock of P6 within 0.1 ns of extraction. The
    # platform's clock figures read it up to twice as slow, and overstated the skew from the tiles to the
    # output bank by 0.37 ns at the fast corner.
    set_wire_rc -clock -layer Metal4

    # Delay each tile's clock pin until its codes reach the output bank registers with hold slack at the fast
    # corner. The builder balances the bank's clock gates, not the registers behind them, against the tile
    # registers, so the bank captures one gated branch later. The tile's inputs from registers bound the delay.
    set tile_hold_target 0.06
    set tile_input_floor 0.06
    set tile_index 0
    foreach tile [get_cells {g_tile[*].u_tile}] {
        set escaped [string map {[ \\[ ] \\]} [get_full_name $tile]]
        set clock_pin [get_pins $escaped/clk]
        set inputs {}
        foreach pin [get_pins $escaped/*] {
            if {[get_property $pin direction] eq "input" && ![regexp {/clk$} [get_full_name $pin]]} {
                lappend inputs $pin
            }
        }
        for {set round 1} {$round <= 12} {incr round} {
            estimate_parasitics -placement
            set out_slack [get_property [lindex [find_timing_paths -path_delay min \
                -through [get_pins $escaped/code*] -scenes fast] 0] slack]
            set in_slack [get_property [lindex [find_timing_paths -path_delay min \
                -from [all_registers -clock_pins] -to $inputs -scenes fast] 0] slack]
            if {$out_slack >= $tile_hold_target || $in_slack < $tile_input_floor + 0.06} break
            set box [[sta::sta_to_db_pin $clock_pin] getBBox]
            set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 2.0}]]
            set name tile_clock_${tile_index}_$round
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $clock_pin -location $location \
                -buffer_name $name -net_name $name
        }
        incr tile_index
    }

The first line goes after ``set_level_rc``.
The SRAM pins would gain from the same treatment of the address and control registers, which could be clocked later, since the address path has nanoseconds of setup to spare; that was not tried.

Not checked
-----------

The variants stop at the clock tree stage: neither was routed, repaired at global route or after extraction, nor signed off, so their effect on the 303 cells of the global route stage, on output skew, on the port budgets and on the tiles' scan outputs (0.352 ns of setup slack at the slow corner in the flat run) is unknown.
Metal4's RC also changes the tree that the builder builds (101 delay buffers instead of 107, output channels at 2.70 to 2.94 ns instead of 3.07 to 3.45 ns at the slow corner), which sign-off has to judge.
The slack without hold cells is the slack less the cells' own delay, so it leaves out the small change in load on the driving pin.
The census names a step by the flow's naming of instances; the per-stage counts come from the logs.

Outcome
-------

Both changes went into the flow: the Metal4 estimate of the top's clock wires in ``set_level_rc``, and the tile balancing loop in ``flow/txpwm/cts.tcl`` with a floor of 0.12 ns on the tile inputs' hold.
Run P12 built the top with them, and its final database holds 1,096 hold cells among 5,971 buffers, against 2,041 among 6,958 in P6 (record P12).
