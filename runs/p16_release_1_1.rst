P16: release 1.1 signed off with one ECO target open
====================================================

Run P16 was ``SIGNOFF_RECORD=1 make signoff`` on 8 threads from a clean checkout of commit 9a44522, with the build of run P15 kept.
The stamps found every stage up to date, so it built nothing and ran ``scripts/signoff.sh``: ``signoff run`` on the tile, release 1.0's top and the ECO'd top of release 1.1, and the own checks on both tops.
Release 1.0's two levels gave the figures of run P13 again, and ``runs/signoff.csv`` gained the ECO'd top's rows.

The ECO'd top
-------------

Every check of ``signoff/txpwm_mask.toml`` passed but one item of ``goals``, which ``signoff/pending`` lists:

::

    PASS  frozen       7 of 7 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  slack        39 of 39 items passed, 87 s
    PASS  drc          3 of 3 items passed, 1145 s
    OPEN  goals        7 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 172 s
    SIGNOFF OPEN txpwm_mask (not signed off): 31 passed; open: goals; not applicable: rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top (P13)
     - ECO'd top (P16)
   * - Setup slack, slow
     - +0.228 ns
     - +0.027 ns
   * - Hold slack, fast
     - +0.050 ns
     - +0.048 ns
   * - Cells added, removed, resized, moved (frozen)
     -
     - 410, 78, 0, 0 (bounds 426, 81, 0, 0)
   * - Nets rerouted (frozen)
     -
     - 1,062 (bound 324, open)
   * - Power at the workload
     - 105.2 mW
     - 105.8 mW
   * - IR drop
     - 0.21%
     - 0.21%
   * - Faults in the mask logic caught by the bench
     -
     - 10 of 10

The worst setup path of the ECO'd top is a released one that the patch loads: the core reset copy ``u_core_sync_reset.g_copies.g_copy[1].last_q`` drives, through ``_13998_`` (``inv_1``), the synchronous reset of the sequencer's counts, and the patch hung its new reset logic on the same net.
The ECO's second repair buffered that net (``max_cap8588``) and gave ``_13998_`` back its released size, so the path to ``u_sequencer.g_lane[0].lane_count_q[0]`` went from +0.23 ns or more in release 1.0 to +0.027 ns.

Own checks
----------

Every own check passed on both tops, and ``make signoff`` ended ``SIGN-OFF OPEN: 1 levels with open items in signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - ECO'd top
   * - Latency
     - 10 edges for every output bit and family
   * - Output skew
     - 0.178 ns slow, 0.167 ns typical, 0.149 ns fast
   * - Stage balance
     - SRAM read 90.4%, tile crossings 15.9% and 23.1%
   * - Flat timing with the tiles and port budgets
     - both modes at slow and fast; +0.027 ns setup and +0.048 ns hold between registers, +0.049 ns hold into the tiles, ports at least +0.322 ns setup and +0.050 ns hold
   * - Scan flush
     - 21 chains, chains 17 and 18 at 748 and 737 flops
   * - Reset check
     - every control output known, MASK0 and MASK1 read 0 after the reset

Not checked
-----------

The bound on rerouted nets was derived for released nets, and sign-off's figure counts every net routed anew, so the goal is missed by construction of its bound; the bound stays as it was set.
The release bars (``--release``) were not applied to the ECO'd top, since an open item fails them.

Hand-off
--------

``make handoff`` from a clean checkout of commit d074934 on P16's build wrote the views of all three levels and ended ``HANDOFF PASS`` in 88 s.
Its timing of the ECO'd top's views in plain sta matched sign-off's paths within 5 ps, and the ECO'd top's folder holds ``open_items.txt`` with the open goal.
The first hand-off of this run stopped on the ECO'd top, because the script did not yet take the open check status and verdict line as sign-off writes them, and the fix is in that commit.
``scripts/test_handoff.sh`` then caught every spoiled case, the new one with an open item off the pending list among them.
