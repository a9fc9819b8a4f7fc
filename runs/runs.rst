Runs
====

Every run below was made at the slow corner (1.08 V, 125 C) in ``func`` mode, with scan flops, clock gates, 5% derates and 0.22 ns of setup uncertainty.
Runs P1 and P2 stop before the clock tree and are timed with ideal clocks, so hold, DRC and routed figures are not measured there.
From P3 on, slack and hold are sign-off's own figures at the slow and fast corners where a whole sign-off run was made.
Slack is the worst setup slack; TNS is the total negative slack.
The record of each run is in the file that the last column names.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup slack (ns)
     - TNS (ns)
     - Hold
     - Global-route overflow
     - DRC
     - Cells (logic / buffers / ties)
     - Utilization
     - Record
   * - P1
     - 7171ef9
     - tile
     - detailed placement
     - -4.040
     - -657.1
     - not run
     - 0 (trial)
     - not run
     - 19,404 / 1,636 / 1,229
     - 61.0%
     - ``p1_first_placement.rst``
   * - P1
     - 7171ef9
     - top
     - detailed placement
     - -2.159
     - -32.8
     - not run
     - 9,438 (trial, 5 passes)
     - not run
     - 12,196 / 4,259 / 3,094
     - 47.9% of rows
     - ``p1_first_placement.rst``
   * - P2
     - 3c6bae6
     - tile
     - global route
     - +0.372 placed, -0.301 at global route
     - 0 placed, -20.4 at global route
     - not run
     - 0
     - not run
     - 18,737 / 1,757 / 1,497
     - 61.2%
     - ``p2_placement_closure.rst``
   * - P2
     - 3c6bae6
     - top
     - global route
     - +0.295 placed, -0.359 at global route
     - 0 placed, -1.29 at global route
     - not run
     - 0
     - not run
     - 12,244 / 3,731 / 2,404
     - 45.6% of rows (81.3% of the core with macros)
     - ``p2_placement_closure.rst``
   * - P3
     - 3aba077
     - tile
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.201 (sign-off, slow)
     - 0
     - +0.057 (sign-off, fast)
     - 0
     - 0
     - 18,862 / 2,430 / 1,497
     - 65.7%
     - ``p3_tile_routed.rst``
   * - P4
     - 3c89749
     - tile
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.213 (sign-off, slow)
     - 0
     - +0.065 (sign-off, fast)
     - 0
     - 0
     - 18,875 / 2,396 / 1,497
     - 57.7%
     - ``p4_tile_outline.rst``
   * - P5
     - 90cd44e and working changes
     - top
     - GDS, whole sign-off run (SIGNOFF FAIL)
     - -1.387 (sign-off, slow)
     - -38.9
     - +0.073 (sign-off, fast)
     - 0
     - 0
     - 12,244 / 6,586 / 2,404
     - 51.0% of rows (83.1% of the core with macros)
     - ``p5_top_back_end.rst``
   * - P6
     - 54dcaf0
     - top (with the P4 tile)
     - GDS, whole sign-off runs of both levels (SIGNOFF PASS), own checks pass
     - +0.142 (sign-off, slow)
     - 0
     - +0.060 (sign-off, fast)
     - 0
     - 0
     - 12,508 / 6,958 / 2,467
     - 52.2% of rows (83.3% of the core with macros)
     - ``p6_signed_off.rst``
   * - P7
     - ceb070d
     - top (P6 databases)
     - analysis: buffer census and clock tree stage reruns, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - 12,508 / 6,958 / 2,467 (P6)
     - unchanged
     - ``p7_buffers.rst``
   * - P8
     - 7996fa1
     - top (P6 routed top)
     - ECO with the changed nets only, to GDS; sign-off of its layout and timing checks (PARTIAL)
     - +0.196 (sign-off, slow)
     - 0
     - +0.053 (sign-off, fast)
     - not run
     - 0
     - P6 netlist plus 36 new nets
     - unchanged
     - ``p8_eco_incremental.rst``
   * - P9
     - 1f23865
     - both (P6 build)
     - dry runs of the stamped Makefile, tile placement from an empty build
     - not run
     - not run
     - not run
     - not run
     - not run
     - as P6
     - as P6
     - ``p9_content_stamps.rst``
   * - P10
     - bd97f11
     - both (P6 build, signed off again)
     - hand-off views and their timing in plain sta
     - +0.142 (sta, slow)
     - 0
     - +0.060 (sta, fast)
     - not run
     - not run
     - as P6
     - as P6
     - ``p10_handoff.rst``
   * - P11
     - 18a1494
     - tile
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.195 (sign-off, slow)
     - 0
     - +0.047 (sign-off, fast)
     - 0
     - 0
     - 18,875 / 2,392 / 1,497
     - 57.7%
     - ``p11_corner_models.rst``
   * - P11
     - 18a1494
     - top
     - GDS, sign-off passes every check but record
     - +0.134 (sign-off, slow)
     - 0
     - +0.010 (sign-off, fast)
     - 0
     - 0
     - 12,507 / 6,433 / 2,467
     - 51.7% of rows
     - ``p11_corner_models.rst``
   * - P12
     - 5d64f76
     - tile
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.195 (sign-off, slow)
     - 0
     - +0.047 (sign-off, fast)
     - 0
     - 0
     - 18,875 / 2,392 / 1,497
     - 57.7%
     - ``p12_tile_balance.rst``
   * - P12
     - 5d64f76
     - top
     - GDS, hold missed by 2 ps after the ECO's full reroute
     - +0.231 (flow, slow)
     - 0
     - -0.002 (flow, fast)
     - 0
     - 0
     - 12,507 / 5,971 / 2,467
     - 50.7% of rows
     - ``p12_tile_balance.rst``
   * - P13
     - 7996fa1
     - tile
     - GDS, whole sign-off run (SIGNOFF PASS), release 1.0
     - +0.195 (sign-off, slow)
     - 0
     - +0.047 (sign-off, fast)
     - 0
     - 0
     - 18,875 / 2,392 / 1,497
     - 57.7%
     - ``p13_release.rst``
   * - P13
     - 7996fa1
     - top
     - GDS, whole sign-off run (SIGNOFF PASS), own checks pass, release 1.0
     - +0.228 (sign-off, slow)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0
     - 12,507 / 5,959 / 2,467
     - 50.7% of rows
     - ``p13_release.rst``
   * - P14
     - 88f7cd5
     - both
     - sign-off with the release bars on P13's build (SIGNOFF PASS at both levels), own checks and hand-off pass
     - +0.195 (tile), +0.228 (top)
     - 0
     - +0.047 (tile), +0.050 (top)
     - 0
     - 0
     - as P13
     - as P13
     - ``p14_release_signoff.rst``
   * - P15
     - 7b924fc
     - ECO'd top
     - release 1.1's ECO on P13's routed top, ten runs to a routed, extracted top; sign-off of the last: every check but the frozen except list and the rerouted-net goal
     - +0.027 (sign-off, slow); -1.758, -1.211, -0.145 in earlier runs
     - 0
     - +0.048 (sign-off, fast); -0.053 in run 5
     - 0
     - 0
     - 12,665 logic cells; 410 added, 78 removed
     - 51.3% of rows
     - ``p15_mask_eco.rst``
   * - P16
     - 9a44522
     - all
     - ``make signoff`` on P15's build: release 1.0's levels SIGNOFF PASS, the ECO'd top SIGNOFF OPEN (rerouted nets), own checks of both tops pass
     - +0.195 (tile), +0.228 (top), +0.027 (ECO'd top)
     - 0
     - +0.047 (tile), +0.050 (top), +0.048 (ECO'd top)
     - 0
     - 0
     - as P13; ECO'd top as P15
     - as P13; ECO'd top as P15
     - ``p16_release_1_1.rst``

   * - P17
     - d2d2e3e
     - ECO'd top
     - release 1.1's ECO made again with patch logic on the release's nets, twelve runs: a route that holds every released wire (not converged), then the release's route with the released wires given back where they fit
     - +0.240 (flow, slow; new paths +0.375); -1.397 and +0.026 on the tag paths in earlier runs
     - 0
     - +0.054 (flow, fast; new paths +0.111)
     - 0
     - 0 (router); 73 to 297 in the held routes
     - 12,665 logic cells; 251 added (181 without antenna diodes), 0 removed
     - 51.3% of rows
     - ``p17_mask_eco_logic.rst``
   * - P18
     - d2d2e3e
     - all
     - ``make signoff`` on P17's build: release 1.0's levels SIGNOFF PASS, the ECO'd top SIGNOFF OPEN (rerouted nets, 396 against 324), own checks of both tops pass
     - +0.195 (tile), +0.228 (top), +0.240 (ECO'd top)
     - 0
     - +0.047 (tile), +0.050 (top), +0.054 (ECO'd top)
     - 0
     - 0
     - as P13; ECO'd top as P17
     - as P13; ECO'd top as P17
     - ``p18_release_1_1.rst``
   * - P19
     - b84e37b
     - ECO'd top
     - release 1.1's ECO routed again with the released wires held: six trials, then the stage in five rounds with 47 held nets freed; 320 rerouted nets against 324 (``--only frozen,goals``)
     - +0.232 (flow, slow; new paths +0.288)
     - 0
     - +0.050 (flow, fast; new paths +0.194)
     - 0
     - 0 (router and import check); 42, then 7, at the import in trials 5 and 6
     - 12,665 logic cells; 347 added (181 without antenna diodes), 0 removed
     - 51.3% of rows
     - ``p19_mask_eco_held_route.rst``
   * - P20
     - b84e37b
     - all
     - ``make signoff`` on P19's build: all three levels SIGNOFF PASS (the ECO'd top's 320 rerouted nets within 324), own checks of both tops pass, ``SIGN-OFF PASS``; ``make handoff`` passes
     - +0.195 (tile), +0.228 (top), +0.232 (ECO'd top)
     - 0
     - +0.047 (tile), +0.050 (top), +0.050 (ECO'd top)
     - 0
     - 0
     - as P13; ECO'd top as P19
     - as P13; ECO'd top as P19
     - ``p20_release_1_1.rst``
   * - P21
     - d69875d
     - ECO'd top and tile (P20 sign-off reports)
     - analysis: sign-off's power by unit, checked against its sums; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - as P13; ECO'd top as P19
     - unchanged
     - ``p21_power_breakdown.rst``
   * - P22
     - a500415 and working changes
     - top
     - the designed clock distribution on release 1.1's function: five trials of the tree stage (north strip split, output bank in quarters), then routed; flow's figures only, no sign-off run
     - +0.217 (flow, slow)
     - 0
     - +0.042 (flow, fast)
     - 0
     - 0 (router)
     - 12,665 logic cells
     - not measured
     - ``p22_clock_distribution.rst``
   * - P23
     - feb3771
     - top
     - configuration registers behind clock gates with P22's distribution: ``signoff run`` FAIL on grid, ir, routing, lvs, drc, parasitics, clocks, electrical and record (supplies of the fixed cells, an open H-tree branch, clock slew, SRAM output load); 87.38 mW
     - +0.051
     - 0
     - +0.020
     - 0
     - 2 (Metal4 minimum area on the open net)
     - 10,429 logic cells
     - not measured
     - ``p23_gated_top.rst``
   * - P24
     - c2a467a
     - top
     - P23's faults fixed in the tree stage, delay stages of one or two cells: ``signoff run`` FAIL on routing, lvs, drc and parasitics (three H-tree nets left open by the timing ECO's route) and record; every other check passes, power goal met at 90.56 mW
     - +0.167
     - 0
     - +0.051
     - 0
     - 6 (Metal4 and Metal5 minimum area on the open nets)
     - 10,429 logic cells
     - 45.0% of rows
     - ``p24_gated_top.rst``
   * - P25
     - c1a08e8
     - all
     - ``make signoff`` from a clean checkout with an empty ``build/`` in 80 minutes: both levels SIGNOFF PASS, the power goal met at 90.6 mW; every own check passes except the latency check's gate rule on the table read gather, ``SIGN-OFF FAIL``
     - +0.195 (tile), +0.167 (top)
     - 0
     - +0.047 (tile), +0.051 (top)
     - 0
     - 0
     - 18,875 (tile), 10,429 (top) logic cells; 85,377 placed cells at both levels
     - 57.7% (tile), 45.0% of rows (top)
     - ``p25_release_2_0_first.rst``
   * - P26
     - f534afd
     - all
     - ``make signoff`` from a clean checkout with an empty ``build/`` in 82 minutes: both levels SIGNOFF PASS, the power goal met at 90.6 mW, every own check passes, ``SIGN-OFF PASS``; ``make handoff`` after it
     - +0.195 (tile), +0.167 (top)
     - 0
     - +0.047 (tile), +0.051 (top)
     - 0
     - 0
     - 18,875 (tile), 10,429 (top) logic cells; 85,377 placed cells at both levels
     - 57.7% (tile), 45.0% of rows (top)
     - ``p26_release_2_0.rst``
   * - P27
     - 2600e89
     - tile, top
     - release 2.0's RTL and scripts at 6.666 ns: tile to GDS, top with release 2.0's tile views to global route; stage use, slack and depth, the SRAM read and the top's paths under 0.3 ns recorded
     - +0.357 (tile, flow's extracted timing), +0.072 (top at global route)
     - 0
     - +0.045 (tile), +0.053 (top at global route)
     - 0
     - 0 (tile)
     - 18,876 (tile), 10,429 (top) logic cells
     - 58.0% (tile), 45.3% of rows (top)
     - ``p27_baseline_150mhz.rst``
   * - P28, P29
     - 2600e89 and following
     - top
     - SRAM data registers and gates at their pins, ``scan_out`` ports above their tile pins, register file gate roots; global route
     - +0.231 (at global route)
     - 0
     - +0.051
     - 0
     - not run
     - 10,429 logic cells, 4,768 buffers
     - 45.2% of rows
     - ``p28_top_closure_150mhz.rst``
   * - P30
     - 7da5ade
     - tile, top
     - tile tree of ``sg13g2_buf_4`` leaves without dummy loads, top to GDS; ``make signoff`` on the adopted build: tile passes all but ``record``, top fails coverage and mutants (extra testbench at 6.666 ns), levels and record; own checks fail ``outline`` and ``insertion_delay`` (tile pins 0.063 ns apart); power 90.2 mW
     - +0.362 (tile), +0.236 (top)
     - 0
     - +0.041 (tile), +0.050 (top)
     - 0
     - 0
     - 18,737 (tile), 10,429 (top) logic cells
     - 56.6% (tile), 45.2% of rows (top)
     - ``p30_clock_power.rst``
   * - P31
     - ad1e4a3, abebb78
     - tile
     - level searches split over two stages, with the tree of P30; to GDS
     - +0.515
     - 0
     - +0.043
     - 0
     - 0
     - 17,072 logic cells (1,722 flops)
     - 53.4%
     - ``p31_lane_retiming.rst``
   * - P32
     - abebb78
     - all
     - ``make signoff`` from a clean checkout with an empty ``build/``: tile to GDS and views, then the top's detailed route stopped on one antenna net after two repair rounds; the tile's ``signoff run`` on that build passes all but ``record``
     - +0.515 (tile), +0.194 (top at global route)
     - 0
     - +0.043 (tile), +0.052 (top at global route)
     - 0
     - 0 (tile), 1 antenna net (top)
     - 17,072 (tile), 10,429 (top) logic cells
     - 53.4% (tile)
     - ``p32_release_3_0_first.rst``
   * - P33
     - 255806a
     - all
     - ``make signoff`` from a clean checkout with an empty ``build/`` in 83 minutes: both levels SIGNOFF PASS with the period, throughput, energy (76.37 pJ) and power (91.7 mW) goals met; every own check passes but ``outline`` (tile at 53.4%) and ``bench_ratio``, both open in ``signoff/pending``, ``SIGN-OFF OPEN``; ``make handoff`` after it
     - +0.515 (tile), +0.058 (top)
     - 0
     - +0.043 (tile), +0.048 (top)
     - 0
     - 0
     - 17,072 (tile), 10,429 (top) logic cells; 78,717 placed cells at both levels
     - 53.4% (tile), 45.0% of rows (top)
     - ``p33_release_3_0.rst``
   * - P34
     - 77645ae
     - all
     - ``make signoff`` from a clean checkout with an empty ``build/``: the tile with the replicated selects to GDS and views, largest register fanout 27 sinks through buffers and inverters, where the rebuilt tile of release 3.0 has 67 and 28 registers over 32; the top's detailed route stopped on one antenna net after three repair rounds
     - +0.536 (tile), +0.194 (top at global route)
     - 0
     - +0.050 (tile), +0.052 (top at global route)
     - 0
     - 0 (tile), 1 antenna net (top)
     - 17,908 (tile) logic cells (1,892 flops)
     - 56.8% (tile)
     - ``p34_register_fanout.rst``
   * - P35
     - 74929db
     - all
     - ``make signoff`` from a clean checkout with an empty ``build/`` in 150 minutes on 6 threads: both levels SIGNOFF PASS with the period, throughput, energy (80.84 pJ) and power (97.0 mW) goals met; every own check passes but ``tile_utilization`` (56.2%) and ``bench_watchdog``, both open in ``signoff/pending``, ``SIGN-OFF OPEN``; ``make handoff`` after it
     - +0.556 (tile), +0.103 (top)
     - 0
     - +0.044 (tile), +0.050 (top)
     - 0
     - 0
     - 17,556 (tile, 1,882 flops), 10,429 (top) logic cells; 80,653 placed cells at both levels
     - 56.2% (tile), 45.0% of rows (top)
     - ``p35_replicated_selects.rst``
   * - P36
     - 761f24b
     - all
     - ``make signoff`` on 8 threads from a clean checkout with a copy of run P35's ``build/``, no stage rebuilt: the bench as locked, with ``preset_n`` held for the longer of 4 ``pclk`` and 12 ``clk`` cycles, passes every run on the RTL and both netlists at both levels; both levels SIGNOFF PASS with the figures of run P35, ``tile_utilization`` and ``bench_watchdog`` open, ``SIGN-OFF OPEN``; ``make handoff`` after it
     - +0.556 (tile), +0.103 (top)
     - 0
     - +0.044 (tile), +0.050 (top)
     - 0
     - 0
     - as P35
     - as P35
     - ``p36_locked_bench_reset.rst``
