Worst paths of run P33
======================

Each excerpt holds one path of the build of release run P33, from its Startpoint line to its slack line.
``make signoff`` renews them in every run: ``scripts/worst_paths.sh`` takes them from the sign-off reports of each level and mode (setup at the slow corner, hold at the fast corner) and from the flat timing run, writes them here with their source, and lists them in ``summary.txt``.
The flat excerpts are the worst paths in ``func``, between registers and at the top's ports, because the flat check judges the two apart and takes its port budgets from the top's own registers.
The clock period is 6.666 ns in ``func`` and 40 ns in ``shift``.

.. list-table::
   :header-rows: 1

   * - Excerpt
     - Slack (ns)
     - What limits the path
   * - ``txpwm_tile_func_setup_slow.rpt``
     - +0.515
     - Lane stage 6, from the compare result ``u_select.hit_first_q`` to a slot's ``channel_code``: the pick of the steps and the code after the compares moved to stage 5.
   * - ``txpwm_tile_func_hold_fast.rpt``
     - +0.043
     - The scan stitch from a slot's ``channel_code`` register to the scan input of ``u_prepare.held_second_level`` in the same lane, which ``func`` times with ``scan_en`` at 0 as a hold path all the same.
   * - ``txpwm_tile_shift_setup_slow.rpt``
     - +28.114
     - The shift-mode input budget of 10 ns at ``in_apod[1]`` in a 40 ns period.
   * - ``txpwm_tile_shift_hold_fast.rpt``
     - +0.043
     - The same path as in ``func``.
   * - ``txpwm_func_setup_slow.rpt``
     - +0.058
     - A channel select of the register file (``apod_select_q[13]``, clocked at 2.14 ns) to the APOD read gather (``g_half[0].apod_half_q[7]``, at 1.85 ns), through an ``sg13g2_a221oi_1`` and an ``sg13g2_nand4_1`` on long wires.
   * - ``txpwm_func_hold_fast.rpt``
     - +0.048
     - The scan stitch between two bits of the sequencer's carrier address register in lane 2.
   * - ``txpwm_shift_setup_slow.rpt``
     - +27.341
     - ``apb_psel`` into the APB read data register, in a 40 ns period.
   * - ``txpwm_shift_hold_fast.rpt``
     - +0.048
     - The same path as in ``func``.
   * - ``flat_func_setup_slow.rpt``
     - +0.058
     - The top's path above, read with both levels' netlists and parasitics.
   * - ``flat_func_hold_fast.rpt``
     - +0.046
     - The tile's scan stitch above, in tile 2, read flat.
   * - ``flat_func_ports_setup_slow.rpt``
     - +0.766
     - Tile 2's ``sample[7]`` register to ``scan_out[10]`` against the half-period budget of 3.333 ns, now that the port stands above the tile's pin.
   * - ``flat_func_ports_hold_fast.rpt``
     - +0.051
     - An output bank register to its ``tx_code`` bit with the minimum output delay of 0 ns.

To take the excerpts of another build, run from the project's root:

::

    PATHS_BUILD=build PATHS_RUN=NAME scripts/worst_paths.sh

The script stops with ``WORST PATHS FAIL`` and leaves the excerpts unchanged when a report is missing or a path in it cannot be read.
