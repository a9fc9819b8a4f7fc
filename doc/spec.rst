Tethys-TXPWM specification
==========================

Tethys-TXPWM turns one stored transmit waveform into 32 channels of five-level PWM edge codes for a high-voltage pulser array.
Software loads a waveform table and a PWM carrier table over APB3 between firings.
On a fire strobe every channel plays the waveform after its own focusing delay, scaled by its own apodization, and the block sends one 19-bit edge code per channel and interval to the driver array.
The block is built in IHP SG13G2 as the top level ``txpwm`` with four instances of the hardened tile ``txpwm_tile`` and 16 single-port SRAMs, and it runs at 150 MHz at the slow corner.

The ports and registers, and the outcome wherever requests meet, are given in the interface description (Tethys-TXPWM interface).
This document gives the function bit-exactly, the pipeline, the clocks and resets, and the floorplan.
It describes release 1.0, release 1.1, which adds the transmit channel mask as an ECO on release 1.0's routed top level, release 2.0, which builds the top again with that mask and a designed clock distribution, and release 3.0, the same block closed at 150 MHz where the earlier releases ran at 135 MHz.
The function, the register map, the pins and the cycle timing are the same in releases 1.1 to 3.0, and the main sources hold release 3.0.
Where the releases differ, the text says which release a rule applies to.
The reference model ``model/txpwm_model.py`` implements the function section of this document.

Names and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``clk``
     - 6.666 ns (150 MHz) in release 3.0, 7.407 ns (135 MHz) in releases 1.0 to 2.0, 40 ns in scan shift
   * - APB clock ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``, 40 ns in scan shift
   * - Modes
     - ``func`` (functional), ``shift`` (scan shift)
   * - Channels
     - 32, channel 0 at the west end
   * - ``LANES_PER_TILE`` (package ``txpwm_pkg``)
     - 2 (legal 1 to 2)
   * - Lanes
     - ``4 * LANES_PER_TILE`` (8), lane ``l`` in tile ``l / LANES_PER_TILE``
   * - Slots per lane ``S``
     - ``32 / lanes`` (4); lane ``l`` serves channels ``S*l`` to ``S*l + S - 1``
   * - Waveform table
     - 256 words, signed 16-bit Q1.15
   * - Carrier table
     - 256 words, unsigned 14-bit
   * - Edge code
     - 19 bits per channel, ``tx_code[19*c+18 : 19*c]``

Unless stated otherwise, the text below uses the planned size, ``S = 4``.
With ``LANES_PER_TILE = 1`` the slot count is 8 and a channel gets an interval every 8 cycles.
An interval then spans ``S`` cycles and a unit ``S/64`` of a cycle, the phase is ``q = (d - c) mod S``, the shift is ``64*q/S`` units, interval ``j`` is issued at ``T = d + S*(j-1) - q``, the count starts at ``-4*S`` and ``FIRE_TO_CODE`` is ``13 + 4*S``.
The package ``txpwm_pkg`` derives these figures from ``SLOTS``.

Function
--------

Time base
~~~~~~~~~

A firing is timed by the sequencer count ``T``, which is -16 in the first core cycle after the fire strobe is accepted and rises by one every cycle.
Each lane serves its channels round robin: channel ``S*l + c`` is served in the cycles with ``T mod S = c``, so every channel gets one interval every ``S`` cycles.
An interval is 64 units of 1/16 core cycle each (416.6 ps at 150 MHz).

A channel's waveform is delayed by its 13-bit focusing delay ``d`` (0 to 8191 core cycles).
Table point ``k`` of a channel falls at ``T = d + 4k``.
The undelayed interval ``j`` runs from point ``j-1`` to point ``j``.
The crossings are solved on undelayed intervals, so the target that the level selector follows does not depend on the delay.

The output interval in which undelayed interval ``j`` starts is issued at

    ``T = d + 4j - 4 - q``, with ``q = (d - c) mod 4``,

so the undelayed interval starts ``16q`` units after the start of its output interval.
Edges that fall 64 units or more after that start are carried into the next output interval.
The output interval issued for undelayed interval ``j`` is called output interval ``j`` below.

Points
~~~~~~

Point ``k`` has the sample word ``w_k = WAVE[k]`` for ``0 <= k <= 255`` and ``w_k = 0`` otherwise, and after an abort (below).
Its carrier word is ``cw_k = CARRIER[(k * STEP) mod 256]`` for every ``k``, negative ones included, so the carrier runs on through the zero-sample intervals.
``STEP`` is the carrier step register (0 to 255 table entries per interval).

The scaled sample rounds half up:

    ``s_k = floor((w_k * a + 2048) / 4096)``

