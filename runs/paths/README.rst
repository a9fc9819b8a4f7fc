Worst paths of run P6
=====================

Each excerpt holds one path of the signed-off build of run P6, from its Startpoint line to its slack line.
``scripts/worst_paths.sh`` takes them from the sign-off reports of each level and mode (setup at the slow corner, hold at the fast corner) and from the flat timing run, and writes them here with their source.
The flat excerpts are the worst paths between registers in ``func``, because the flat check leaves port paths to each level's own sign-off.
The P6 build kept its flat timing output in ``build/own_final/flat_timing``, so it was read through ``PATHS_FLAT``.

.. list-table::
   :header-rows: 1

   * - Excerpt
     - Slack (ns)
     - What limits the path
   * - ``txpwm_tile_func_setup_slow.rpt``
     - +0.213
     - Level selector logic of lane 1, from ``pulse_a_q`` to a channel code register: 21 cells, five of them fanout-repair buffers, captured on the channel's gated clock.
   * - ``txpwm_tile_func_hold_fast.rpt``
     - +0.065
     - Clock skew for hold on a scan stitch: a bound-bank register on its gated clock (0.46 ns) drives the SCD pin of ``first_stage`` (0.57 ns) with no logic between.
   * - ``txpwm_tile_shift_setup_slow.rpt``
     - +28.064
     - The shift-mode input budget of 10 ns at ``in_apod[1]``, then a hold cell, the input buffer and three gates, in a 40 ns period.
   * - ``txpwm_tile_shift_hold_fast.rpt``
     - +0.065
     - The same scan stitch as in ``func``.
   * - ``txpwm_func_setup_slow.rpt``
     - +0.142
     - Synchronous reset copy to the sequencer of lane 4: four ``sg13g2_buf_1`` fanout buffers, then a ``nor2b_1`` and a ``nor3_1`` that each drive about 0.11 pF, so the D pin sees 2.1 ns of slew and 0.69 ns of setup time.
   * - ``txpwm_func_hold_fast.rpt``
     - +0.060
     - Clock skew for hold on a scan stitch in the output bank: channel 15's ``code_q[18]`` on its gated clock (1.166 ns) drives the SCD pin of ``slot_q[3]`` (1.298 ns) directly.
   * - ``txpwm_shift_setup_slow.rpt``
     - +26.916
     - Long wire from tile 2's ``scan_out[2]`` through six long-wire repair buffers and the port buffer to ``scan_out[10]``, against its 10 ns output budget in shift mode.
   * - ``txpwm_shift_hold_fast.rpt``
     - +0.060
     - The same scan stitch as in ``func``.
   * - ``flat_func_setup_slow.rpt``
     - +0.052
     - The top's reset path above, read with both levels' netlists and parasitics. The flat run reads 0.09 ns more data arrival (9.205 against 9.119 ns); the difference was not traced.
   * - ``flat_func_hold_fast.rpt``
     - +0.024
     - The output bank scan stitch above, 0.036 ns below the top's own reading.

To take the excerpts of another build, run from the project's root:

::

    PATHS_BUILD=build PATHS_RUN=NAME scripts/worst_paths.sh

The script stops with ``WORST PATHS FAIL`` and leaves the excerpts unchanged when a report is missing or a path in it cannot be read.
