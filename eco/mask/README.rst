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

``mask_patch.sv`` gives the same change once more as the logic that the ECO adds to the released netlist, with the release's own nets as its inputs (Functional patch of the mask ECO, Patch logic).
It is not part of the RTL: the bench and sign-off read the patched copy, and the ECO's netlist is proved equal to that copy's synthesis.

The ECO stage
-------------

The ECO is made on release 1.0's routed top, ``build/txpwm/6_final.odb``, by the stages under ``flow/txpwm_mask``:

1. ``make mask-synth`` synthesizes the patched copy with the release's own synthesis.
2. ``make mask-patch`` synthesizes the patch logic of ``mask_patch.sv``, which is written against the release's own nets, adds it to the released final netlist, and runs ``flow/txpwm_mask/cone_patch.py``. That script copies the fan-in cones of the changed registers from this target netlist into the released netlist, cut wherever z3 proves a net equal to one that the released netlist already has, and proves the result equal both to the target and to the patched RTL as the release's synthesis builds it (``build/txpwm_mask/1_synth.v``) before it writes ``build/txpwm_mask/patch.json``.
3. The ECO stages apply the patch to the routed database, place and clock the new cells, stitch the new scan flops, repair the new paths, route the changed nets, give the released wires that the route moved back wherever they still fit, and write the final database, GDS and parasitics.

The tiles' GDS, LEF and Liberty are reused as they are.

ECO targets
-----------

The sign-off configuration ``signoff/txpwm_mask.toml`` bounds the figures of its frozen check.
The bounds were set before the first ECO run, from the functional patch of the released netlist (``build/txpwm_mask/patch_report.txt``) and from the top's timing ECO of run P8 (Runs, P8), which added 36 repair cells (3 slew and capacitance buffers and 33 hold buffers) and moved 8 neighbouring nets that it had not changed.
Fill cells are not counted by the frozen check.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Figure
     - Bound
     - Derivation
   * - cells_added
     - 426
     - The patch's 327 cells (295 gates and 32 tie cells) and 32 registers, 4 clock leaf buffers for 32 flops at 8 sinks each, 36 repair and hold cells as in run P8, 23 fanout buffers for the patch's nets with more than 8 loads (three new nets and one existing net gain 32 loads each, and further nets 10 to 12), and 4 antenna diodes, the count of the one antenna round of the top's full routes (run P6)
   * - cells_removed
     - 81
     - The 81 cells that the patch leaves without a load: 67 gates, 4 inverters, 7 buffers and 3 antenna diodes of the released read, refusal and tag logic. The repair holds every released cell, so it removes none.
   * - cells_resized
     - 0
     - Every released cell is held (``dont_touch``) while the new paths are repaired.
   * - cells_moved
     - 0
     - Every released cell is locked while the new cells are legalized.
   * - nets_rerouted
     - 324
     - The 201 released nets whose pins the patch changes and the 78 nets that it removes, 32 scan nets at most (one for each new flop, where it is stitched in), the scan enable net, 4 clock branch nets that take the new leaf buffers, and 8 neighbouring nets as in run P8

The bound on removed cells counts three antenna diodes that the first version of the patch removed.
Each guarded the D pin of a tag register that the patch rewires, and their gaps in the diode numbering crashed the detailed route's antenna repair, so the patch now moves them to the new net of that pin (run P15) and removes 78 cells.
The bound on rerouted nets was derived from the released nets alone, but sign-off's figure counts every net routed anew against the start, the ECO's new nets among them.
Run P15 measured 1,062 with the patch taken from the patched RTL's synthesis.
Run P18 measured 396 with the patch logic, which adds 181 nets and changes the pins of 99 released ones, and with the released wires given back wherever they still fit.
Run P19 routed the changed nets with every other released wire held, freeing only the 47 held nets that the router's remaining violations named, and run P20 measured 320, within the bound, which was not changed.

Results
-------

Run P15 made the first ECO and run P16 signed it off. Run P17 made the ECO with the patch logic, and run P18 signed it off with ``make signoff``, one target open. Run P19 routed it with the released wires held, and run P20 signed it off in full.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Run P15
     - Run P18
     - Run P20
   * - cells_added
     - 426
     - 410
     - 181 (129 patch cells, 32 flops, 4 clock leaves, 15 repair buffers, 1 scan hold cell); the ECO also added 70 antenna diodes, which the frozen check leaves out
     - 181, as in run P18; the ECO also added 166 antenna diodes, 134 of them on ``scan_en``
   * - cells_removed
     - 81
     - 78
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 324
     - 1,062 (open)
     - 396 (open)
     - 320