where ``a`` is the channel's apodization (unsigned Q0.12, 0 to 4095).
``s_k`` lies in -32760 to 32759, so it fits 16 signed bits and never saturates.

The point value is

    ``e_k = s_k + 32768 - cw_k``

in the range -16375 to 65527 (18 bits signed).
The four phase-disposition carriers lie at ``16384*m + cw_k`` for ``m = 0 .. 3``, so the level at point ``k`` is the number of thresholds ``16384*m`` (``m = 0 .. 3``) that lie strictly below ``e_k``:

    ``level(e) = #{ m in 0..3 : 16384*m < e }``, from 0 to 4.

A zero sample gives ``e`` from 16385 to 32768, which is level 2 for every carrier word.
The same value, computed in one step as ``floor((w*a + 2048 + 4096*(32768 - cw)) / 4096)``, is what the lane's first stage forms.

Crossings
~~~~~~~~~

In undelayed interval ``j``, ``e`` moves linearly from ``e0 = e_{j-1}`` to ``e1 = e_j``.
Let ``L0 = level(e0)`` and ``L1 = level(e1)``.

- Rising (``L1 > L0``): the thresholds met are ``m = L0, L0+1, ...``, and the level becomes ``m+1`` at
  ``f = floor(64 * (16384*m - e0) / (e1 - e0))``.
- Falling (``L1 < L0``): the thresholds met are ``m = L0-1, L0-2, ...``, and the level becomes ``m`` at
  ``f = floor(64 * (e0 - 16384*m) / (e0 - e1))``.

Only the first two thresholds in the direction of motion are solved.
Each quotient is truncated and saturated at 63.
The saturation is needed, because a fall that ends exactly on a threshold gives 64 (``e0 = 40960``, ``e1 = 32768``).
The two solves share the denominator, and the second fraction is never below the first.
The crossing times are ``f_a`` with level ``L0 +- 1`` and, where ``|L1 - L0| >= 2``, ``f_b`` with level ``L0 +- 2``.
A third or fourth threshold in one interval (``|L1 - L0| >= 3``) is not solved: the target reaches ``L1`` at the start of the next interval, where that interval's ``L0`` takes effect.

Target level
~~~~~~~~~~~~

The target ``G(t)`` of output interval ``n`` (``t`` = 0 to 63 units) is built from change points, each a time and a level, taken in this order:

1. the late crossings of undelayed interval ``n-1``, those with ``f + 16q >= 64``, at ``t = f + 16q - 64``;
2. the start of undelayed interval ``n`` at ``t = 16q``, with level ``L0`` of interval ``n``;
3. the early crossings of undelayed interval ``n``, those with ``f + 16q < 64``, at ``t = f + 16q``.

``G(t)`` is the level of the last change point in this order whose time is at most ``t``, and the starting target where there is none.
The starting target of output interval ``n`` is ``G(63)`` of output interval ``n-1``.
The times are in order already, since a late crossing lies before ``16q`` and an early one at or after it.

Level selector
~~~~~~~~~~~~~~

The driver level ``L`` follows the target one level step at a time, and no two steps of a channel lie closer than the minimum pulse width ``P`` (register MINPW, 0 to 63 units).
The selector keeps the channel's level ``L`` and its ready time ``r`` (0 to 62 units into the coming interval).
In each output interval it makes at most two steps:

1. Let ``t1`` be the first time ``t >= r``, ``t <= 63``, with ``G(t) != L``.
   If there is one, ``L`` steps by one toward ``G(t1)`` at ``t1``, and ``r = t1 + P``.
2. If ``r <= 63``, let ``t2`` be the first ``t >= r``, ``t <= 63``, with ``G(t) != L`` (with the new ``L``).
   If there is one, ``L`` steps by one toward ``G(t2)`` at ``t2``, and ``r = t2 + P``.

The ready time of the next interval is ``max(0, r - 64)``.
A step that the ready time or the two-step limit holds back is made at the earliest legal time in a later interval, because the target keeps its value.
The selector never jumps by more than one level.

Edge code
~~~~~~~~~

The code of an output interval is ``{valid, level_a[2:0], frac_a[5:0], level_b[2:0], frac_b[5:0]}``:

.. list-table::
   :header-rows: 1

   * - Steps in the interval
     - ``level_a``, ``frac_a``
     - ``level_b``, ``frac_b``
   * - none
     - ``L``, 0
     - ``L``, 0
   * - one, to ``L1`` at ``t1``
     - ``L1``, ``t1``
     - ``L1``, ``t1``
   * - two, to ``L1`` at ``t1`` and ``L2`` at ``t2``
     - ``L1``, ``t1``
     - ``L2``, ``t2``

