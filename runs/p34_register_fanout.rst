Run P34: tile register fanout counted through buffers, and the replicated selects
=================================================================================

The routed fanout check had counted only the pins on a register's own output net, with a buffer or inverter as one sink.
Repair holds every routed net to the Liberty fanout limit of 8 and sign-off fails any net above it, so on a build that passes sign-off the check could never read more than 8 against its limit of 32.
The check now counts the cell inputs and output ports that each register reaches directly or through buffers and inverters (commit 0a56149).

Before
------

The tile of commit 9976ef1, which builds the layout of release 3.0, was rebuilt with ``make tile-final`` on 6 threads beside the main checkout.
Its figures equal run P33's (17,072 logic cells, 1,722 flops, +0.515 ns of setup at slow, 53.4% utilization).
The old check passes it, and the new one fails it with 28 registers over the limit (``runs/reports/p34_routed_fanout.txt``):

::

    PASS fanout: 1722 registers, largest fanout 8 sinks, at most 32 allowed                 (old count)
    FAIL fanout: 1722 registers, largest fanout 67 sinks (g_lane[1].u_lane.u_prepare.hit_first_q[0]$_DFF_P_/Q),
      at most 32 allowed, over: 28 registers                                               (new count)

The 28 are 14 registers of each lane: the first-step comparison ``hit_first_q[0]`` of both level searches (61 to 67 sinks), their start-late bits 1 and 2 (41 and 42), three Booth negate selects of the scale stage (34 to 45), the remainder signs of the bounds stage and of divider stage 3 (33 to 37), and ``u_prepare``'s held first step (33).
A mapped multiplexer takes its select in both polarities, so a select of ``n`` bits counts about ``2n`` sinks, and counts taken from the RTL's multiplexers alone read about half of these.

Fix
---

Each of these selects has kept copies in the RTL, each for its own group of loads (commits 0a56149 and 2f5e60f): seven and six copies of the first-step comparisons, three of the start-late bits and two of the second-step comparisons in the two searches, a fifth copy of the held first step, a second negate select for the upper half of each partial product, and a copy of each remainder sign for the upper half of the next divide step.
The synthesized tile's largest count fell from 66 to 26 sinks, and the ready-time proof, the bench, coverage and mutants pass.

Run P34 was ``SIGNOFF_RECORD=1 SIGNOFF_RUN=P34 make signoff`` on 8 threads from a clean checkout of commit 77645ae, whose bounds stage and divider stage 3 still kept their remainders whole.
The tile routed with +0.536 ns of setup at slow and +0.050 ns of hold at fast, and its largest fanout is 27 sinks:

::

    PASS fanout: 1892 registers, largest fanout 27 sinks (g_lane[0].u_lane.u_prepare.start_late_second_q[7]$_DFF_P_/Q), at most 32 allowed

Keeping the remainders whole had also stopped synthesis from merging the low bits that the two remainders of the bounds stage share, so that stage had 36 remainder flops a lane where release 3.0 had 21, and the tile 1,892 flops.
Commit 2f5e60f keeps only each sign beside its copy, and the synthesized tile then has 1,882 flops.
Two more findings came with it: a kept register is merged with an equal twin that is not kept, and two equal bits of one kept cell are merged too, which the kept register check reports as constant bits, not as a merge.

The top stopped at its detailed route on the antenna check, on the same net as in run P32:

::

    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 1 net violations.
    FIGURE detailed route antenna nets: 1 after 3 repair rounds
    Error: detail_route.tcl, 149 detailed route left 0 violations and 1 antenna nets; see build/txpwm/5_drt_failed.odb

``net4530`` runs from a repair buffer at (1147, 854) to four ``sg13g2_o21ai_1`` gates of the register file, one of them at (1069, 1145).
The route laid about 300 um of Metal2 straight into that gate, whose cumulative Metal2 ratio stood at 212.27 against 200 after each round.
Each round put a diode on the net, but the router joined the diodes to the net through Metal3 and Metal4, so none reached the gate's Metal2.
Three trials on P34's stopped database followed, none of which is in the repository:

- a diode placed by script in the free sites beside the gate, with the net's wire destroyed and routed again from an incremental global route: joined in the same way, 211.07 against 200;
- the net's wire destroyed and routed again from an incremental global route, in a session of its own: another path, 0 antenna nets;
- the same step inside the detailed route stage, after its three repair rounds, with the tree builder's rules off as the stage has them: the same long Metal2 run after each of two tries, 1 antenna net.

So the stage stays as it is. The top's route met the check in the third repair round in runs P33 and P35 and missed it after three in runs P32 and P34, on the same net each time, and that is listed as a weakness.

Not run in P34: the tile's and the top's ``signoff run`` and the own checks, since the top has no routed database.
