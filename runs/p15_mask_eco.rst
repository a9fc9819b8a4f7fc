P15: the transmit channel mask as an ECO on release 1.0's routed top
=====================================================================

Release 1.1 adds MASK0 and MASK1 (change M1) to release 1.0's routed top, ``build/txpwm/6_final.odb`` of run P13, as a scripted ECO.
The runs below were made at commits c50b929 to 7b924fc on 6 threads, each with the same functional patch and each from the released database, on a machine shared with other jobs.
The ECO's targets were set in ``signoff/txpwm_mask.toml`` at commit 6e8939e, before the first of them (eco/mask/README.rst, ECO targets).

The functional patch
--------------------

``flow/txpwm_mask/cone_patch.py`` compared the released final netlist with the patched RTL as synthesized by the release's own synthesis, and proved every register, macro input and port equal or changed with z3:

::

    cone_patch: matched 2958 registers, 32 new
    cone_patch: checked 8534 macro inputs, output ports and register controls, 0 changed
    cone_patch: registers: 2925 proved equal, 33 changed, 0 undecided (taken as changed)
    cone_patch: copied 327 cells; cut points: 133 proved (27 inverted), 1128 rejected, 0 undecided
    cone_patch: removed 78 cells and 78 nets, moved 3 antenna diodes
    cone_patch: self-check: 2990 registers and 8598 points proved, 0 failures

A first version of the register file decoded the mask addresses into the release registers' decode, which changed 47 registers, among them ``enable``, ``overrun_q``, ``rbsel_q`` and ``aborted_q`` in states that no access reaches, and copied 416 cells.
The mask's decode, refusal and read now stand apart from the release registers' (``eco/mask/mask.patch``), so only the 32 mask flops, the answer registers (``response_error``, ``response_rdata[15:0]``) and the 16 valid and first tag registers of the sequencer take new logic.
Synthesis rebuilt the read multiplexer in its own way, so most of the copied cells serve ``response_rdata``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - What stopped it, or the result
     - Cause and fix
   * - 1, 2
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net eco_mask_n317`` in the repair
     - Every released cell and net was held (``dont_touch``), and the repair cannot put a buffer in front of a held cell's pin. The rewired tag registers, the released nets whose pins the patch changes and the cells on those nets are now left free.
   * - 3
     - ``Signal 11`` in ``grt::RepairAntennas::setDiodeLoc`` at the detailed route's antenna round
     - The patch removed diodes ``ANTENNA_18``, ``ANTENNA_25`` and ``ANTENNA_68``. The repair names new diodes from the first free ``ANTENNA_`` index, so its second diode took an existing name, and its null instance crashed it. Each of the three guarded a tag register's D pin that the patch rewires, so it now moves with that pin to the new net and keeps its place.
   * - 4
     - final slow setup -1.758 ns (``response_rdata[2]``), fast hold +0.008 ns; the GDS step found no top cell ``txpwm_mask``; Yosys refused a cell and a net both named ``eco_mask_scan_hold_0``
     - The new flops were placed at the centroid of all their pins, and each mask bit runs to its lane across the die, so the flops and the read logic beside them were pulled 300 um away from the register file. New flops are now placed by their inputs, and the new paths are repaired once more after legalization. The GDS takes the design name apart from the folder, and the delayed scan net has a name of its own.
   * - 5, 6
     - final slow setup -1.211 ns (``g_lane[4].first_address_q``), fast hold -0.053 ns on the scan hop from a new flop into ``g_lane[3].u_wave_sram.data[4]``; the stage's own estimate had read +0.264 ns and +0.151 ns
     - In the full strip around the register file the legalizer moved new cells 46 um on average and up to 352 um, and the routed new nets came out up to three times the capacitance that placement estimated (0.15 pF on a ``nor3_1``). ``flow/txpwm_mask/eco_repair.tcl`` now repairs the new paths again on the extracted wires of the routed ECO, with the release held, and routes the nets that it changes.
   * - 7 to 9
     - ``RSZ-3006`` and ``[ERROR ODB-0372] Attempt to disconnect iterm _19668_/D of dont_touch net net5137`` in the new repair; then final slow setup -0.145 ns, and one released cell (``_13998_``, ``inv_1`` to ``inv_2``) resized and moved
     - The cells on the new nets (chain flops after the new scan flops, the moved diodes) are freed as in the ECO stage, and pin swaps, clones and buffer removal are left out. The setup margin is 0.3 ns, since only new paths take it, and a released cell that the repair resizes gets its released master back.
   * - 10
     - met in the flow's extracted timing: slow setup +0.027 ns, fast hold +0.048 ns; 0 DRC and 0 antenna nets in the router's check
     - the ECO'd top of release 1.1

Clock and scan
--------------

The four new leaf buffers (``sg13g2_buf_16``, the master of the register file's leaves) drive 8 mask flops each, from branches that then drive 5 to 7 loads.
The detailed route's antenna repair put two diodes on the net of ``eco_mask_clock_leaf_3`` as well, so that net has 10 pins, and sign-off's fanout check passed on it.
At the end of run 10 the new flops' clock arrives at 2.588 to 2.807 ns at slow and 1.006 to 1.106 ns at fast, within the register file's 2.584 to 2.823 ns at slow, and at fast within its 1.021 to 1.134 ns but for the earliest leaf, 15 ps ahead.
The 32 flops were stitched in after the nearest flops of the clk chains, which made chain 17 748 flops long (727 before) and chain 18 737 (726 before).
