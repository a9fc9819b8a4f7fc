Tethys-TXPWM interface
======================

This is what you see at the ports and registers of ``txpwm``.
The function behind the edge codes is in the specification (Tethys-TXPWM specification, Function).
Releases 2.0 and 3.0 have the ports, registers and port timing of release 1.1, so where this description says release 1.1 it holds for them too.
Their configuration registers stand behind clock gates, which change neither the cycle in which a write takes effect nor any read.
Release 3.0 runs ``clk`` at up to 150 MHz, where the earlier releases ran at up to 135 MHz.
Every latency and wait below that counts core or APB cycles is the same in every release, so a chip can clock release 3.0 at 135 MHz as it clocked release 2.0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, at most 150 MHz (135 MHz before release 3.0)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 50 MHz
   * - ``preset_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``fire``
     - in
     - 1
     - ``clk``
     - fire strobe from the chip sequencer, acted on at its rising edge
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with PREADY of a read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - transfer done; low while ``preset_n`` is low
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer refused, valid with PREADY
   * - ``tx_code``
     - out
     - 608
     - ``clk``
     - edge code of channel ``c`` on bits ``19*c+18`` to ``19*c``
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - 
     - scan mode: clock gates forced on, reset synchronizers bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21 each
     - 
     - chains 0 to 15 in the tiles (tile ``t`` has chains ``4t`` to ``4t+3``), 16 to 19 in the top's ``clk`` domain, 20 in the ``pclk`` domain

Hold ``scan_en`` and ``scan_mode`` at 0 in functional use.

Registers
---------

Every access is a 32-bit word. Unused bits read 0 and are ignored on write.
Every register resets to 0 on ``rst_n``.
The table applies to releases 1.0 and 1.1, except MASK0 and MASK1, which release 1.1 adds.
In release 1.0 their addresses are unmapped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Description
   * - 0x000
     - CTRL
     - 0 enable, 1 abort
     - RW, W1
     - enable allows the fire strobe; writing 1 to abort ends a firing and reads 0
   * - 0x004
     - STATUS
     - 0 busy, 1 overrun
     - RO, W1C
     - busy during a firing; overrun is set by a fire strobe while busy
   * - 0x008
     - STEP
     - 7:0
     - RW
     - carrier table entries per interval
   * - 0x00C
     - MINPW
     - 5:0
     - RW
     - minimum pulse width in 1/64 interval units
   * - 0x010
     - RBSEL
     - 2:0 (1:0 with ``LANES_PER_TILE`` = 1)
     - RW
     - lane whose SRAMs answer table reads
   * - 0x014
     - MASK0
     - 15:0
     - RW
     - release 1.1: bit ``c`` masks channel ``c``, ``c`` = 0 to 15
   * - 0x018
     - MASK1
     - 15:0
     - RW
     - release 1.1: bit ``c`` masks channel ``16 + c``, ``c`` = 0 to 15
   * - 0x100 + 4c
     - DELAY[c]
     - 12:0
     - RW
     - focusing delay of channel ``c`` in core cycles, ``c`` = 0 to 31
   * - 0x200 + 4c
     - APOD[c]
     - 11:0
     - RW
     - apodization of channel ``c``, unsigned Q0.12
   * - 0x400 + 4i
     - WAVE[i]
     - 15:0
     - RW
     - waveform word ``i`` (signed Q1.15), written to every lane's SRAM
   * - 0x800 + 4i
     - CARRIER[i]
     - 13:0
     - RW
     - carrier word ``i``, written to every lane's SRAM

An address outside this map ends with PSLVERR and has no effect.
A read of CTRL returns enable in bit 0 and 0 in bit 1.

A masked channel sends the zero code in every cycle of a firing, its lead-in and tail included, so that its driver stays idle.
APOD[c] = 0 does not do this, since the channel then still sends valid codes at level 2.
Every unmasked channel sends exactly the codes of release 1.0, and the firing's timing, STATUS and abort do not depend on the masks, even with all 32 channels masked.
A masked channel's state is left as it was, and its next unmasked firing starts with a first interval, which clears it.

Normal operation
----------------

