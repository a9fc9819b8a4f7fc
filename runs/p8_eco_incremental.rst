P8: the top's timing ECO routes only the nets it changes
========================================================

The timing ECO of the top now keeps the detailed wires of every net that its repair leaves alone, and the detailed route that follows routes only the nets whose pins changed or moved.
Both ECO variants were run on the routed top of run P6 (``build/txpwm/5_drt.odb``), each as the stages ``5_eco_grt``, ``5_eco`` and ``6_final`` on 4 threads, on a machine shared with other runs.

Cause
-----

Until this run the ECO took every signal wire off and routed the repaired netlist again in full, because ``detailed_route`` stopped on a routed database with ``DRT-1010``.
That error comes from the extraction, not from the ECO's placement, antenna diodes or fill.
``extract_parasitics`` orders the wire of every routed net for its own walk and writes it back to the database: all 22,662 routed wires were rewritten, and the router's 33,346 patch rectangles were left out.
Segments and vias keep their places.
In 1,553 nets the ordered wire turns a corner into a point with an extension, and the router reads such a turn as one diagonal segment.
A detailed route of the extracted database, with nothing else changed, stops at once:

::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(17.28, 0.42) end=(17.76, 0.84), layer Metal2 on net tx_code[0]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(134.4, 858.9) end=(134.535, 859.45), layer Metal2 on net sram_tielo_73_net

The wire of ``tx_code[0]`` as the router wrote it and as the extraction left it (database units):

::

    routed:     Metal2 (17280 420 ext 0) (17280 840) | (17280 840) (17760 840) | (17760 420) (17760 840) | ...
    extracted:  Metal1 (18720 4620) via Via1_YY (18720 420) (17760 420) (17760 840) (17280 840) (17280 420 ext 0)

The ECO with the wires of changed nets taken off, unchanged cells locked and no other correction gave 58 such lines in its detailed route.
Every net that they name was left alone by the repair, and every one is among the 1,553.

A detailed route of the unextracted ``5_drt.odb`` reads its wires without error, but routes the clock nets again.
Read back, the pin vias of the nets with the clock tree's non-default rule (``CTS_NDR_0``, double spacing) break that spacing to the rails, although the router laid them so:

::

    [INFO DRT-0199]   Number of violations = 167.
    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_u_output_bank.g_channel\[3\].gated_clk
        bbox = (325.4800, 25.4750) - (325.7300, 25.7650) on Layer Metal1

Each of the 167 violations names one of the 87 clock nets with the rule.
The route ended clean in its fourth pass, having rewritten 106 nets: 86 of the clock nets and 20 neighbours.

Fix
---

``flow/common/eco.tcl`` keeps a copy of each routed wire as the net's global wire before the extraction, and puts the router's wire back once the SPEF is written, marked unordered so that the next extraction orders it again.
The ECO no longer routes the whole design globally, and its repair starts from the global route kept in the database.
Before the repair it records each net's pins with their instances' masters and places.
Cells that keep their master are locked during ``detailed_placement`` and placed again after it, so only new and resized cells move.
The wires of the nets whose pins then differ are taken off, ``global_route -end_incremental`` routes those nets, and their list is written to ``reports/5_eco_nets.txt``.
``repair_antennas`` is left to the detailed route stage, which checks the routed wires.

The repair now estimates the nets that it changes from placement (``est::set_parasitics_src placement``).
Until now they were timed without wires (``EST-0027 no estimated parasitics. Using wire load models``), and estimates from the global route kept in the database stop on guides that miss pins:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_13478_/Y' and net '_08233_' at grid (766800, 1026000): found route to 1 pins, expected 2

The slew and capacitance repair runs once, with the margins of 20% that the second repair of the full route used.
A first incremental run kept the first repair's 15% and no second repair, and sign-off's ``electrical`` check then failed on a net that the repair had left alone:

::

    FAIL  electrical   17 of 19 items passed, 65 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[4].u_wave_sram.u_macro/A_DOUT[6] 67.87 fF (at most 64)

Its extracted load was 61.1 fF, and the repair at 15% did not take it up.
At 20% the repair buffers it as well, and resizes two drivers for slew.

