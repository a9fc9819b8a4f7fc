Run P31: the lane's level searches split over two stages
========================================================

Baseline P27 showed that placement repair balances every lane stage to 87% to 89% of 6.666 ns, but release 2.0's routed tile missed in stages 5 and 6 (104.1% and 100.8%), and before repair those two stages were the long ones (136.0% and 156.2%, at logic depths of only 10 and 15).
Their delay was in the compares of the two step searches, which fan out to every slot's state and code.
Stage 4 had about 2.8 ns to spare after the selector state read, and stage 5 about 1.5 ns after the crossing layout.

Each search now makes its compares a stage ahead (``rtl/txpwm_level_compare.sv``) and registers only their results, and the search stage picks the steps with multiplexers (``rtl/txpwm_level_search.sv``).
The search before the phase boundary compares in stage 4 and picks in stage 5, and the search after it compares in stage 5 and picks in stage 6.
No edge is added, the selector state is still read in stage 4 and written at the end of stage 6, and the point value is still read in stage 1 and written at the end of stage 2.
A segment start after one and two pulse widths is its start plus ``P`` and ``2P`` wherever the segment can take a step, so one compare of the starts selects all three times, and the separate compares of the ready times after ``P`` and ``2P`` are gone.
That holds while MINPW is the same in every stage of the lane, which it is, because MINPW is written only while the block is idle.

.. list-table:: Lane stages at 6.666 ns, use and slack at slow (``scripts/stage_balance.tcl``)
   :header-rows: 1

   * - Stage
     - Before repair, P27
     - Before repair, P31
     - Routed, release 2.0's tile
     - Routed, P31
   * - 1
     - 91.7%
     - 93.7%
     - 97.5%, -0.097 ns
     - 86.7%, +0.635 ns
   * - 2
     - 94.4%
     - 109.3%
     - 91.3%, +0.266 ns
     - 84.2%, +0.782 ns
   * - 3
     - 101.1%
     - 100.5%
     - 90.9%, +0.336 ns
     - 83.5%, +0.838 ns
   * - 4
     - 103.6%
     - 97.8% (divider), 72.2% (compares)
     - 94.2%, +0.147 ns
     - 81.5%, +0.940 ns
   * - 5
     - 136.0%
     - 112.4%
     - 104.1%, -0.546 ns
     - 87.4%, +0.578 ns
   * - 6
     - 156.2%
     - 96.8%
     - 100.8%, -0.405 ns
     - 88.0%, +0.483 ns

The P31 routed column is the tile built on the lane retiming alone with release 2.0's tree (commit ad1e4a3); with the smaller tree of run P30 as well the routed tile closed at +0.515 ns of setup at slow and +0.043 ns of hold at fast, at 53.4% utilization.
The retiming added 36 flops (1,722) and took the tile from 18,737 to 17,072 logic cells and about 12,800 um2 of logic area less at placement.
The band of 57.0% to 59.0% that the outline was sized for is now missed from below, and ``signoff/pending`` lists it with its cause.

The locked testbench at both levels and the reference model's tests pass as on the commit before.
The ready-time proof now shows that the split search before the boundary picks the steps of a search with every compare in the pick stage, kept as ``tb/formal/level_search_reference.sv`` (task ``prove``, depth 6), and task ``split`` shows the same of the compare and pick modules for any segments, which covers the search after the boundary.
Dropping one compare term makes ``split`` fail, and a full proof of the search after the boundary inside the lane did not end in 20 minutes and is not part of the job.
Sign-off's mutation check caught 28 of 30 drawn mutants, 93.3% against its bar of 85%; the two survivors are in the new compare module and are described in the testbench description (Mutants that no test reaches).
