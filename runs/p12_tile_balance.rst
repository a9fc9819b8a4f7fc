P12: tiles balanced against the output bank, and a full reroute that lost hold
================================================================================

``make signoff`` from a clean checkout of commit 5d64f76 with an empty ``build/``, on 8 threads, with ``SIGNOFF_RECORD=1``.
It added two changes to the clock tree stage of the top, from the buffer census of run P7, and the margin comments measured in run P11.

Cause
-----

Run P7 found that about 1,400 of the top's 2,041 hold buffers sat on the bare wires from the tile code registers to the output bank.
The tree builder balances the bank's 32 clock gates against the tile registers, so the bank registers behind the gates capture a gated branch later, and the placement estimate of the clock wires made that skew 0.37 ns larger than extraction at the fast corner.

Fix
---

- The top's estimates take Metal4's figures for clock wires (``set_level_rc``), which read P6's routed tree within 0.1 ns of extraction.
- After the SRAM data register balancing, ``flow/txpwm/cts.tcl`` delays each tile's clock pin by one ``sg13g2_buf_8`` a round until its codes reach the output bank with 0.06 ns of hold at the fast corner, and stops before the tile inputs' own hold falls under 0.12 ns:

::

    FIGURE tile 0 clock balance round 4: hold 0.066 ns out, 0.125 ns in at the fast corner
    FIGURE tile 1 clock balance round 5: hold 0.092 ns out, 0.128 ns in at the fast corner
    FIGURE tile 2 clock balance round 4: hold 0.098 ns out, 0.142 ns in at the fast corner
    FIGURE tile 3 clock balance round 4: hold 0.061 ns out, 0.134 ns in at the fast corner

.. list-table:: Top buffers by purpose (``scripts/buffer_census.tcl`` on each final database)
   :header-rows: 1

   * - Run
     - Hold repair cells
     - Clock tree and balancing cells
     - All buffers and delay cells
     - Buffer area (um2)
   * - P6
     - 2,041
     - 1,166
     - 6,958
     - 110,043
   * - P11, sign-off's corner models
     - 1,478
     - 1,211
     - 6,433
     - 106,159
   * - P12, tiles balanced
     - 1,096
     - 1,130
     - 5,971
     - 99,061

Result
------

The tile came out as in P11 and passed sign-off whole.
The top reached its ECO with setup and hold met on the extracted wires, but the ECO's full reroute lost the hold that its repair had gained:

.. list-table:: Top, worst slack after each step (ns)
   :header-rows: 1

   * - Step
     - Setup, slow
     - Hold, fast
   * - Clock tree stage, repaired
     - +0.286
     - +0.044
   * - Global route, repaired
     - +0.076
     - +0.046
   * - Detailed route, extracted
     - +0.228
     - +0.023
   * - ECO, repaired
     - +0.228
     - +0.081
   * - ECO, full global route again
     - +0.052
     - -0.190
   * - Final, extracted
     - +0.231
     - -0.002

A hold miss of 2 ps at the fast corner fails sign-off, so the run is not signed off.
Its cause is the full reroute, which moved the wires of nets that the repair had not touched.
Run P8 showed on P6's routed top that the ECO can route only the nets that it changes and keep every other wire, with no slack lost between the repair and the final database.
That ECO, with setup and hold margins of 0.05 ns on sign-off's extraction, went into the next run (P13).
