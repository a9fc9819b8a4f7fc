Run P32: first release run of release 3.0, stopped at the top's detailed route
=============================================================================

Run P32 was ``SIGNOFF_RECORD=1 make signoff`` on 8 threads from a clean checkout of commit abebb78 with an empty ``build/``.
It built the tile to GDS and its views, with the same figures as run P31 (+0.515 ns of setup at slow, +0.043 ns of hold at fast, 53.4% utilization), and the top through its clock tree and global route (+0.194 ns of setup at slow and +0.052 ns of hold at fast after repair).
The top's detailed route then stopped on its own check, 45 minutes in:

::

    [INFO GRT-0015] Inserted 3 diodes.
    [INFO ANT-0002] Found 1 net violations.
    FIGURE detailed route antenna nets: 1 after 2 repair rounds
    Error: detail_route.tcl, 147 detailed route left 0 violations and 1 antenna nets; see build/txpwm/5_drt_failed.odb

The first route left 11 nets over the antenna ratio, the first repair fixed ten, and the second put three diodes on the last one, ``net4530`` into four ``sg13g2_o21ai_1`` gates of the register file.
The route after that repair moved its wire again, and at the pin ``_14276_/B1`` its cumulative Metal2 ratio stood at 210.47 against the limit of 200.
The stage repaired each net just to the limit and allowed two rounds.

The stage now repairs to 20% under the limit (``repair_antennas -ratio_margin 20``) and allows a third round (commit 255806a), and release run P33 started again from a clean checkout with an empty ``build/``.
The tile's sign-off was run on P32's tile build while P33 ran, to see the retimed RTL through every check of the tile early: it passed every check but ``record``, whose recorded figures were release 2.0's.
In P33 the top's route needed the third round: the second round's three diodes again left one net over the limit, and the third round's single diode cleared it.
