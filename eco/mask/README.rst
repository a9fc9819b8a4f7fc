Change M1: transmit channel mask
================================

Release 1.1 adds a per-channel transmit mask to release 1.0, as an ECO on release 1.0's routed top level.
A masked channel sends the idle code (``valid`` low) in every cycle of a firing, so that its driver stays idle.
This keeps elements outside the transmit aperture, or elements found faulty, idle through a firing without rewriting APOD, since a channel with APOD 0 still plays its firing with valid codes at level 2 and keeps its driver enabled.

Two core-domain registers hold the mask:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
   * - 0x014
     - MASK0
     - 15:0, bit ``c`` masks channel ``c`` (0 to 15)
     - RW
     - 0 on ``rst_n``
   * - 0x018
     - MASK1
     - 15:0, bit ``c`` masks channel ``16 + c``
     - RW
     - 0 on ``rst_n``

The APB bridge carries write and read data bits 15:0 only, so the mask is two 16-bit registers and the bridge and the ``pclk`` domain are unchanged.
Both are configuration registers like DELAY and APOD.
The function is given in the interface description (Tethys-TXPWM interface, Registers) and in the specification (Tethys-TXPWM specification, Transmit channel mask).

The patch
---------

``mask.patch`` holds every source change of release 1.1: the RTL of the register file, the sequencer and the top, and the bench, the reference model and its tests.
Release 1.0's files in the checkout stay as they are, so that ``make`` still rebuilds release 1.0's databases and signs them off as before.
``make mask-src`` copies the checkout into ``build/txpwm_mask/src`` and applies the patch there, and ``design_json.py`` writes ``build/txpwm_mask/design.json``, which names the copy's files from the top of the checkout for sign-off.

In the register file, MASK0 and MASK1 are decoded in the commit cycle from the held access address, so the change adds exactly the 32 mask flops.
The sequencer ANDs each lane's ``active`` with the inverted mask bit of the lane's slot at the address stage, so only the valid and first tags of a masked slot are held low, while ``pending``, and so busy and the drain count, are unchanged.