``flow/common/detail_route.tcl`` records the shapes of every wire in its input.
It takes the non-default rule off the nets that keep their wires until the route and the antenna rounds are done, and then compares each recorded net with its wire after the route.
It prints the count and lists the nets routed again in ``reports/5_eco_rerouted.txt``.
A first route, whose input has no wires, is unchanged.

Results
-------

The repair resized 2 cells and added 3 buffers for slew and capacitance, resized 2 cells for setup and added 33 hold buffers.
It changed 88 of 22,732 nets: 52 routed nets and 36 new ones.

.. list-table::
   :header-rows: 1

   * - Figure, 4 threads
     - Full route again (P6 flow)
     - Changed nets only
   * - ``5_eco_grt`` run time
     - 93 s
     - 53 s
   * - ``5_eco`` run time
     - 1,369 s (two routes, one antenna round with 4 diodes)
     - 315 s (one route)
   * - Router CPU time
     - 82 min
     - 14.5 min (6.8 of it in pin access)
   * - Routed nets of ``5_drt`` that kept their wire shapes
     - 8,111 of 22,662
     - 22,602 of 22,662
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0
   * - ``6_final`` setup slack at slow / fast (ns)
     - +0.336 / +2.253
     - +0.320 / +2.283
   * - ``6_final`` hold slack at slow / fast (ns)
     - +0.033 / +0.041
     - +0.050 / +0.071

The full route gave the same figures as run P6 on 8 threads, whose ``5_eco`` took 479 s.
The stage's own count after the incremental route:

::

    Routed nets in 5_eco_grt: 22610, 87 of them with a non-default rule
    [INFO DRT-0199]   Number of violations = 77.
    [INFO DRT-0199]   Number of violations = 0.
    FIGURE detailed route kept wires: 22602 of 22610 routed nets, 96 of 22698 nets routed here, 8 of them routed before

A separate comparison of the two databases, segment by segment with the patch rectangles and wire lengths, agreed: 22,602 nets that the ECO left alone are identical, and 8 neighbours of the changed nets were moved aside (``_08056_``, ``_08311_``, ``_08418_``, ``net4091``, ``net4783``, ``net5409``, ``net7782`` and ``step[4]``).
The 87 clock nets keep their shapes, and the router writes them back without the rule's marks.
Slack is taken from ``report_corner_slack`` after extraction (``6_final``), where no slew, capacitance or fanout limit is broken.

Sign-off
--------

``signoff run signoff/txpwm.toml --only routing,antenna,drc,lvs,parasitics,slack,electrical,clocks,equiv`` on the final database and GDS of the incremental ECO, with the tile's GDS and sign-off report of run P6:

::

    PASS  antenna      1 of 1 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 32 s
    PASS  parasitics   3 of 3 items passed, 56 s
    PASS  electrical   19 of 19 items passed, 56 s
    PASS  slack        39 of 39 items passed, 57 s
    PASS  clocks       16 of 16 items passed, 137 s
    PASS  routing      6 of 6 items passed, 166 s
    PASS  lvs          11 of 11 items passed, 499 s
    PASS  drc          3 of 3 items passed, 1150 s
    SIGNOFF PARTIAL txpwm (not signed off): 9 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Sign-off slack, ``func`` (ns)
     - P6, full route again
     - P8, changed nets only
   * - Setup at slow
     - +0.142
     - +0.196
   * - Hold at slow
     - +0.106
     - +0.079
   * - Setup at fast
     - +2.313
     - +2.337
   * - Hold at fast
     - +0.060
     - +0.053

The other sign-off checks and the own checks of ``scripts/`` were not run on this database, so it is not signed off.

Open points
-----------

- The router still moves a few neighbours of the changed nets (8 here), so the kept wires are not locked.
- New wires keep only the default spacing from the clock nets, whose rule is off during the route.
- Sign-off checks the clock nets at the LEF's spacing too, so it would not see a new wire closer than the rule.
- This run repaired on the flow's nominal extraction. The flow has since taken sign-off's corner models (run P11), and the ECO as adopted keeps the 20% slew and capacitance margins for the changed nets' placement estimates and repairs setup and hold to 0.05 ns (run P13).
- The router's pin access covers the whole top on every route (about 2 minutes here), however small the change.
- Run times come from a machine that other jobs shared, with a load of 10 to 20 on 15 cores.
