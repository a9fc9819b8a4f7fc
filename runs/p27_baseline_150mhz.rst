Run P27: release 2.0 at 6.666 ns, the baseline of release 3.0
===========================================================

Release 2.0's RTL and flow scripts were synthesized and placed at both levels with ``clk`` at 6.666 ns (150.0 MHz), at commit 2600e89, before any change for speed.
The tile ran on to GDS, and the top, with release 2.0's tile views (run P26), on to global route.
Stage use is the figure of ``scripts/stage_balance.tcl`` at the slow corner, from the launching clock pin to data arrival plus setup, over the period.

The stage balance check itself was corrected first (commit 2600e89).
A path's first point is the launching register's output, not its clock pin, so the check had counted each stage from the clock-to-output arrival and left out 0.3 to 0.5 ns.
Release 2.0's routed tile, read again at 6.666 ns with the corrected check, takes 90.9% to 104.1% of the period, where the old count gave 83.4% to 124.3% with the clock latency in some stages and not in others.
Every earlier figure of stage use in ``runs/`` was made with the old count and reads low by the clock-to-output delay.

Tile lane stages
----------------

.. list-table:: Lane stages of the tile at 6.666 ns, slow corner, placement estimates with ideal clocks
   :header-rows: 1

   * - Stage
     - Before repair: use, slack (ns), depth
     - After repair: use, slack (ns), depth
     - Worst path before repair
   * - 1, multiply and point value
     - 91.7%, +0.330, 22
     - 88.2%, +0.565, 29
     - ``u_scale.negate`` to ``u_scale.point``
   * - 2, thresholds and first quotient bit
     - 94.4%, +0.153, 20
     - 86.8%, +0.662, 24
     - ``u_bounds.start_point`` to ``u_bounds.denominator``
   * - 3, divide
     - 101.1%, -0.293, 17
     - 86.6%, +0.675, 22
     - ``u_bounds.denominator`` to ``g_divide[3]``
   * - 4, divide and state read
     - 103.6%, -0.458, 17
     - 88.4%, +0.555, 25
     - ``g_divide[3]`` to ``g_divide[4]``
   * - 5, last quotient bit and level search
     - 136.0%, -2.618, 10
     - 89.2%, +0.499, 26
     - ``u_prepare.ready_double_q`` to ``u_prepare.search_ready_pulse``
   * - 6, step search, code and state write
     - 156.2%, -3.967, 15
     - 88.7%, +0.533, 31
     - ``u_select.end_a_q`` to ``u_select.g_channel[0].channel_code``

Stages 5 and 6 are short in logic depth but long in delay, because their compares fan out to every slot's state and code.
Placement repair sizes and buffers every stage to 87% to 89%, so the repaired stages are balanced and the unrepaired ones show where logic can move.
The repaired tile held 18,737 logic cells (1,686 flops) and 1,798 buffers, 54.3% of the rows at placement.
Routed on to GDS, it closed at 6.666 ns without any change: +0.357 ns of setup slack at slow and +0.045 ns of hold at fast in the flow's own extracted timing, at 58.0% utilization, 0 DRC violations and 0 antenna nets.

Release 2.0's routed tile, read at 6.666 ns with its extracted wires, misses in stages 5 (104.1%, -0.546 ns, ``u_prepare.ready_pulse_q`` to ``held_second_level``) and 6 (100.8%, -0.405 ns), and stage 1 reads 97.5%.

SRAM read
---------

.. list-table:: Worst SRAM read at 6.666 ns, slow corner, global-route wires and the built clock tree (``g_lane[4].u_wave_sram``)
   :header-rows: 1

   * - Term
     - ns
   * - ``A_CLK`` arrival
     - 1.828
   * - Access to ``A_DOUT[12]``, with the 5% derate
     - 5.338
   * - Zero-forcing gate (``sg13g2_nor2b_2``, 0.101 pF of wire, 0.707 ns slew)
     - 0.614
   * - Wire buffer
     - 0.356
   * - Data register setup
     - 0.332
   * - Uncertainty
     - 0.220
   * - Data register clock, later than ``A_CLK``, with reconvergence pessimism
     - 0.129 + 0.142
   * - Slack
     - +0.072
   * - Stage use
     - 99.7%

