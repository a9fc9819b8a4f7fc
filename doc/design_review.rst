Design review
=============

The plan was reviewed against the requirements before design work, and reviewed again later by working concrete cases through it.
Each row gives the failing case, its severity, the fix and the test or run that covers it.
Rows R1 to R8 come from the first review, rows S1 to S5 from the second, rows D1 and D2 from faults found while the specification was written, rows F1 onwards from the first sign-off runs of the routed top (run P5), whose fixes changed the RTL before its freeze, rows M1-1 to M1-4 from the review of change M1, the transmit channel mask of release 1.1, rows P1-1 to P1-3 from the review of change P1, release 2.0, rows S1-1 to S1-5 from the review of change S1, release 3.0 at 150 MHz, and rows C1 and C2 from faults found in the own checks after release 3.0.
Rows M1-1 to M1-4 name release 1.1's sign-off configuration ``txpwm_mask`` and its ECO, whose files are at commit 4d89ce1.
Since the mask was folded into the main sources (commit a500415), the sign-off configurations of both levels run the mask's bench runs, and the top's plants the mask faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the count starting at 0, a channel with delay 0 in slot 0 first reads word 2, so words 0 and 1 never play, and every channel with a small delay loses its start.
     - high
     - The count starts at -16 and every channel first plays interval -2, which reads zero samples (specification, Channel state and the first interval).
     - vector case ``r1`` (delays 0 to 15 against delay + 8, shifted by 8 cycles) in the bench run ``findings``
   * - R2
     - A two-stage multiply fills about 46% of the period per stage, and three divide steps in one stage exceed it, so the plan's split breaks the 60% to 100% stage balance.
     - high
     - Multiply and point value in one stage, a non-restoring divider with two quotient bits per stage over three stages, and stage counts set from measured depth.
     - stage depths at synthesis and placement (runs/), stage-balance script after routing (open)
   * - R3
     - Constant sample 8192, triangle carrier at step 64: delays 0 and 1 in one slot moved the edges by 4 cycles, not 1, because the carrier took only the whole-interval part of the delay.
     - medium
     - Superseded by S1: crossings are solved on undelayed table points, and the edges are shifted by the phase, so every edge moves by exactly the delay.
     - vector case ``r3`` in the bench run ``findings``
   * - R4
     - A table read during a firing was both served and refused by the plan.
     - medium
     - Table reads are refused with PSLVERR while busy; register reads are served.
     - bench run ``apb`` (table read mid-firing and in the first cycle after busy falls)
   * - R5
     - A core reset after the acknowledge of a table write has risen ends the transfer with PSLVERR although the word was written, and a read could return cleared hold data with OKAY.
     - high
     - The transfer ends by whichever the APB side sees first, the acknowledge (OKAY) or the core reset state (PSLVERR), and the core-side hold registers are not reset.
     - bench run ``resets`` (core reset at each core-cycle offset of a table write and of a register read)
   * - R6
     - The last flop of a tile's reset pipeline on a scan chain resets the tile whenever a 0 passes it during shift.
     - high
     - In scan mode each tile uses its ``rst_n`` input in place of the pipeline output, and the top bypasses its reset synchronizers.
     - scan shift simulation through every chain (open, with the first routed netlist)
   * - R7
     - With a minimum pulse width of 40 units, an abort that loads the idle code one interval after an edge at fraction 60 leaves a 4-unit pulse and drops the pending edge.
     - medium
     - Abort and the table's end both lead into a zero-sample tail that the level selector follows under its pulse-width rule, and the channel goes idle at level 2.
     - pulse-width checker in every bench run, and the bench run ``abort``
   * - R8
     - The plan's stack gave an outline of 2.35:1, not about 2.5:1.
     - medium
     - Tiles of about 730 by 790 um, and tile growth shared between width and height.
     - the floorplan stage prints the die size and aspect ratio; the floorplan check holds it once the outline is frozen
   * - S1
     - Triangle carrier at step 64 (words 0, 8192, 16383, 8192) and a scaled sample of 14000: with quarter-phase interpolation of the carrier, delay 0 gives a pulse to level 2 in every carrier period, and delay 2 gives none, so a two-cycle delay deleted the pulse train.
     - high
     - Crossings are solved between undelayed table points for every channel, and the level selector shifts each edge by 16 units per cycle of phase, carrying edges past unit 63 into the next interval (specification, Time base and Target level).
     - vector case ``case1`` and its model test; bench run ``findings``
   * - S2
     - The first interval started from cleared carrier history, so the first edges of channels with different phases were misplaced by up to 22 ns.
     - medium
     - Every channel first plays intervals -2 and -1 with zero samples and real carrier words, so the history is real before point 0. The first interval's cleared start value is level 2, which a zero sample also gives, so no edge comes from it.
     - vector case ``case2`` (first edges of delays 0 and 2 exactly 2 cycles apart)
   * - S3
     - An asynchronous core reset during a firing changes the SRAM address and enable inside the setup and hold window, which can disturb words that no one accesses, while simulation shows intact tables.
     - high
     - Every register that feeds an SRAM input, directly or through logic, takes a fully synchronous reset, and the minimum reset length includes its stages.
     - bench run ``resets`` (core reset mid-firing, then a second firing without reloading compared with the model); the reset structure is read in the synthesized netlist
   * - S4
     - An APB reset while the core samples a write could clear the held address, data and direction at slightly different times, so the core could write a wrong register such as CTRL.
     - high
     - The APB-side address, write-data and direction hold registers are not reset and load only when a new request starts with the acknowledge seen idle.
     - bench run ``resets`` (APB reset at each cycle of a transfer, the core performs it fully or not at all)
   * - S5
     - With a minimum pulse width of 63 units, a one-interval tail left level 3 for 2 units before the idle code forced level 2.
     - medium
     - A four-interval tail, which the specification shows to be enough for every minimum pulse width up to 63, and a level selector that defers steps rather than dropping them.
     - vector case ``case5``, the model's end-of-firing assertion, and the pulse-width checker
   * - D1
     - The plan let the second code pair carry the end level when a third crossing fell in one interval, which can step the driver by two or three levels at once and break the minimum pulse width.
     - medium
     - The selector makes only single-level steps, at most two per interval, and defers the rest while the target holds.
     - the pulse-width checker's one-level-step rule in every bench run
   * - D2
     - With a minimum pulse width below 32 units and a target that moves by three or more levels within one interval, the two-step limit of the edge code defers a step, and where it lands depends on the output interval boundaries. Two channels whose delays differ by one cycle then differ by more than the shift (model counterexample: STEP 0, carrier 8192, words 10 and 11 at +32767 and -32768, delays 0 to 3).
     - low
     - None in the design, since the code carries two steps per interval. The specification states the condition (minimum pulse width of 32 or more) under which every edge moves by exactly the delay.
     - ``model/test_model.py`` prints the counterexample
   * - F1
     - The synchronous core reset's first flop fed the four register copies that fan the reset out, so sign-off's crossing check found a synchronizer whose first stage drives more than one flop.
     - high
     - The synchronizer keeps two stages of its own, and the four copies follow its second stage, so the synchronous form clears its registers at the fourth ``clk`` edge of a reset (specification, Core reset).
     - sign-off ``crossings`` at the top; bench runs ``resets`` and ``random_resets``
   * - F2
     - The 32 delay and apodization registers were one unpacked array each. Synthesis merged each into two 192-bit words, whose bits no longer carry their channel in their names, and sign-off could not pair 155 of the top's registers with the RTL.
     - medium
     - Each channel's registers stand in their own generate block.
     - sign-off ``rtl`` at the top
   * - F3
     - A read of a DELAY or APOD register decoded the channel, selected one of 16 words spread over half the die and registered the result in one cycle. After routing the path missed setup by 1.39 ns at the slow corner in sign-off.
     - high
     - The read uses the registered channel selects of the write path, and the answer comes one core cycle later for these registers. The interface description promises no wait-state count (Tethys-TXPWM interface, Normal operation).
     - bench run ``apb`` (reads of every channel register); sign-off ``slack`` at the top
   * - F4
     - A table read gathered the selected lane's word from the eight SRAM data registers across the die and registered it in the register file in one cycle. After routing the path missed setup by 0.47 ns at the slow corner, on gates that repair could not buffer.
     - high
     - The word is gathered in two halves of four lanes, each registered beside its lanes, and a table read answers one core cycle later.
     - bench run ``apb`` (table reads of every lane); sign-off ``slack`` at the top
   * - M1-1
     - Software writes 0x00010000 to a 32-bit MASK at 0x014 to mask channel 16. The APB bridge carries only write data bits 15:0 and drives read data bits 15:0, so the register receives 0, channel 16 fires, and a read returns 0 in bits 31:16. Widening the bridge would add ``pclk`` and ``clk`` flops and change the released ``pclk`` chain.
     - high
     - Two 16-bit registers, MASK0 at 0x014 for channels 0 to 15 and MASK1 at 0x018 for channels 16 to 31. The bridge is not changed, and the bench's list of unmapped addresses loses 0x014 and 0x018.
     - release 1.1 bench runs ``apb`` (walking ones and zeros through both registers, with bits 31:16 set) and ``mask`` (firings with only channel 0, 15, 16 or 31 masked, then an alternating pattern); sign-off ``bench`` of ``txpwm_mask``, and of both levels since the fold
   * - M1-2
     - The implementation sketch ANDed ``active`` with the mask bit. Both registers reset to 0, so a release 1.0 sequence (enable, then fire) would give every channel the idle code for the whole firing.
     - high
     - ``active`` is ANDed with the inverted mask bit.
     - release 1.0's workload and vector runs, unchanged, pass on the patched RTL (sign-off ``bench`` of ``txpwm_mask``) and on its synthesized and ECO netlists (sign-off ``gatesim`` of ``txpwm_mask``, runs P16, P18 and P20); fault ``mask_polarity``
   * - M1-3
     - The top's tree has at most 8 sinks a leaf, the Liberty fanout limit. A mask flop hung on a register-file leaf that already drives 8 sinks makes it drive 9, and sign-off's electrical check fails on fanout. The register file has no clock gate to use instead.
     - medium
     - The ECO adds leaf buffers of 8 sinks, hung from branches with spare fanout and chosen for the arrival closest to the register file's leaves, and repairs hold on the new paths. They are listed under the ``[frozen]`` table's except with the new flops.
     - sign-off ``electrical``, ``clocks`` and ``slack`` of ``txpwm_mask`` at both corners, and the own output skew and flat timing checks on the ECO'd top (runs P16, P18 and P20)
   * - M1-4
     - Goals on cells added and nets rerouted set from the synthesized patch alone. The top's timing ECO of run P8 added 36 repair cells and its router moved 8 neighbouring nets that it had not changed, so such bounds would be missed and could only be met by loosening them later.
     - medium
     - Each bound is the functional patch's count plus written allowances for repair and hold cells, fanout buffers, antenna diodes and rerouted neighbours, set before the first ECO run (``eco/mask/README.rst`` at commit 4d89ce1, ECO targets).
     - sign-off ``goals`` of ``txpwm_mask`` (runs P16, P18 and P20): every bound is met in run P20, with 181 cells added and 320 nets routed anew against 324. The bound on rerouted nets left out the ECO's own new nets and was missed in runs P16 (1,062) and P18 (396); it was met, not loosened, once the route held the released wires (run P19)
   * - P1-1
     - A linear east-west spine tapped along its length puts the inner tile pins about 770 um and the outer ones about 1530 um from the ``clk`` pin, about 0.45 ns apart at slow. The output bank fed down all three channels inherits the difference, and channel 0's registers, 700 um from the nearest channel, get a deeper leaf tree, so channel 0 against channel 15 comes to about 0.6 ns against the 0.5 ns output skew limit. The pin planned between SRAM columns 4 and 5 also stood above tile 2, off the die's centre.
     - high
     - A two-level H-tree from a root midway between the first-level points, each midway between its two tiles' pins, so every tile pin has the same wire length and buffer count. The output bank is fed only from the two first-level points, down the channels between tiles 0 and 1 and between tiles 2 and 3, in quarters whose halves mirror each other, and the central channel carries no clock. The ``clk`` pin stands at x = 1504.80 um over the gap between SRAM columns 3 and 4 (specification, Clock distribution of the top).
     - own checks ``insertion_delay`` (tile pins within 0.05 ns at slow) and ``output_skew`` at every corner on the routed top, in run P26 the tile pins at 0.861 to 0.876 ns at slow, and the output registers within 0.054, 0.036 and 0.028 ns at slow, typical and fast; sign-off ``clocks``
   * - P1-2
     - A top register under a spine tap with a stock leaf tree is clocked at about 1.0 to 1.4 ns at slow, while the tile registers are clocked at the tile pin's arrival plus the tile's own insertion, about 1.95 ns. About 400 tile input bits launched from the interface strip, with data paths of 0.1 to 0.15 ns at fast, would miss hold by about 0.3 ns each, and some 800 hold buffers would take back the power that the change saves.
     - medium
     - Each region root above a tile hangs from its tile's tap through a fixed delay stage of ``sg13g2_dlygate4sd1_1`` cells, placed by script, whose count the specification derives from the tile's insertion in its timing view less the region's leaf depth. The three iterative delay-buffer loops of the release are gone, and the hold repair that remains is counted in the power figure.
     - sign-off hold at the fast corner and the own flat timing across the tiles, and the count of hold buffers before tile inputs against release 1.1, in run P26 hold at +0.051 ns at fast in sign-off and +0.086 ns into the tiles in flat timing, with no hold buffer before a tile input, as in release 1.1 (run P21); the final database holds 219 hold buffers (0.09 mW) against release 1.1's 1,087
   * - P1-3
     - The plan's latency table adds up to 11 edges, while the change quoted the released latency of 10 cycles as an unchanged target.
     - low
     - No design change. The released pipeline measures 10 cycles (run P13), one edge under the table's first estimate, and release 2.0 keeps it.
     - own check ``latency`` on the routed top, 10 cycles for all 608 output bits in run P26
   * - S1-1
     - Stage use was quoted two ways, as path delay alone for the lane stages and with the setup time for the SRAM read, so stage 6 read either 89.1% or 108.9% of 6.666 ns, and a designed early SRAM clock would have counted as a third kind of credit. The stage balance check itself counted from the launching register's output, not its clock pin, and so left out 0.3 to 0.5 ns of clock-to-output in every stage.
     - medium
     - Stage use is defined once, as the stage balance check measures it: from the launching clock pin (the macro's ``A_CLK`` for an SRAM read) to data arrival plus setup, over the period, with uncertainty, clock variation and skew left out. The check now reads the launch at the register's clock pin (specification, Pipeline). The retiming goal was set from slack: release 2.0's routed tile missed by 0.546 ns at 6.666 ns.
     - baseline run P27 (each lane stage's use, slack and depth at placement, and release 2.0's routed tile read at 6.666 ns), and the routed stage balance of release run P33 (81.9% to 86.8% for lane stages 1 to 6, SRAM read 89.5%)
   * - S1-2
     - The energy goal mixed a 150 MHz clock with activity recorded at 135 MHz, so data-net power read about 1 mW low, fifty times the margin by which the goal sat below release 2.0's energy.
     - medium
     - The workload run takes ``+period_ns=6.666``, which the locked bench reads, and sign-off adds the design's period to every run that names none. The goal is release 2.0's own 83.92 pJ a channel-interval.
     - sign-off power at the workload in run P33, 91.7 mW and 76.4 pJ a channel-interval, with the workload run at 6.666 ns in its record
   * - S1-3
     - The frozen tile outline leaves about 2.2% of the tile's cell area for sizing, hold cells and flops that a moved stage boundary adds.
     - medium
     - Each change states what it adds at placement. The lane retiming added 36 flops and took about 12,800 um2 of logic out, and the tile's smaller clock tree about 6,000 um2 of buffers, so the tile fell below the band's lower end instead, which stays open with its figure and cause in ``signoff/pending``.
     - own check ``tile_utilization``, part of ``outline`` until run P35, at the baseline (P27, 54.3% at placement and 58.0% routed), on the routed tile of run P33 (53.4%, open) and on that of run P35 with the replicated selects (56.2%, open)
   * - S1-4
     - At the energy goal the top draws about 11% more current at 150 MHz, so a level at over 0.90% of static drop in release 2.0 would exceed its 1.0% share. The measured drops make it a case that does not occur.
     - low
     - None in the design.
     - sign-off ``ir`` at both levels in run P33: 0.12% (1.45 mV) at the top and 0.04% (0.53 mV) in the tile
   * - S1-5
     - The period budgets left out terms: the SRAM read's zero-forcing gate, the derate in the quoted 5.30 ns access, and clock variation and local skew in the lane budget.
     - low
     - The SRAM read is budgeted with the derated access, the gate, the register's setup and the uncertainty, and each lane stage with setup, uncertainty, clock variation and skew. The terms of the worst SRAM read and lane paths are listed in the run records.
     - runs P27 and P28 (SRAM read terms at global route before and after its registers moved to the pins) and the worst paths of both levels at both corners in ``runs/paths`` from run P33
   * - C1
     - The routed fanout check counts only the pins on a register's own net, which repair holds to the Liberty limit of 8, so it cannot fail, and 28 tile registers of release 3.0 drive 33 to 67 sinks through buffers and inverters.
     - high
     - The check counts through buffers and inverters, and each select that broke the limit has kept copies in the RTL, each for its own group of loads (specification, Register replication).
     - ``scripts/routed_fanout.tcl`` on the rebuilt tile of release 3.0 (fails, 67 sinks) and on the tile of run P35 (27 sinks), and ``scripts/test_routed_fanout.sh`` with 40 loads behind a buffer
   * - C2
     - A row of ``signoff/pending`` opens every failing item of its own check, so a channel or aspect failure of the outline check, or a compare error of the bench ratio check, ends the sign-off open instead of failed.
     - medium
     - The tile utilization and the watchdog stops have scripts and keys of their own, and only exit 3 of a single-item check under a listed key gives OPEN.
     - ``scripts/test_pending.sh`` and ``scripts/test_bench_ratio.sh`` in CI, and ``scripts/test_tile_utilization.sh`` on the routed tile of run P35