``valid`` is 1 in every interval of a channel's firing.
The all-zero code means idle, and the driver then holds level 2.

Channel state and the first interval
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel keeps ``e_prev`` (the last point value), ``L``, ``r``, the starting target and up to two late crossings.
A channel plays the undelayed intervals ``j = -2`` to ``259``.
Its first interval clears the state to ``e_prev = 32768``, ``L = 2``, ``r = 0``, starting target 2 and no late crossings, then runs as usual.
Intervals -2 and -1 read zero samples and real carrier words, so the carrier history is real before point 0.
Intervals 256 to 259 are the zero-sample tail.

The tail is long enough for every ``P`` up to 63.
The target settles at level 2 by the end of undelayed interval 256, which is at most 112 units into output interval 256.
The selector is then at most two steps from level 2, since levels run from 0 to 4, and it makes them at most 63 and 126 units later, by unit 238 of the 256 that the tail covers.
The reference model asserts that every channel ends its last interval at level 2 with no late crossing held.
After interval 259 the channel is idle and sends the zero code.

Abort
~~~~~

Writing 1 to CTRL.abort during a firing sets the abort count ``T_a``, the first count at which the sequencer acts on it, which is one more than the count of the core cycle in which the write is performed.
For every interval issued at ``T >= T_a``:

- a channel whose first interval was issued before ``T_a`` reads zero samples, and plays at most four intervals issued at ``T >= T_a`` (fewer if interval 259 comes first), so its tail is the same as after the table's end;
- a channel whose first interval was not issued before ``T_a`` never starts.

The tail argument above holds for an abort too, because the target settles at level 2 by the end of the first interval issued after ``T_a``.
If no channel is left to play at ``T_a``, busy is 0 from count ``T_a + 11 + S`` on.