The data registers and zero-forcing gates stood up to 300 um from their pins, some in the channels between SRAM columns, and 27 SRAM output buffers drove the longest nets.

Top
---

The placed top held 10,429 logic cells and 3,516 buffers, 41.6% of its rows, with -0.044 ns of setup slack on ideal clocks.
After the clock tree and global route with repair it stood at +0.072 ns at slow and +0.053 ns of hold at fast.

.. list-table:: Top paths under 0.3 ns of slack at global route
   :header-rows: 1

   * - Slack (ns)
     - Path
     - Cause
   * - +0.063
     - tile 3 ``scan_out`` to the ``scan_out[12]`` port, half-period budget in ``func``
     - the scan outputs sat at the die's west corner, 2.6 mm from tile 3
   * - +0.072
     - SRAM read, above
     - gate and registers far from the pins
   * - +0.164
     - ``u_sequencer.lane_count_q`` to ``carrier_low_q``
     - the carrier address adder, fanout buffers on the count
   * - +0.229
     - ``u_core_reset.second_q`` to the output bank's reset pins
     - recovery across the south strip

What must be found, and where
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Found at baseline
     - Where it is taken
   * - Lane stages 5 and 6
     - balanced by repair to 89%, routed +0.357 ns
     - lane retiming of the level search compares into stages 4 and 5 (run P31)
   * - SRAM read
     - 99.7%, +0.072 ns
     - data registers and gates at the pins by script (runs P28 and P29)
   * - Scan outputs in ``func``
     - +0.063 ns
     - ports above their tile pins (run P29)
   * - Registers behind the register file's gates
     - up to 0.8 ns late
     - roots of their own (run P29)
   * - Energy
     - about 100.7 mW expected at 150 MHz with release 2.0's trees
     - leaf buffers of ``sg13g2_buf_4`` in both levels' trees (run P30)
   * - Bench at 6.666 ns
     - collide run and reset sweep stop at their watchdog
     - listed open, run apart by ``scripts/bench_ratio.sh``

Locked bench at 6.666 ns
------------------------

Sign-off runs each bench run at the design's ``clk`` period unless the run names its own, so every run of the locked bench but the reset traffic run (12 ns) took 6.666 ns.
Two of them stopped at the bench's watchdog of 150,000 ``clk`` cycles:

::

    fail run/test=collide,seed=8: BENCH FAIL (1 errors) ... watchdog: run still going after 150001 clk cycles
    fail run/test=resets,part=sweep,seed=10: BENCH FAIL (1 errors) ... watchdog: run still going after 150001 clk cycles

At 6.666 ns, pclk (20.0 ns) is 3.0003 ``clk`` periods, so its phase against ``clk`` creeps by 2 ps a pclk cycle, and the bench's write alignment, which waits for a phase between 0.3 and 0.7 of a ``clk`` period before each write, waits up to about 3,000 pclk cycles.
At 7.407 ns the same runs pass in 95,758 and 127,336 cycles.
The 65 firings that the collide run compared before the stop had 0 mismatches.
Run together with the APB test to widen the watchdog, the collide run went on to count 8 refused MASK1 writes against 9 refused DELAY writes.
The likely cause, not proven, is that the bench launches ``fire`` on falling ``clk`` edges counted from the write's select, and at this ratio the select's phase falls anywhere in the alignment window, which holds the falling edge, so that count can differ by one between sweeps.
The design's bench runs both at 7.407 ns, as release 2.0 did, and ``scripts/bench_ratio.sh`` runs them at 6.666 ns in ``make signoff``, where they stay open in ``signoff/pending``.
The other runs pass, nine of them at 6.666 ns, the APB test and the random resets among them.
