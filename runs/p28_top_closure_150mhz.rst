Runs P28 and P29: the top's paths at 6.666 ns fixed at their causes
=================================================================

Both runs took the top from synthesis to global route at 6.666 ns with release 2.0's tile views, on 4 threads, to fix the paths that baseline P27 showed near the period.

Run P28 (commit 2600e89 with ``flow/txpwm/sram_registers.tcl`` added) moves each SRAM's data registers, and the zero-forcing gates ahead of them, into the rows in front of the macro's ``A_DOUT`` pins after global placement.
The script finds them by query from each data pin (the pin's single load, and the gate's single register load where there is a gate), puts the gates in the row after the SRAM's tie cells and the registers in the two rows beyond, alternating, and leaves legalization to the next stage.
It moved 240 registers and 128 gates, the carrier SRAMs having no gate.
The SRAM output buffers of release 2.0, added at the clock stage for nets over 180 um, are gone with the long nets.

.. list-table:: Worst SRAM read at slow, global-route wires and the built tree
   :header-rows: 1

   * - Term (ns)
     - P27
     - P29
   * - ``A_CLK`` arrival
     - 1.828
     - 1.821
   * - Access, derated
     - 5.338
     - 5.337
   * - Zero-forcing gate
     - 0.614 (``nor2b_2``, 0.101 pF)
     - 0.239 (``nor2b_1``, 0.011 pF)
   * - Wire buffer
     - 0.356
     - none
   * - Data register setup
     - 0.332
     - 0.378
   * - Slack
     - +0.072
     - +0.774
   * - Stage use
     - 99.7%
     - 89.3%

The read now fits the period from the macro's own clock pin, so the macro needs no designed early clock.
Its clock still arrives about 0.14 ns before its data registers' (1.821 against 1.962 ns at slow), as the column regions' trees give it.

Run P29 added two fixes.
The tile chains' ``scan_out`` ports had stood at the die's west corner, since the ports are driven only after stitching and the pin placer had no load to pull them, so tile 3's chains ran 2.6 mm to them.
In ``func`` their budget is half a period, 3.33 ns, and they missed by 0.15 ns at the clock stage of P28.
The floorplan now places each one on the north edge straight above its tile pin, as the ``scan_in`` ports already stood, and the path left the list.
The register file's clock gates got roots of their own from each tile's tap without delay cells, since their registers sit a gate and a leaf tree below them (runs P29 to P31 tune them further, specification, Clock distribution of the top).

.. list-table:: Top at global route with repair, slow and fast
   :header-rows: 1

   * - Figure
     - P27
     - P29
   * - Setup at slow
     - +0.072 ns
     - +0.231 ns
   * - Hold at fast
     - +0.053 ns
     - +0.051 ns
   * - Worst paths
     - ``scan_out[12]`` (+0.063), SRAM read (+0.072), sequencer carrier address (+0.164), reset recovery (+0.229)
     - sequencer carrier address (+0.231), reset copy to ``first_address_q`` (+0.282), SRAM table read request (+0.304)
   * - Buffers after the clock stage
     - 4,715
     - 4,768

The sequencer's carrier address path (``lane_count_q`` to ``carrier_low_q``) closes by sizing.
It holds the slot decode of the lane count, which fans out to the four 13-bit channel delays, the index subtraction and the 4 x 8 product of the carrier address.
Selecting the slot's delay a cycle ahead would take the decode off it, but a DELAY written in the strobe-accept cycle must still reach that firing (interface description), and a select made a cycle ahead would need a new argument that it does.
That change was not attempted, and the path stays as it is.