Transmit channel mask (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

MASK0 and MASK1 hold one bit per channel, ``m_c``, set for the channels that must stay idle through a firing, such as elements outside the transmit aperture or found faulty.
A channel with ``m_c = 1`` at the strobe's acceptance sends the zero code in every cycle of the firing, so its driver stays idle.
APOD ``a_c = 0`` is not the same, because the channel then plays its intervals with valid codes at level 2.

The sequencer counts a masked channel as playing its intervals, so ``T``, the interval window, the abort rules, STATUS.busy and the end of the firing are those of the same firing with ``m_c = 0``.
Only the channel's valid and first tags are held low, so the tile neither shows nor updates anything for it, and its state stays as the last unmasked firing left it.
Its next unmasked firing starts with a first interval, which clears that state.
Every unmasked channel's codes are exactly those of release 1.0.
The masks are configuration registers: a write while busy is refused, so they cannot change during a firing.

Sequencer and timing of the output
----------------------------------

Let ``F`` be the ``clk`` edge at which the fire input register first holds 1.
The fire strobe is accepted when CTRL.enable is 1, the block is not busy, the core is out of reset, and the register held 0 at the previous edge.
The count ``T`` is -16 in the cycle after edge ``F + 1``, and output interval ``j`` of channel ``c`` with delay ``d`` is on ``tx_code[19*c+18 : 19*c]`` in the four cycles that follow the edges

    ``F + FIRE_TO_CODE + d + 4j - 4 - q`` to ``F + FIRE_TO_CODE + d + 4j - 1 - q``

with ``FIRE_TO_CODE`` given in the pipeline table below.
So every channel's edges lie exactly ``d`` core cycles (``16d`` units) after those of a channel with delay 0, as long as the level selector's limit of two steps per output interval does not bind.
A minimum pulse width of 32 units or more ensures that, since no 64-unit window can then hold three steps.
With a smaller minimum pulse width and a target that moves by three or more levels within one interval, the deferred step depends on where the output interval boundaries fall, and so on ``q``.
Outside its firing intervals a channel sends the zero code, and in release 1.1 a masked channel sends it throughout.

The sequencer ends the firing when every channel has played its last interval or will never start.
STATUS.busy is 1 from the cycle after the fire strobe is accepted until the last code has left the output bank, and ``tx_code`` is all zero when busy falls.

Pipeline
--------

Latency counts ``clk`` edges from the top's read-address register to the block output register, and is the same for every channel and interval.

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
     - Register reached
     - Use of 6.666 ns, routed (run P33)
   * - SRAM read
     - 2
     - SRAM data register (top), where zero samples are forced
     - 89.5%
   * - Crossing into the tile
     - 1
     - tile input register
     - 22.8%, listed apart
   * - Lane stage 1: multiply, point value and read of the previous point value
     - 1
     - point register
     - 86.8%
   * - Lane stage 2: thresholds, numerators, denominator and the first quotient bit
     - 1
     - divider register
     - 85.1%
   * - Lane stage 3: non-restoring divide, quotient bits 2 and 3
     - 1
     - divider register
     - 83.1%
   * - Lane stage 4: quotient bits 4 and 5, read of the selector state, the target laid out before the phase boundary and its segments compared with the ready times
     - 1
     - divider and selector registers
     - 81.9%
   * - Lane stage 5: last quotient bit, steps picked before the phase boundary, crossings placed against the boundary and their segments compared with the ready times after those steps
     - 1
     - selector register
     - 85.4%
   * - Lane stage 6: steps picked after the phase boundary, code and state write
     - 1
     - tile output register of the channel, loaded in its slot
     - 83.7%
   * - Crossing out of the tile
     - 1
     - block output register (south strip), loaded in the cycle after the slot
     - 32.4%, listed apart
   * - Total
     - 10
     - at most 16
     -

The sequencer takes two edges from the count register ``T`` to the read-address register: one for the channel's offsets and one for the addresses.
In release 1.1 the address stage ANDs each lane's active flag with the inverted mask bit of the slot that it serves, before the valid and first tags are registered, so the mask adds no edge.
So the interval issued at count ``T`` reaches ``tx_code`` 12 edges after ``T`` is registered, and ``FIRE_TO_CODE`` is 29.
Any change of stage count changes ``FIRE_TO_CODE`` by the same number of edges, and the package ``txpwm_pkg`` and this section give it together.

The point value ``e_prev`` is read in stage 1 and written at the end of stage 2.
The selector state is read in stage 4 and written at the end of stage 6, so round-robin service with ``S >= 3`` needs no bypass, which both legal sizes meet.
The stage split follows the logic depth measured at the slow corner, so that every lane stage uses 60% to 100% of the period.
Use counts from the launching register's clock pin to the capturing register's data arrival plus its setup time, over the period, and leaves out the uncertainty, clock variation and skew, which the slack counts.
An SRAM read counts from the macro's clock pin, so a macro clocked early gains slack but no use.

Release 3.0 splits each of the two step searches of the level selector over two stages.
At 6.666 ns release 2.0's lanes missed in stages 5 and 6 (104.1% and 100.8% of the period, run P27), whose compares fanned out to every slot's state and code.
The stage before the search compares the segment ends and starts with the ready time and with the ready time after one pulse width, and registers only the comparison results, and the search stage then picks the steps and their times with multiplexers.
A segment start after one and two pulse widths is its start plus ``P`` and ``2P`` wherever the segment can take a step, so one comparison of the starts selects all three times.
This holds only while MINPW is the same in every stage of the lane, which it is, because MINPW is written only while the block is idle.

The two tile crossings are not lane stages.
Each is a register-to-register wire between the levels: from the top's SRAM data register to the tile input register, and from the tile output register to the block output register in the south strip.
They cannot take lane logic, because the tile boundary must stay a registered interface on both sides so that the tile is timed and signed off alone with fixed port budgets, and because each crossing already spends most of its delay on the wire through the interface strip or across the tile's south edge.
So the stage-balance figure covers lane stages 1 to 6 and the SRAM read, and the two crossings are reported apart with their own path delay.

Register replication
~~~~~~~~~~~~~~~~~~~~

No register in a tile drives more than 32 sinks, counted after routing as the cell inputs and output ports that it reaches directly or through buffers and inverters.
A select that reaches many bits is replicated in the RTL and kept, so that synthesis does not merge the copies, and each copy drives its own group of loads.
The replicated selects are the slot and valid tags of the per-channel state, the comparisons by which each level search picks its steps (one copy for each group of results), the negate select of each Booth digit in the scale stage (one copy for each half of the partial product), and the remainder signs that the divider stages hand on (one copy for the upper half of the next step).
A mapped multiplexer takes its select in both polarities, so a select of ``n`` bits counts about ``2n`` sinks.
The per-channel state banks and tile output registers are clock-gated by slot, so the slot enables drive clock gates rather than flop enables.

Clock gates of the register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers are written only between firings, so each group that is written as one stands behind its own clock gate (``txpwm_clock_gate``, SCE from ``scan_mode``), and its flops carry no enable multiplexer.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``g_channel[i].u_delay_gate``, ``g_channel[i].u_apod_gate``
     - DELAY and APOD of channel i (13 and 12 flops)
     - the channel's write strobe in the commit cycle, or the core reset
   * - ``u_mask_low_gate``, ``u_mask_high_gate``
     - MASK0 and MASK1 (16 flops each)
     - the register's write strobe, or the core reset
   * - ``g_step[t].u_gate``
     - the carrier step copy of tile t (8 flops)
     - the STEP write strobe, or the core reset
   * - ``u_min_pulse_gate``
     - MINPW (6 flops)
     - the MINPW write strobe, or the core reset
   * - ``u_select_gate``
     - the registered channel selects of DELAY and APOD (64 flops)
     - ``access``, the cycle in which the bridge presents an access
   * - ``g_table_half[h].u_gate``
     - the table read gather of one half (30 flops)
     - the read pipeline's stage before the answer

These registers take the synchronous core reset, so each configuration enable includes the reset term: a gate that stayed closed through the reset would leave the old value.
Each enable is the strobe of the commit cycle itself, so a write in the strobe-accept cycle loads at the same edge as before and reaches that firing.
The channel selects and the gather have no reset, because they are used only in the cycle after they load.
CTRL is a single flop and stays on ``clk``, since its gate would cost as much as it saves.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous.
The only crossing is the APB bridge: a four-phase request and acknowledge with two-flop synchronizers each way, and the held address, data and direction qualified by the synchronized request.
A synchronized copy of the core's ready state goes to the APB side.

Release 3.0 is timed with ``clk`` at 6.666 ns (150.0 MHz) and ``pclk`` at 20 ns.
Every figure given in core cycles is the same as in the releases timed at 7.407 ns, so the block also serves a chip that clocks it at 135 MHz.
At 150 MHz ``pclk`` is 3.0003 core cycles, and its phase against ``clk`` moves by 2 ps a ``pclk`` cycle.
The crossing takes any phase, since every signal that it passes is a level held until the other side acknowledges it.

Core reset ``rst_n``
~~~~~~~~~~~~~~~~~~~~

``rst_n`` has two derived forms in the top:

- an asynchronous-assert, synchronous-release reset (two-flop synchronizer) for the tiles, the output bank and the core ready flag;
- a fully synchronous reset (two synchronizer flops, no asynchronous clear) for every register that feeds an SRAM input directly or through logic: sequencer, table port, register file, SRAM wrappers and the core side of the bridge. A third stage of four register copies fans it out, one copy each for the bridge and register file, the sequencer and each SRAM row.

The second form keeps the SRAM inputs changing only at clock edges, so a reset during a firing cannot disturb the SRAM array, and the tables are kept.
Each tile re-times its reset through its own two-flop reset pipeline.
In scan mode the synchronizers and every tile's reset pipeline are bypassed, so a scan flop in them never resets logic during shift.

A core reset alone clears the sequencer, the register file (every register to 0, so the block is disabled), the lanes and the output bank, and it ends a firing: ``tx_code`` clears at once, and the registers that take the synchronous form clear at the fourth ``clk`` edge of the reset.
The SRAM contents are kept.
An APB transfer in flight is ended as the interface description gives, and the APB side refuses new transfers with PSLVERR until it sees the core ready again.

APB reset ``preset_n``
~~~~~~~~~~~~~~~~~~~~~~

``preset_n`` clears the APB side of the bridge, asynchronously, and holds PREADY low.
The held address, write data and direction registers are not reset, because the core side may still be sampling them.
They load only when a new request starts with the acknowledge seen idle.
An APB reset alone leaves a firing running and the core registers unchanged.
After its own reset each side waits until the other side's handshake level is idle before it starts or accepts a new transfer.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 8 ``clk`` cycles and 4 ``pclk`` cycles
     - two synchronizer stages, the synchronous form's three stages, the tile pipeline's two stages, and the ready flag's two-flop path into ``pclk``
   * - ``preset_n``
     - 4 ``pclk`` cycles and 12 ``clk`` cycles
     - an access that the core took before the fall must be answered, and its acknowledge dropped, before the APB side can start a transfer

Clock distribution of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ``clk`` reaches the four tile pins through a trunk and a two-level H-tree of fixed buffers, and the top's own registers through a leaf tree under a root in each region.
The ``clk`` pin stands on the north edge at x = 1504.80 um, over the gap between SRAM columns 3 and 4, with ``rst_n``, ``pclk`` and ``preset_n`` beside it and no other pin within 1490 to 1530 um.

Each tile's ``clk`` pin lies on its north edge, 368.16 um from its west edge, so the pins stand at x = 372.96, 1127.52, 1882.08 and 2636.64 um.
Each first-level point lies midway between the pins of its two tiles (x = 750.24 and 2259.36 um, inside the channels between tiles 0 and 1 and between tiles 2 and 3), and the root lies midway between the first-level points (x = 1504.80 um).
Every tile pin is therefore 754.56 um of H-tree and 377.28 um of branch from the root, behind the same five buffer stages from the pin.

.. list-table:: Trunk and H-tree, placed by ``flow/txpwm/cts.tcl`` at the points of ``flow/txpwm/clock_plan.tcl``
   :header-rows: 1

   * - Cell
     - Point (um)
     - Drives
   * - ``clock_trunk``, ``sg13g2_buf_16``
     - 1504.80, 1188.18 (north strip)
     - the trunk down the gap between SRAM columns 3 and 4
   * - ``clock_root``, ``sg13g2_buf_16``
     - 1504.80, 834.54 (interface strip)
     - both first-level branches
   * - ``clock_branch_west``, ``clock_branch_east``, ``sg13g2_buf_16``
     - 750.24 and 2259.36, 834.54
     - two taps and a bank feed each
   * - ``clock_tap_0`` to ``clock_tap_3``, ``sg13g2_buf_16``
     - each tile pin's x, 792.12
     - the tile's pin buffer and the delay stages of its north strip, interface strip and SRAM column pair
   * - ``clock_tile_0`` to ``clock_tile_3``, ``sg13g2_buf_8``
     - each tile pin's x, 786.24
     - the tile's ``clk`` pin
   * - ``clock_bank_feed_west``, ``clock_bank_feed_east``, ``sg13g2_buf_16``
     - 750.24 and 2259.36, 834.54
     - the feed down the channel between the two tiles of that side
   * - ``clock_bank_west``, ``clock_bank_east``, ``sg13g2_buf_16``
     - 750.24 and 2259.36, 23.94 (south strip)
     - the roots of the output bank's quarters below those two tiles

The tap drives the tile pin through a buffer of its own, so that the tap's net feeds only buffers.
The global router keeps such nets on the clock layers, Metal4 and Metal5, and a net into a register clock pin, which the tile's view makes of the tile pin, on the signal layers.
The trunk, root, branch and tap nets carry a non-default rule of double width and double spacing on Metal4 and Metal5.
The central channel carries no clock, and each half of the output bank is the mirror image of the other.

The sinks of the top fall into 16 regions: above each tile its north strip, its interface strip with the gaps between SRAM columns, and its SRAM column pair (both SRAMs and their data registers), and below each tile a quarter of the output bank (eight channels with their clock gates and the bank's slot registers there).
A region's root (``clock_region_NAME``, ``sg13g2_buf_8``) is placed by script, and the tree builder adds the leaf tree under it of ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with at most 8 sinks a leaf (Liberty's fanout limit) within 60 um.
The north strip is split at the same band edges as the interface strip, because one leaf tree across the whole strip was 2.05 ns deep at the slow corner (run P22).
Every net behind a clock gate gets its own leaf tree, which the builder does not balance against the others.

The register file's clock gates take roots of their own, because their registers sit a gate and a leaf tree below the gate's clock pin.
The gates of each tile band hang from that tile's tap, and the gates of the table gathers and of the channel selects, whose 30 and 64 registers each spread over the strip, from the first-level branch of their side, a buffer stage earlier.
Each of these roots stands beside the tap or branch that feeds it, so that the tap or branch drives only a short wire and the four tile pins see the same load, and one delay cell ahead of it brings the gated registers to their strip's registers (run P31).

A register that exchanges data with a tile must be clocked about when the tile's registers are, which is the tile pin's arrival plus the tile's own insertion.
In release 3.0 the tile's own insertion is 1.04 to 1.28 ns at the slow corner in its timing view, 0.1 ns more than release 2.0's 0.95 to 1.15 ns, because the lanes' retiming moved registers and the tile's tree now takes leaf buffers of ``sg13g2_buf_4``.
With the tile pins at about 1.05 ns, the tile registers' mean arrival is 2.21 ns.
Each region root above a tile therefore hangs from its tile's tap through a delay stage of ``sg13g2_dlygate4sd1_1`` cells, about 0.25 ns each at the slow corner with a root buffer as load.
Its count is the tile registers' mean arrival less the root's own arrival without a stage (about 1.0 ns) and the region's leaf depth, in cells of 0.25 ns, rounded and taken down at a half.
The leaf depths come from a trial of run P31 at the slow corner on placement estimates after the tree.

.. list-table:: Delay stages of release 3.0 (``clock_delay_stages`` in ``flow/txpwm/clock_plan.tcl``)
   :header-rows: 1

   * - Regions
     - Leaf depth below the root (ns)
     - Delay cells (release 2.0)
     - Registers' mean arrival (ns), run P31 trial
   * - North strips above tiles 0 and 3
     - 0.54 to 0.56
     - 3 (2)
     - 2.25 to 2.27
   * - North strips above tiles 1 and 2
     - 0.59
     - 1 (1)
     - 1.88 to 1.90
   * - Interface strip above tile 0
     - 0.63
     - 2 (2)
     - 2.13
   * - Interface strips above tiles 1 to 3
     - 0.62 to 0.77
     - 2 (1)
     - 2.13 to 2.29
   * - SRAM column pairs
     - about 0.7 to the data registers
     - 2 (2)
     - 2.10 to 2.16
   * - Register file gate roots
     - the gate and its leaf tree
     - 1 (none in release 2.0)
     - gated registers 2.16 to 2.35
   * - Output bank quarters
     - from the bank feeds
     - 0 (0)
     - 1.99 to 2.04 (output registers)

The north strips above the middle tiles keep one cell, because their registers exchange no data with a tile, and the lower mean keeps the top's insertion clear of its limit.
The trial's placement estimates read the arrivals about 0.2 ns later than the routed top's extracted wires, so the table below, from the routed top, is lower throughout.
The output bank's quarters hang from the first-level points, and their gated leaf trees put the output registers within 0.05 ns of each other at placement, about when the tile registers that launch the codes are clocked.

.. list-table:: ``clk`` arrival at the slow corner, routed top of run P33
   :header-rows: 1

   * - Sinks
     - Arrival (ns)
   * - Tile ``clk`` pins
     - 0.853 to 0.889
   * - Tile registers, pin plus the tile's insertion
     - 1.888 to 2.172 (mean 2.028), from the tile's timing view
   * - Mean over the top's registers, those behind the register file's gates included
     - 1.883, at most 2.20 by the own check in ``make signoff``

Each SRAM's data registers stand in the rows in front of its data pins (Floorplan), so the read from the macro's clock pin fits the period by itself, and the macro needs no designed early clock.
The column's tree clocks the SRAMs about 0.14 ns before their data registers, which the read keeps as slack.
The registers behind the register file's gates are clocked, on the mean, within 0.19 ns of their strips' other registers at slow, where release 2.0 clocked them up to 0.8 ns late, with the MASK0 and MASK1 registers the exception at 0.37 ns (``scripts/gated_registers.tcl``, run P33).
The paths from and to those two registers have at least +1.675 ns of setup at slow and +0.055 ns of hold at fast, against the top's worst of +0.058 and +0.048 ns, so their late clock limits no path.
The channel selects, within 0.19 ns, launch the top's worst setup path, to the read gather of APOD.
Sign-off's figures are in the integration notes (Clocks).

Floorplan
---------

The floorplan follows the data flow from north to south.

.. list-table::
   :header-rows: 1

   * - Region, north to south
     - Contents
   * - North strip
     - pins, APB bridge, register file, sequencer, waveform SRAM interface
   * - SRAM row A
     - 8 waveform SRAMs, mirrored (MX) so that their pins face north
   * - SRAM row B
     - 8 carrier SRAMs in R0, pins facing south
   * - Interface strip
     - SRAM data registers, tag alignment, tile input drivers
   * - Tiles
     - 4 tiles, west to east, with channels of at most 30 um between them
   * - South strip
     - block output registers and ``tx_code`` pins

Each lane's two SRAMs stand in a column above the lane.
The tile outline follows from 58% utilization of its routed cells, and the die from the tiles, SRAM rows and strips, at about 2.5:1.
The tile's core was sized at 51.5% of its cells after the scan swap, because port buffers, timing repair and the clock tree add about 12% to the cell area before the tile is routed.
For a tile die of area ``A`` and width ``w``, the top is ``4w + 99.6`` um wide (three 30 um channels and two 4.8 um margins) and ``A/w + 470.08`` um high (the strips and SRAM rows), and setting the width to 2.5 times the height gives a quadratic in ``w``.
The result was snapped to the site and row grid and frozen at RTL freeze.

The floorplan stages of both levels lay out these frozen sizes as fixed numbers, and the pins follow from them.
Since release 2.0 the top's ``clk``, ``pclk`` and reset pins stand at the die's centre above the root of its clock H-tree (Clock distribution of the top), and the other north pins keep out of x = 1490 to 1530 um.
Since release 3.0 each tile chain's ``scan_out`` port stands on the north edge straight above the tile's own ``scan_out`` pin, as the ``scan_in`` ports stand above theirs, because a port that the stitching drives has no load at the floorplan and the pin placer put them at the die's west corner, 2.6 mm from tile 3 (run P28).

Since release 3.0 each SRAM's data registers, and the zero-forcing gates ahead of them, stand in the rows in front of its data pins, beyond the two rows of its tie cells.
``flow/txpwm/sram_registers.tcl`` finds them after global placement from each ``A_DOUT`` pin's load, puts the gates in the first free row and the registers in the two rows beyond, alternating because the pins stand closer than a register's width, and the detailed placer legalizes them.
Global placement had left some of them in the channels between SRAM columns, up to 300 um from their pins.
Each stage prints the utilization of its rows and stops when the netlist no longer fits: the tile above 60% at floorplan (51.5% at freeze, and the tree and repair added 6.2 points up to routing), and the top above 40% of its strips' rows (32.0% at freeze, 52.2% after routing).

.. list-table:: Outline at RTL freeze (run P4)
   :header-rows: 1

   * - Item
     - Size (um)
   * - North strip
     - 100 high
   * - SRAM rows A and B
     - 2 x 118.78 high, 2.52 apart
   * - Interface strip
     - 80 high
   * - Tiles
     - 4 x 724.80 wide, 729.54 high (528,771 um2 each), 57.7% utilization after routing in release 2.0, 53.4% in release 3.0 and 56.2% with the replicated selects (run P35)
   * - Channels between tiles
     - 29.76 wide
   * - South strip
     - 50 high
   * - Die
     - 2998.08 x 1198.26 (3,592,480 um2), 2.50:1

The strips are taller than the plan's first estimate (70, 55 and 45 um), because the top's first synthesis gave about 12,200 logic cells, not 9,000, and its SRAM test pins need tie cells outside the SRAM halos.

Size parameter
~~~~~~~~~~~~~~

The first synthesis gave 19,404 logic cells per tile and 12,196 in the top, buffers aside, with ``LANES_PER_TILE = 2``.
``LANES_PER_TILE`` stays at 2.
With 1 the tile would hold about half the cells, far below the estimate of 17,400, and the block would have four lanes with eight slots each, which halves the rate to 4 intervals per cycle (0.54 G channel-intervals per second) against the 1.08 G that the function needs.
The tile has its signals on Metal1 to Metal4 and its grid on Metal5.
The top routes signals on Metal1 to Metal5, has its grid on Metal5 and TopMetal1, and leaves TopMetal2 to the chip.

Power
-----

Power is sign-off's figure at the typical corner, with the activity of the testbench's sustained workload (run ``test=workload``, whole run) and each tile counted at its own sign-off figure.
The tile takes 16.82 mW, so the four tiles take 67.28 mW of the top's power.
Release 2.0 holds the top to at most 100.0 mW, a goal of its sign-off, against release 1.1's 105.8 mW.
Release 3.0 keeps that goal and adds one on energy: the top's power at the workload times the period, over the 8 channel-intervals of a cycle, at most release 2.0's 83.92 pJ a channel-interval (90.635 mW x 7.407 ns / 8).
Its workload runs with ``clk`` at 6.666 ns, so data nets toggle as often per second as they do at 150 MHz.

Release 1.1's breakdown by unit (run P21) put 18.8 mW of the top's own 38.5 mW in its clock tree, built of ``sg13g2_buf_16`` at every level, and 4.9 mW in the configuration registers, clocked in every cycle though written only between firings.
Release 2.0 therefore gates those registers and builds the top's clock distribution by script, with leaf trees of smaller buffers and no delay-buffer loops.
Run P26 signed release 2.0 off at 90.6 mW: the four tiles and 16 SRAMs take 67.7 mW, the clock network 10.7 mW, the registers 9.8 mW and the other logic 2.4 mW.
The configuration registers take 0.15 mW and their 74 clock gates another 0.15 mW, and the leaf trees of ``sg13g2_buf_8`` 9.5 mW of the clock network.

At 150 MHz the same trees would have taken the top to about 100.7 mW, so release 3.0 recovers the energy in the clock trees before any logic is upsized.
The tile's tree keeps its leaves at ``sg13g2_buf_4`` and the levels above at ``sg13g2_buf_8``, with no dummy loads, where the stock tree used 403 ``sg13g2_buf_8``, 136 ``sg13g2_buf_16`` and 209 dummy loads; this saves about a third of the tree's power at the same insertion (run P30).
The top's leaf trees were given leaf buffers of ``sg13g2_buf_4`` in the same way, but the builder took them for only 32 of its 901 buffers, so the top's trees stay almost all ``sg13g2_buf_8`` (10.2 mW at 150 MHz, run P33).
Run P33 signed release 3.0 off at 91.7 mW, 76.4 pJ a channel-interval: each tile takes 16.36 mW, and the top's clock network 12.1 mW, its registers 10.9 mW and its other logic 2.8 mW.