You load both tables, DELAY, APOD, STEP and MINPW (and in release 1.1 MASK0 and MASK1) while the block is idle, set CTRL.enable, and raise ``fire``.
STATUS.busy reads 1 from the cycle after the strobe is accepted until the last channel's tail has left ``tx_code``.
Each channel then sends one code every four core cycles, and the zero code before and after its firing.
The timing of each code is given in the specification (Sequencer and timing of the output).

A transfer takes at least two ``pclk`` cycles of wait state, because every access, register reads included, passes the clock crossing.
A transfer refused while the APB side sees the core in reset takes one.
A read of a DELAY or APOD register takes one core cycle more than other register reads, and a table read five more.
PRDATA and PSLVERR keep the values of the last completed transfer until the next transfer completes, and both are 0 after ``preset_n``.
PRDATA is 0 for a write and for a refused transfer.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``fire`` rises while CTRL.enable is 0
     - ignored; no status change
   * - ``fire`` rises while busy and CTRL.enable is 1
     - ignored; STATUS.overrun is set
   * - ``fire`` rises while busy and CTRL.enable is 0
     - ignored; STATUS.overrun is not set, because a disabled block ignores the strobe
   * - CTRL.enable written in the core cycle in which a strobe is accepted
     - the strobe is accepted; the new value governs later strobes
   * - a second write of 1 to CTRL.abort during one firing
     - no effect; the first abort count stands
   * - ``fire`` held high
     - only its rising edge counts
   * - ``fire`` rises in the core cycle in which a table, DELAY, APOD, STEP or MINPW write is performed
     - the write completes first with OKAY, and the firing uses the new value
   * - release 1.1: ``fire`` rises in the core cycle in which a MASK0 or MASK1 write is performed
     - the write completes first with OKAY, and the firing uses the new mask
   * - table, DELAY, APOD, STEP or MINPW write while busy
     - refused with PSLVERR, no effect
   * - release 1.1: MASK0 or MASK1 write while busy
     - refused with PSLVERR, no effect; the firing goes on with the mask that it started with
   * - RBSEL write while busy
     - performed, OKAY
   * - release 1.1: MASK0 or MASK1 read while busy
     - served
   * - release 1.0: any access to 0x014 or 0x018
     - refused with PSLVERR, no effect, PRDATA 0
   * - table read while busy
     - refused with PSLVERR, PRDATA 0
   * - register read while busy
     - served
   * - write of 1 to CTRL.abort while busy
     - the firing ends as the specification gives (Abort); busy falls once every channel's tail has left
   * - write of 1 to CTRL.abort while idle
     - no effect
   * - CTRL.enable cleared while busy
     - the firing goes on; only new strobes are blocked
   * - STATUS write of 1 to overrun in the core cycle in which an overrun is detected
     - the set wins, overrun stays 1
   * - ``rst_n`` low, APB transfer starts
     - refused with PSLVERR, no effect; the APB side sees the core in reset through a synchronizer
   * - ``rst_n`` falls during an APB transfer
     - the transfer ends by whichever the APB side sees first: the acknowledge gives OKAY, and the access took place (a register write is then cleared by the reset); the core reset state gives PSLVERR, and a table word may have been written, since the SRAMs keep their contents. An OKAY read returns the data that was read
   * - ``preset_n`` falls during an APB transfer
     - the transfer is abandoned on the APB side; the core performs the access fully or not at all, and the APB side starts no new transfer until the core's acknowledge is idle
   * - ``preset_n`` low
     - PREADY is 0, no transfer is accepted; a firing runs on
   * - ``rst_n`` low
     - ``tx_code`` is 0 at once; busy and every register read 0 from the fourth ``clk`` edge of the reset on (in release 1.1 MASK0 and MASK1 too); the tables keep their contents
   * - release 1.1: ``preset_n`` low while MASK0 or MASK1 is set
     - the masks keep their values, since they are core registers
   * - access in the first cycle after a reset ends
     - accepted as soon as both sides see each other out of reset and the handshake idle; the transfer waits (PREADY low) until then, or ends with PSLVERR while the core is still seen in reset

Resets
------

The minimum low time of ``rst_n`` is 8 ``clk`` cycles and 4 ``pclk`` cycles.
The minimum low time of ``preset_n`` is 4 ``pclk`` cycles and 12 ``clk`` cycles.
Both clocks must run during a reset.
