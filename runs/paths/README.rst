Worst paths of run P13
======================

Each excerpt holds one path of the build of run P13, which passed sign-off at both levels, from its Startpoint line to its slack line.
``scripts/worst_paths.sh`` takes them from the sign-off reports of each level and mode (setup at the slow corner, hold at the fast corner) and from the flat timing run, and writes them here with their source.
The flat excerpts are the worst paths in ``func``, between registers and at the top's ports, because the flat check judges the two apart and takes its port budgets from the top's own registers.

.. list-table::
   :header-rows: 1

   * - Excerpt
     - Slack (ns)
     - What limits the path
   * - ``txpwm_tile_func_setup_slow.rpt``
     - +0.195
     - Stage 5 of lane 0's level selector, from ``ready_pulse_q[3]`` to ``held_second_level[2]``: 18 cells, six of them fanout-repair buffers, captured 0.11 ns before the launch register's clock.
   * - ``txpwm_tile_func_hold_fast.rpt``
     - +0.047
     - Scan input ``scan_in[1]`` with its minimum input delay of 0 ns at the reference register (0.506 ns) and one input buffer, into the SCD pin of ``g_lane[0].carrier[8]``, which is clocked 0.06 ns later.
   * - ``txpwm_tile_shift_setup_slow.rpt``
     - +28.234
     - The shift-mode input budget of 10 ns at ``in_apod[0]``, then a hold cell (0.62 ns), the input buffer and one ``nor2b_1``, in a 40 ns period.
   * - ``txpwm_tile_shift_hold_fast.rpt``
     - +0.047
     - The same scan input path as in ``func``.
   * - ``txpwm_func_setup_slow.rpt``
     - +0.228
     - Read of lane 5's waveform SRAM: the macro clock passes twelve delay buffers, the access takes 5.30 ns, and a ``nor2b_2`` drives 0.12 pF to a wire buffer ahead of ``data[12]``, whose clock arrives 0.31 ns before the macro's.
   * - ``txpwm_func_hold_fast.rpt``
     - +0.050
     - Address of lane 5's carrier SRAM: ``address_q[0]`` through one hold cell (0.30 ns) into ``A_ADDR[0]``, against the macro's hold time of 0.27 ns and a macro clock 0.12 ns later than the register's.
   * - ``txpwm_shift_setup_slow.rpt``
     - +26.626
     - Long wire from tile 3's ``scan_out[2]`` (clock pin at 1.739 ns behind three tile clock delay cells ``tile_clock_3_*``, 2.53 ns clock to output) through eight long-wire repair buffers and the port buffer to ``scan_out[14]``, against its 10 ns output budget in shift mode.
   * - ``txpwm_shift_hold_fast.rpt``
     - +0.050
     - The same SRAM address path as in ``func``.
   * - ``flat_func_setup_slow.rpt``
     - +0.195
     - The tile path above, in tile 0, read with both levels' netlists and parasitics: the same 6.505 ns from clock to D pin and the same slack as the tile's own sign-off.
   * - ``flat_func_hold_fast.rpt``
     - +0.050
     - The top's SRAM address path above, with the same slack as the top's own sign-off.
   * - ``flat_func_ports_setup_slow.rpt``
     - +0.337
     - Tile 3's ``sample[5]`` register to ``scan_out[14]`` against the half-period output budget of 3.704 ns: the tile's own fanout and output buffers take 0.89 ns ahead of the top's eight long-wire buffers. The top's sign-off, with the tile's timing view, reads +0.330 ns.
   * - ``flat_func_ports_hold_fast.rpt``
     - +0.054
     - ``scan_in[13]`` with its minimum input delay of 0 ns at the reference register (1.105 ns), through three buffers into tile 3's ``carrier[8]``, whose clock arrives 0.205 ns later behind the tile clock delay cells.

Against run P6, the flow now times every stage with sign-off's corner models, and the top's worst setup path is an SRAM read at +0.228 ns where P6's was a reset copy at +0.142 ns with 2.1 ns of slew at its D pin.
Each tile is now clocked three or four ``sg13g2_buf_8`` later to meet the output bank's hold, which took the output bank's scan stitch (+0.060 ns in P6) out of the worst hold paths and now limits hold at the scan inputs into the tiles (+0.054 ns flat).
The ECO routed 44 of 21,700 nets and kept the wires of the other 21,656, and the top's hold at the fast corner fell only from +0.054 ns after its repair to +0.050 ns in the final database.

To take the excerpts of another build, run from the project's root:

::

    PATHS_BUILD=build PATHS_RUN=NAME scripts/worst_paths.sh

The script stops with ``WORST PATHS FAIL`` and leaves the excerpts unchanged when a report is missing or a path in it cannot be read.
