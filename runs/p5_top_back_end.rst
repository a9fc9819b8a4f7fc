P5: first clock tree, routing and sign-off run of the top
=========================================================

``make top-final`` on 8 threads, with the tile of run P4, then ``signoff run signoff/txpwm.toml``.
The run was repeated stage by stage as the faults below were found; each fix went into the next attempt.

Clock tree
----------

The first tree put buffers every 100 um and took 15 stages across the 3 mm die, with up to nine delay buffers at the root to match the tiles' 1.22 ns of insertion delay.
Clock arrival reached 4.3 ns at the slow corner.
The 608 output registers stand behind 32 channel clock gates, whose branches the tree builder balances only coarsely:

::

    FIGURE cts clock arrival output: 624 pins, slow 3.144 to 3.835 ns, fast 1.425 to 1.977 ns

A buffer shared by four SRAMs of a row drove their clock pins at 0.63 ns against the 0.38 ns limit, and with one buffer an SRAM the tree builder crashed (signal 11 in ``writeClockNetsToDb``).

The tree now puts trunk buffers 250 um apart with drives 4 to 16, gives two SRAMs a buffer, and then delays the early channels of the output bank by one ``sg13g2_buf_2`` a round ahead of their clock gates until the channels lie within 0.12 ns (``flow/txpwm/cts.tcl``).

::

    FIGURE output channel balance round 1: 3.044 to 3.424 ns at the slow corner, 20 channels delayed
    FIGURE output channel balance round 4: 3.311 to 3.424 ns at the slow corner, 0 channels delayed
    FIGURE cts clock arrival output: 608 pins, slow 3.314 to 3.624 ns, fast 1.597 to 1.951 ns

Global route
------------

With the tile's layer derating (0.65 on Metal2, 0.5 on Metal3) the interface strip ran out of horizontal room after repair, and the router sent nets of 240 um round the die through the channels and the south strip:

::

    1    0.59   11.37    8.16   12.09 ^ _18964_/Y (sg13g2_a221oi_1)
    FIGURE global_route_repaired slow setup: worst slack -7.867 ns, TNS -7.867 ns

At 0.5 on Metal2 and 0.3 on Metal3 the same database routed with its worst setup slack at +0.070 ns after repair, and the top keeps these figures (``flow/common/route.tcl``).

The global route's estimates still read a register read path 1.24 ns faster than the extracted wires (+0.383 against -0.861 ns).
The platform's parasitics give Metal5 half of Metal4's capacitance and the vias a tenth of the LEF's resistance, and the top routes its long nets on Metal5.
With Metal4's capacitance for Metal5 and the LEF's via resistances the estimate read -0.559 ns, and the top's stages now use them (``set_level_rc`` in ``flow/common/platform.tcl``).

Sign-off of the first routed top
--------------------------------

The first routed top had 0 router violations and 0 antenna nets, and its flow extraction read -0.861 ns of setup slack at the slow corner.
The whole sign-off run found:

::

    FAIL  crossings    7 of 8 items passed, 42 s
            fail reset/rst_n: rst_n to u_core_sync_reset.first_q: stage 1 of 2 (u_core_sync_reset.first_q) must feed one flip-flop of its own clock and nothing else, ...
    FAIL  slack        38 of 39 items passed, 62 s
            fail setup/func/slow_1p08V_125C: -1.3873 ns (at least 0), u_bridge.access_address[2]$_DFFE_PP_/Q to u_regfile.delay_half_q[1]$_DFF_P_/D; 145 of 6665 endpoints miss, by 38.9 ns in all
    FAIL  electrical   17 of 19 items passed, 62 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[5].u_wave_sram.u_macro/A_DOUT[5] 65.96 fF (at most 64)
    FAIL  rtl          5 of 6 items passed, 200 s
            fail registers: 155 of 2918 registers' next states differ from the RTL: u_regfile.apod_q[1][0], ...
    PASS  lvs          11 of 11 items passed, 261 s

These led to the RTL changes F1 to F3 of the design review (Tethys-TXPWM design review): the reset synchronizer's copies follow its second stage, each channel's registers stand in their own generate block, and a read of a channel register takes one core cycle more, so that its select is a register.
The electrical miss is repaired with a capacitance margin in the ECO stage.

The stream-out also stopped on four cells of the SRAM LEF (``RM_IHPSG13_1P_BITKIT_16x2_*``) that have no layout in the SRAM's GDS and are never placed; they are allowed to stay empty.

Second routed top
-----------------

With F1 to F3 in, the tree balancing the SRAM data registers (below) and the corrected estimates, the next routed top read -0.471 ns of setup slack in the flow's extraction, on the table read back: the word of the selected lane was gathered from the eight SRAM data registers across the die in one cycle, through weak gates on 0.1 pF wires that repair could not buffer (``RSZ-0075 makeBufferedNet failed``).

::

     1    0.099    1.973    1.351    6.781 ^ _19341_/Y (sg13g2_a221oi_1)
     1    0.076    1.090    1.417    8.199 v _19342_/Y (sg13g2_o21ai_1)
                                    -0.471   slack (VIOLATED)

The word is now gathered in two registered halves and the table read answers a cycle later (design review, F4).

An SRAM clocked after its data register lost the difference from its 5.4 ns read: lane 4's waveform SRAM was clocked 0.94 ns after its data register and missed by 0.36 ns at global route.
The clock tree stage now delays each SRAM's data registers, one ``sg13g2_buf_2`` a round on each of their clock nets, until no SRAM is clocked more than 0.05 ns after them.

::

    FIGURE sram data register balance round 1: SRAM clocks up to 0.577 ns after their data registers, 63 buffers added
    FIGURE sram data register balance round 7: SRAM clocks up to 0.047 ns after their data registers, 0 buffers added

The ECO stage could not repair on the routed database in place: ``repair_timing`` stopped on guides that missed pins (``RSZ-0074``), and ``detailed_route`` on the routed database stopped on its own jogs (``DRT-1010 Unsupported non-orthogonal wire``).
It now routes the database globally again before the repair, and the repaired netlist is routed again in full.
