# Tethys-TXPWM

Tethys-TXPWM is the 32-channel five-level PWM transmit encoder of an ultrasound pulser chip.
It plays one stored transmit waveform on 32 channels, each with its own focusing delay and apodization, and sends one 19-bit edge code per channel every four core cycles to the high-voltage driver array.
It is built in IHP SG13G2 as the top level `txpwm`, which holds four instances of the hardened tile `txpwm_tile` and 16 SRAM macros.
Release 3.0 runs at 150 MHz (1.20 G channel-intervals per second), the speed grade for a chip whose receive ADC runs at 50 MHz, with the function, pins and cycle timing of release 2.0.
Release 2.0, at 135 MHz, was the top built again from the RTL with release 1.1's transmit mask, its configuration registers behind clock gates and a designed clock distribution, and release 1.1 had added the mask as an ECO on release 1.0's routed top.

![Routed top level](runs/pictures/txpwm_3_0_routed.png)

The picture shows the routed top level of release 3.0 (run P33): the waveform and carrier SRAMs stand in two rows of columns in the north with the APB, register file and sequencer logic around them and each SRAM's data registers in the rows in front of its pins, the four routed tiles below, and the output registers (purple) in the south strip.

![Clock distribution of the top](runs/pictures/txpwm_3_0_clock.png)

The second picture shows the top's `clk` distribution of release 3.0 (run P33): the trunk from the pin at the die's centre, the H-tree to the four tile pins (red), the feeds of the output bank down the channels (blue), the fixed buffers (black), the delay stages (orange) and the region roots (green) under which the tree builder adds the leaf trees.

## Targets and results

Figures of the main sources come from run P35: `SIGNOFF_RECORD=1 SIGNOFF_RUN=P35 make signoff` on 6 threads from a clean checkout of commit 74929db with an empty `build/`, which built both levels from the RTL, ran `signoff run` at both levels and the own checks, and ended `SIGN-OFF OPEN`: both levels at SIGNOFF PASS with every goal met, and every own check passing but the two that `signoff/pending` lists.
Run P36, `SIGNOFF_RUN=P36 make signoff` on 8 threads at commit 761f24b on a copy of P35's build, in which no stage was rebuilt, ran `signoff run` at both levels and the own checks again with the bench as it is locked now, and ended in the same way with P35's figures.
Figures of release 3.0 come from run P33, the same command on 8 threads at commit 255806a, which ended `SIGN-OFF OPEN` in the same way.
Figures of release 2.0 come from run P26, the same command at commit f534afd, which ended `SIGN-OFF PASS` at 135 MHz.
Timing is sign-off's, with extracted parasitics, 5% OCV and the kit's slow (1.08 V, 125 C) and fast corners.
Earlier releases below says how you rebuild releases 1.0 to 2.0 from their commits, and run records are in `runs/`.

| Target | Specification or goal | Release 2.0 (P26) | Release 3.0 (P33) | Main sources (P35) | Source |
|---|---|---|---|---|---|
| Core clock period, both levels | at most 7.407 ns (locked limit); 6.666 ns goal in release 3.0 | 7.407 ns (135 MHz) | 6.666 ns (150.0 MHz) | 6.666 ns (150.0 MHz) | `signoff` goals (`period_ns`) |
| Setup at the slow corner, with OCV, both modes | met | tile +0.195 ns, top +0.167 ns | tile +0.515 ns, top +0.058 ns | tile +0.556 ns, top +0.103 ns | `signoff` slack |
| Hold at the fast corner | met | tile +0.047 ns, top +0.051 ns | tile +0.043 ns, top +0.048 ns | tile +0.044 ns, top +0.050 ns | `signoff` slack |
| Flat timing across the tiles, port budgets included | met | met: +0.167 ns setup at slow and +0.051 ns hold at fast between registers, +0.086 ns hold into and +0.290 ns out of the tiles at fast, ports at least +0.305 ns setup (`scan_out`, slow) and +0.086 ns hold (`scan_in`, fast) | met: +0.058 ns setup at slow and +0.046 ns hold at fast between registers, +0.084 ns hold into and +0.256 ns out of the tiles at fast, ports at least +0.766 ns setup (`scan_out`, slow) and +0.051 ns hold (`tx_code`, fast) | met: +0.103 ns setup at slow and +0.050 ns hold at fast between registers, +0.086 ns hold into and +0.268 ns out of the tiles at fast, ports at least +0.815 ns setup (`scan_out`, slow) and +0.052 ns hold (`tx_code`, fast) | `scripts/flat_timing.sh` |
| Throughput | 8 intervals per cycle; at least 1.20 G channel-intervals per second in release 3.0 | 8.000 intervals per cycle, 1.080 G per second | 8.000 intervals per cycle, 1.200 G per second | 8.000 intervals per cycle, 1.200 G per second | bench run `test=workload`, `signoff` goals |
| Energy a channel-interval at the workload | at most 83.92 pJ in release 3.0 | 83.92 pJ | 76.37 pJ, with the workload at 6.666 ns | 80.84 pJ, with the workload at 6.666 ns | `signoff` goals |
| Power at the workload | at most 100.0 mW since release 2.0 | 90.6 mW: clock 10.7, sequential 9.8, combinational 2.4, tiles and SRAMs 67.7 | 91.7 mW: clock 12.1, sequential 10.9, combinational 2.8, tiles and SRAMs 65.9 | 97.0 mW: clock 12.1, sequential 10.9, combinational 2.8, tiles and SRAMs 71.2 | `signoff` power |
| Tile power | | 16.82 mW | 16.36 mW, its clock tree 5.21 mW | 17.70 mW, its clock tree 5.42 mW | `signoff` power |
| Latency, read-address register to block output register | at most 16 cycles, identical for every channel and interval | 10 cycles for all 608 output bits | 10 cycles for all 608 output bits | 10 cycles for all 608 output bits | `scripts/latency.tcl` |
| Stage balance, routed | every lane stage 60% to 100% of the period | lane stages 75.0% to 89.1% (P13, counted from the register output), SRAM read 98.2% | lane stages 81.9% to 86.8% and SRAM read 89.5% of 6.666 ns, counted from the clock pin; tile crossings 22.8% and 32.4% (listed apart) | lane stages 81.9% to 85.6% and SRAM read 89.1% of 6.666 ns; tile crossings 24.6% and 32.9% | `scripts/stage_balance.tcl` |
| Fanout of tile registers after routing, through buffers and inverters | at most 32 sinks | at most 8 on a register's own net, the count of that time | 67 sinks, 28 registers over (its tile rebuilt in run P34) | 27 sinks | `scripts/routed_fanout.tcl` |
| Output skew across the 608 output registers | at most 0.5 ns | 0.054 ns slow, 0.036 ns typical, 0.028 ns fast | 0.047 ns slow, 0.028 ns typical, 0.018 ns fast | 0.043 ns slow, 0.026 ns typical, 0.018 ns fast | `scripts/output_skew.sh` |
| `clk` insertion, mean over the top's registers at slow | at most 2.20 ns | 1.845 ns | 1.883 ns | 1.884 ns | `scripts/insertion_delay.tcl` |
| Tile `clk` pin arrivals at slow | equal within 0.05 ns | 0.861 to 0.876 ns | 0.853 to 0.889 ns | 0.860 to 0.889 ns | `scripts/insertion_delay.tcl` |
| Tile utilization after routing | 58%, 57.0% to 59.0% accepted | 57.7% | 53.4%, open in `signoff/pending` | 56.2%, open in `signoff/pending` | `scripts/tile_utilization.tcl` |
| Channels between tiles | at most 30 um | 29.76 um | 29.76 um | 29.76 um | `scripts/outline.tcl` |
| Outline | about 2.5:1, long side east-west; die area at most 528,800 um2 (tile) and 3,592,500 um2 (top) | tile 724.80 x 729.54 um, 528,771 um2; top 2998.08 x 1198.26 um, 3,592,479 um2, 2.50:1 | as release 2.0 | as release 2.0 | `scripts/outline.tcl`, `signoff` goals |
| Static IR drop | 1.0% per level | 0.15% top, 0.06% tile | 0.12% top, 0.04% tile | 0.12% top, 0.07% tile | `signoff` ir |
| DRC, LVS, antennas | clean, no waiver | clean | clean | clean | `signoff` drc, lvs, antenna |
| Scan | every chain shifts | 21 chains: 16 through the tiles, four of 733 to 735 flops and one of 54 in the top | 21 chains: 16 through the tiles of 430 or 431 flops, four of 733 to 735 flops and one of 54 in the top | 21 chains: 16 through the tiles of 470 or 471 flops, four of 733 to 735 flops and one of 54 in the top | `scripts/scan_flush.sh` |
| Known outputs after reset | no control output unknown | `tx_code`, PREADY, PSLVERR and PRDATA known, MASK0 and MASK1 read 0 | as release 2.0 | as release 2.0 | `scripts/reset_xcheck.sh` |
| Locked bench at both levels | every run passes | 12 of 12 runs, eleven at 7.407 ns and the reset traffic run at 12 ns | 12 of 12 runs, nine at 6.666 ns, the reset traffic run at 12 ns, and the collide run and reset sweep at 7.407 ns; those two at 6.666 ns open in `signoff/pending` | 12 of 12 runs at the periods of release 3.0, on the RTL and on both netlists, with `preset_n` held for its minimum (run P36); at 6.666 ns the collide run and reset sweep show no compare error and stop at their watchdog, open in `signoff/pending` | `signoff` bench, `scripts/bench_ratio.sh`, `scripts/bench_watchdog.sh` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | `signoff` coverage |
| Mutants | `signoff` bars | passed | tile 93.3% (28 of 30), top 93.3%, survivors in `tb/README.rst` | tile 93.3%, top 93.3%, survivors in `tb/README.rst` | `signoff` mutants |
| Cells | tile 34,800 and top 18,000 at most | tile 18,875 and top 10,429 logic cells, 85,377 placed cells at both levels | tile 17,072 (1,722 flops) and top 10,429 logic cells, 78,717 placed cells at both levels | tile 17,556 (1,882 flops) and top 10,429 logic cells, 80,653 placed cells at both levels | `signoff` size |
| Hold buffers before tile inputs | | 0 of 219 hold buffers | 0 of 236 hold buffers | 0 of 238 hold buffers | `scripts/power_breakdown.py` |

## State

The main sources are signed off at both levels by the `signoff` command: both pass a whole `signoff run` in both modes at every corner at 6.666 ns, with the period, throughput, energy and power goals met (run P35, from an empty `build/`, and run P36 on its layouts with the bench as it is locked now).
They build release 3.0 with the tile's widely used selects replicated, so that no tile register drives more than 32 sinks counted through buffers and inverters (specification, Register replication), and with the own checks split so that a row of `signoff/pending` leaves open only the miss that it names.
The run as a whole ended `SIGN-OFF OPEN`, because two own checks are open and listed in `signoff/pending` with their figures and causes:
- `bench_watchdog`: the locked bench's collide run and reset sweep do not finish at 6.666 ns, since its write alignment waits thousands of cycles for the `pclk` phase when `clk` is a third of `pclk`; they show no compare error before the stop (`scripts/bench_ratio.sh`), and the design's bench runs them at 7.407 ns, where they pass;
- `tile_utilization`: the routed tile fills 56.2% of its frozen core, under the band of 57.0% to 59.0%, because the lane retiming took about 12,800 um2 of logic and the smaller clock tree about 6,000 um2 of buffers out of it, of which the replicated selects put about 14,300 um2 back.
Every other own check passes on the same build, the routed fanout, clock insertion, output skew, latency and flat timing among them, and `make handoff` handed both levels off with the utilization row in the tile's `open_items.txt` and both rows in the top's.
It takes 97.0 mW at the workload recorded at 6.666 ns, 80.84 pJ a channel-interval, and its tile 17.70 mW, where release 3.0 took 91.7 mW, 76.37 pJ and 16.36 mW (runs P35 and P33): the kept copies add about 160 flops a tile, clocked every cycle.

Release 3.0 is signed off in run P33 at commit 255806a (Release 3.0), but its tile breaks the fanout limit, which the check of that time could not see: 28 of its registers drive 33 to 67 sinks (run P34).

Since commit a500415 the main sources hold release 1.1's function, with the mask folded into the RTL, bench, reference model and cases, and since release 3.0 they build release 3.0.
The mask faults are in `tb/faults/`, and the top's sign-off configuration plants them together with two faults in the configuration clock gates.
The lock check passes on the main sources, whose bench and cases are the locked files: the bench holds `preset_n` low for the longer of 4 `pclk` and 12 `clk` cycles, its minimum (Tethys-TXPWM interface, Resets), and the cases are release 2.0's. At every release commit the lock check now fails (Earlier releases).

Releases 1.0, 1.1 and 2.0 are signed off (runs P13, P20 and P26), each at its own commit (Earlier releases).

The flow's own timing is sign-off's: the stages read the Liberty that sign-off reads, and the final stage extracts one SPEF a corner as sign-off does, so the final databases of both levels read the same worst setup and hold slack in the flow and in sign-off (run P11).
The outline is frozen in the floorplan scripts as fixed numbers (run P11).
The top's timing ECO routes only the nets that it changes and the eight trunk and H-tree nets with their hand-set rule, and keeps every other wire (runs P8, P13 and P24).
A stage is redone only when the content of its inputs changes (run P9).

Weaknesses that remain are listed where they belong:
- the locked bench's collide run and reset sweep overrun their watchdog at 6.666 ns, since its write alignment waits thousands of cycles for the `pclk` phase at a `clk` of a third of `pclk`, so the design's bench runs them at 7.407 ns, `scripts/bench_ratio.sh` runs them at 6.666 ns and fails on any error but that stop, and `scripts/bench_watchdog.sh` fails on the stop, which is open in `signoff/pending` (run P27);
- the routed tile fills 56.2% of its frozen core, under the band of 57% to 59% that the outline was sized for, because the lane retiming and the smaller clock tree took cells out; open in `signoff/pending` (runs P30, P31 and P35);
- the kept copies of the tile's selects cost about 1.3 mW a tile and 4.5 pJ a channel-interval, since they are clocked every cycle (run P35);
- the kept register check reads two equal bits of one kept cell that synthesis merged as constant bits that it removed, so a copy must be a register of its own to be checked (run P34);
- the top's detailed route meets the antenna check on `net4530`, into four gates of the register file, only in its third repair round (runs P33 and P35) and missed it after three in runs P32 and P34, because the router joins the repair's diodes to that net above the gate's long Metal2 run; routing the net again inside the stage did not help (run P34);
- the top's leaf trees stay almost all `sg13g2_buf_8` (869 of 901 builder buffers, 10.2 mW), since the builder took the `sg13g2_buf_4` cluster buffer for only 32 leaves, and the cause was not investigated (run P33);
- the channel selects of the register file launch the top's worst setup path (+0.103 ns at slow, +0.058 ns in release 3.0), to the APOD read gather, through weak gates on long wires that the repair left as they were (runs P33 and P35);
- the sequencer's carrier address path (`lane_count_q` to `carrier_low_q`) closes by sizing, not at its cause, since selecting a slot's delay a cycle ahead would need a new argument that a DELAY written in the strobe-accept cycle still reaches that firing (run P28);
- the mutants that no test reaches, with their reasons, in `tb/README.rst`, among them two in the level search's new compare module that a directed case did not reach;
- the faults found in the plan and in the first sign-off runs, in `doc/design_review.rst`;
- the bench cannot see a first tag sent for a masked slot while its valid tag is low, since the lane stores nothing without the valid tag (`tb/faults/README.rst`);
- the gate-level scan and reset simulations run without delays and check no timing, and the reset check covers one power-up case (`tb/README.rst`);
- flat timing takes its port reference from the top's own registers by narrowing the register list of sign-off's clock arrival helper (`/opt/signoff/sdc.tcl`), so it relies on that helper's internal procedures and fails its `port reference` check if they change; constant outputs and unloaded inputs have no path and are listed, not judged;
- the placement stages are judged with ideal clocks, and the top's estimates take Metal4's capacitance for Metal5 and Metal4's figures for clock wires, corrections measured on this design only (runs P5 and P7);
- the ECO's detailed route still moves a few neighbours of the changed nets, and the tree builder's non-default rules are off while it routes, so new wires keep only the default spacing from the leaf trees (run P8); it left wide trunk nets open when it rerouted them in part, so it now routes those nets whole in every run (run P24);
- the register file's gate roots and the top's delay stages are set from trials on placement estimates at the slow corner (runs P29 to P31), so a change of the tile's insertion or of the register file's placement needs them derived again (specification, Clock distribution of the top);
- the extra testbench `tb/gating` repeats the locked testbench's clocks, APB master and checks, since the locked file cannot be shared, and a configuration gate enable one cycle late shows at no port, so only the register file's own load check catches it (`tb/gating/README.rst`);
- a dry run of `make` cannot know what a stage of the same run will write, so after a tile change it lists the top only from the stages that read the tile's changed files; ORFS's own synthesis scripts are not hashed, and `make stamps` trusts the build that it adopts (run P9);
- the hand-off SDCs give each port budget's reference as a register pin of the netlist, so a timer that reads only the timing views must take the mean arrival from each file's header; the typical-corner SDCs are compared with sign-off's constraints but not timed (run P10);
- no capture-mode timing is signed off, and `scan_en` and `scan_mode` are untimed constants, so they must change only with both clocks stopped (`doc/integration.rst`).

## Since release 3.0

The main sources hold release 3.0's function, pins, outline and cycle timing, signed off again in run P35 at commit 74929db.
What changed:
- the routed fanout check counts the sinks that a register reaches through buffers and inverters, where it had counted only the pins on its own net, which repair holds to the Liberty limit of 8 (run P34);
- the selects that broke the limit have kept copies, each for its own group of loads: the comparisons by which each level search picks its steps, the Booth negate selects of the scale stage and the remainder signs of the bounds stage and divider stage 3 (specification, Register replication), which take the largest count from 67 to 27 sinks;
- the tile utilization band has a script and key of its own (`scripts/tile_utilization.tcl`, `tile_utilization`) apart from the channels and aspect ratio of `scripts/outline.tcl`, and `scripts/bench_watchdog.sh` judges the locked bench's watchdog stops apart from the compare errors that `scripts/bench_ratio.sh` fails on;
- an own check of one item exits 3 when it ran and only that item missed, and only that exit under a key of `signoff/pending` leaves the sign-off open, where any other failing exit fails it (`scripts/signoff.sh`), and the hand-off requires one verdict line for each own check;
- the interface description and integration notes give `preset_n`'s minimum low time as 4 `pclk` and 12 `clk` cycles, and the reset check and the bench hold it that long.
The first layout run of the replicated selects is run P34, which stopped at the top's detailed route on an antenna net; its commit 77645ae still kept the divider's remainders whole.
`make signoff` from an empty `build/` took 150 minutes on 6 threads in run P35, beside other runs on the same machine, and `make handoff` handed both levels off after it (`HANDOFF PASS`).
Of the commits after 74929db, 761f24b gives the bench the locked `preset_n` hold, which no layout stage reads, and run P36 signed both levels off again with it on P35's layouts; the others change only documents, run records, the recorded figures and the text of the `tile_utilization` row in `signoff/pending`.
None of them changes a layout.
Open: the two items of `signoff/pending` and the weaknesses listed under State.

## Release 3.0

Release 3.0 is the 150 MHz speed grade, run P33 at commit 255806a: the same block closed with `clk` at 6.666 ns, with the function, register map, pins, outline and cycle timing of release 2.0 (latency 10 edges, `FIRE_TO_CODE` 29).
The baseline at 6.666 ns with release 2.0's RTL and scripts is run P27, the top's paths and the SRAM read are fixed in runs P28 and P29, the clock trees' power in run P30, the lane retiming in run P31, and the first release run, stopped by an antenna net, is run P32.
What changed:
- each of the lane's level searches makes its compares a stage ahead of the stage that picks the steps (specification, Pipeline);
- each SRAM's data registers and zero-forcing gates stand at its data pins, placed by script, and the SRAM output buffers are gone (specification, Floorplan);
- the tile's clock tree takes leaf buffers of `sg13g2_buf_4` and no dummy loads, and the top's builder was given `sg13g2_buf_4` leaves too, which it took for only 32 of 901 buffers (specification, Power);
- the register file's clock gates have roots of their own, and the delay stages are derived again from the retimed tile's insertion (specification, Clock distribution of the top);
- each tile chain's `scan_out` port stands above its tile pin;
- the stage balance check counts from the launching clock pin, as it states, where it had counted from the register's output.
The release notes (`doc/release_notes.rst`) and the integration notes (`doc/integration.rst`, Release 3.0) give its figures and what changes for the chip team.
`make signoff` from an empty `build/` took 83 minutes on 8 threads in run P33, and `make handoff` handed both levels off after it (`HANDOFF PASS`), with the two open items in the top's `open_items.txt` and the utilization item in the tile's.
Its tile breaks the fanout limit (run P34), which the main sources meet since (Since release 3.0).
A `signoff run` at 255806a now fails its lock check, since the locked bench holds `preset_n` longer than its bench does (Earlier releases).
Open: the fanout of 28 tile registers, the two items of `signoff/pending` of that time and the weaknesses listed under State.

```
make signoff      # both levels' layouts and views, then signoff run at each level and the own checks
make handoff      # build/handoff/LEVEL/: GDS, LEF, Liberty, netlist, corner SPEFs and SDCs, reports, manifest
make clock-picture routed-picture   # build/pictures/: the top's clock distribution and its routed cells
```

## Release 2.0

Release 2.0 is the design signed off in run P26 at commit f534afd, built from the RTL again with the function of release 1.1.
It holds the configuration registers behind clock gates (specification, Clock gates of the register file), the designed clock distribution of the top (specification, Clock distribution of the top), release 1.0's tile, and the extra testbench and faults of the gates.
The breakdown of release 1.1's power by unit that these changes follow is run P21, the trials and faults on the way are runs P22 to P25, and the release notes (`doc/release_notes.rst`) and integration notes (`doc/integration.rst`, Release 2.0) give its figures and what changes for the chip team.
`make signoff` from an empty `build/` took 82 minutes on 8 threads in run P26 (80 minutes in run P25), and `make handoff` handed both levels off after it.
Its files are at commit dc3ceab, and Earlier releases gives the commands that rebuild and hand it off, and why its sign-off there now fails the lock check.
Open at release 2.0: the SRAM read at 98.2% of the period, the registers behind the register file's gates clocked up to 0.8 ns late, and leaf trees of `sg13g2_buf_8` only, all three taken up by release 3.0.

## Earlier releases

The main sources no longer build the released top levels, so you rebuild each release from its own commit in a git worktree.

| Release | Commit | Figures | Signed off |
|---|---|---|---|
| 1.0 | 88f7cd5 | run P13 | run P13 at commit 7996fa1, and run P14 at 88f7cd5 with the release bars |
| 1.1 | 4d89ce1 | run P20 | run P20 at commit b84e37b, from which 4d89ce1 differs only in documents, run records and one comment |
| 2.0 | dc3ceab | run P26 | run P26 at commit f534afd, from which dc3ceab differs only in documents, run records, pictures and `runs/signoff.csv` |

Release 1.0:

```
git worktree add ../txpwm-1.0 88f7cd5
cd ../txpwm-1.0
make signoff      # both levels' layouts and views, then signoff run at each level and the own checks
make handoff      # build/handoff/LEVEL/: GDS, LEF, Liberty, netlist, corner SPEFs and SDCs, reports, manifest
```

Release 1.1:

```
git worktree add ../txpwm-1.1 4d89ce1
cd ../txpwm-1.1
make signoff      # release 1.0 at both levels, the ECO'd top, then the ECO'd top's signoff run and own checks
make handoff      # also build/handoff/txpwm_mask/, the ECO'd top's views
```

Release 2.0:

```
git worktree add ../txpwm-2.0 dc3ceab
cd ../txpwm-2.0
make signoff      # both levels' layouts and views at 7.407 ns, then signoff run at each level and the own checks
make handoff      # build/handoff/LEVEL/: GDS, LEF, Liberty, netlist, corner SPEFs and SDCs, reports, manifest
```

At 4d89ce1 `make signoff` also makes the targets of `make mask-final` (the patched copy, its synthesis, the functional patch and the ECO'd top with its views), so you need not run that first.
A new worktree has an empty `build/`, so either command rebuilds every stage from the RTL.

`signoff lock`, and the `lock` check of every `signoff run`, compares the checkout with the locked files: the limits of both levels, the bench `tb/txpwm_tb.sv` with its pending list, and the cases in `tests/cases/`.
The locked bench is the main sources' bench, which holds `preset_n` low for the longer of 4 `pclk` and 12 `clk` cycles, and the locked cases are release 2.0's, which equal release 1.1's as the main sources hold them.
The check therefore fails at every release commit:

| Release | `signoff lock` in a worktree of its commit | Why |
|---|---|---|
| 1.0 | `LOCK FAIL` on `tb/txpwm_tb.sv`, `tests/cases/README.rst` and `tests/cases/mask_alternate.hex` | Release 1.0 has no mask, so its bench has no mask tests and its cases have no `mask_alternate.hex`. |
| 1.1 | `LOCK FAIL` on the same three files | At 4d89ce1 release 1.1's bench and cases stand only in `eco/mask/mask.patch`, which `make` applies to the copy in `build/txpwm_mask/src`, while the checkout keeps release 1.0's. |
| 2.0 | `LOCK FAIL` on `tb/txpwm_tb.sv`, at dc3ceab and at f534afd | Its bench holds `preset_n` low for the longer of 4 `pclk` and 4 `clk` cycles; the locked bench differs from it in that line only. |
| 3.0 | `LOCK FAIL` on `tb/txpwm_tb.sv`, at 255806a | As release 2.0. |

`signoff run --only lock` fails in the same way at 88f7cd5, 4d89ce1, dc3ceab and 255806a.
Runs P13, P14 and P20 passed the lock check as it stood then, when the locked bench and cases were release 1.0's, and runs P26, P33 and P35 when they were release 2.0's.
Since every `signoff run` at a release commit fails its lock check, `make signoff` there cannot end with `SIGN-OFF PASS` now, and `make handoff`, which hands off only a build that did, will refuse the build.
Neither command has been run at those commits since the lock changed.
Make the worktree beside the main checkout, as the commands above do, because in a folder elsewhere `signoff lock` finds no locked files and reports `LOCK N/A` without comparing anything.

## Release 1.0

Release 1.0 is the design signed off in run P13 at commit 7996fa1, with the RTL frozen at 54dcaf0.
Run P14 signed off the release commit 88f7cd5 again with sign-off's release bars, on P13's build, which none of the later changes touched, and its figures equal P13's.
Under the release bars sign-off's DRC leaves out the kit's extra rules for a design of over 10,000 cells, so the full deck of 862 rules on these GDS files comes from P13.
The release notes (`doc/release_notes.rst`) list what it holds, its figures and its known limits, and `doc/integration.rst` is the chip team's guide to the hand-off views.
Earlier releases gives the commands that rebuild and hand it off, and why its sign-off there now fails the lock check.

`make signoff` writes its verdicts to `build/signoff/summary.txt`.
From an empty `build/` it took 74 minutes on 8 threads in run P6 and 125 minutes in run P11 on a machine shared with other jobs; run P13, which kept the build of run P12 and redid its stages from routing on, took 83 minutes.
Closed in this release: the outline goals, the frozen outline, the flow's correlation with sign-off, the ECO on the routed database, stages redone by content, flat timing with port budgets, the directed tests for the bench's survivors, the worst-path excerpts (`runs/paths/`) and the hand-off views.
Open: the weaknesses listed under State.

## Release 1.1

Release 1.1 is release 1.0 with the transmit channel mask: MASK0 and MASK1 keep chosen channels idle through a firing (Tethys-TXPWM interface, Registers).
Its files are at commit 4d89ce1.
There the patch `eco/mask/mask.patch` holds the changes to release 1.0's RTL, bench, model and cases, and `make` applies it to a copy of the checkout.
The patch logic `eco/mask/mask_patch.sv` is written against release 1.0's nets, and the ECO stages in `flow/txpwm_mask/` add that logic to release 1.0's routed top, route the changed nets with the released wires held and give back the wires of freed nets that still fit.
The sign-off configuration `signoff/txpwm_mask.toml` holds its frozen table and ECO targets.
Release 1.0's files were unchanged at that commit, so its `make signoff` rebuilds the layouts of both releases and runs the sign-off of both.
The ECO was made in run P19 and signed off in run P20 at commit b84e37b (`SIGN-OFF PASS`), and `make handoff` handed off all three levels after it (`HANDOFF PASS`).
The picture `runs/pictures/txpwm_mask_routed.png` (run P19) marks the cells it added, antenna diodes included.
The release notes give its figures, and `doc/integration.rst` (Release 1.1) what changes for the chip team.
The ECO's held route took 28 minutes on 8 threads in run P19, and the ECO'd top's `signoff run` 22 minutes in run P20.
Earlier releases gives the commands that rebuild and hand it off, and why its sign-off there now fails the lock check.
Open: no sign-off item; the weaknesses listed under State.

## RTL freeze

The RTL is frozen at commit 54dcaf0.
After the freeze every RTL change needs a reason from a report, a review or a failing test.
Four changes have come since: the fold of release 1.1's transmit channel mask (commit a500415), the clock gates of the configuration registers for release 2.0 (commit 76c3d1b), whose reason is the 4.9 mW that run P21 found in those registers, the lane retiming of release 3.0 (commit ad1e4a3), whose reason is the miss of lane stages 5 and 6 at 6.666 ns (run P27), and the replicated selects of the tile (commits 0a56149 and 2f5e60f), whose reason is the 28 tile registers over the fanout limit once their sinks are counted through buffers and inverters (run P34).
The outline, frozen with it and laid out as fixed numbers by the floorplan stages, is:

| Item | Size |
|---|---|
| Tile | 724.80 x 729.54 um (528,771 um2), 57.7% utilization after routing in release 2.0, 53.4% in release 3.0 and 56.2% in the main sources (run P35) |
| Channels between tiles | 29.76 um |
| Die | 2998.08 x 1198.26 um (3,592,480 um2) |
| Aspect ratio | 2.50:1, long side east-west |

The derivation is in the specification (Floorplan).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, release notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, its test plan, the extra testbench and register file load check of the configuration clock gates (`tb/gating/`), the clock gate cell model that both checks share (`tb/models/`), the faults that the testbenches must catch (`tb/faults/`), the ready-time and split-search proofs and the gate-level scan and reset simulations |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis settings and the own openroad stages of both levels, with the top's clock plan (`flow/txpwm/clock_plan.tcl`) |
| `scripts/` | CI, sign-off and hand-off scripts, the own checks of targets that `signoff` does not measure, census and path excerpts, layout picture |
| `signoff/` | sign-off configuration of each level, with the locked limits and the open items |
| `runs/` | table of runs, run records, pictures and report excerpts |

## Tools

The project needs the tools of this machine's EDA installation: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its slang front end, SymbiYosys with z3, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Test command

```
make ci
```

This runs `scripts/ci.sh`, which stops at the first failure:

- `signoff run --only lock,design,bench,mutants,coverage` on both levels, whose bench runs include the mask tests, with the top's extra testbench `tb/gating` in its coverage and mutants;
- the reference model's own tests (`model/test_model.py`);
- the verdicts that `scripts/signoff.sh` gives own checks by their exits and `signoff/pending` (`scripts/test_pending.sh`), and the bench ratio and watchdog checks on crafted bench logs (`scripts/test_bench_ratio.sh`);
- the register file's load check of the configuration clock gates (`make regfile-check`);
- the ready-time proof (`make formal`);
- the tile's flow through detailed placement with its constraint, placement and supply checks in both modes (`make ci-place`);
- the floorplan and scan check on the placed tile, and its test on spoiled databases;
- the stage balance of the placed tile;
- `signoff run --early` on the placed tile, and on the top synthesized against the placed tile's views.

Its logs are in `build/ci/`.
`.ci/run` installs what it needs and calls it.

## Building

| Command | Result |
|---|---|
| `make tile-place` | tile from RTL to `build/txpwm_tile/3_dpl.odb` |
| `make tile-final` | tile through clock tree and routing to `build/txpwm_tile/6_final.odb` and `6_final.gds` |
| `make tile-abstract` | tile LEF and Liberty at three corners, from the routed tile |
| `make top-place` | top from RTL to `build/txpwm/3_dpl.odb` |
| `make top-final` | top through clock tree, routing and the timing ECO to `build/txpwm/6_final.odb` and `6_final.gds` |
| `make signoff` | layouts and views of both levels brought up to date, then `signoff run` at each and the own checks (`scripts/signoff.sh`), the clock insertion check among them; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars |
| `make handoff` | runs `scripts/handoff.sh` on the current build; it rebuilds no stage |
| `make stamps` | once, on a build made before stamps existed: records its targets as built from this checkout without running a stage |
| `make regfile-check` | the register file's load check (`tb/gating/txpwm_regfile_load_tb.sv`) |
| `make clock-picture`, `make routed-picture` | pictures of the top's clock distribution and of its routed cells in `build/pictures/`, from `build/txpwm/6_final.odb` or the database that `PICTURE_DB` names |
| `make formal` | the ready-time proof in `tb/formal/` |
| `python3 model/gen_cases.py` | the bench's vector cases in `tests/cases/` |

A stage is redone when the content of its inputs changes: the RTL, its scripts, the level's configuration and the settings passed to the stage, the constraints, the kit files it reads and the stage it starts from.
Each target has a stamp beside it (`TARGET.stamp`) that lists these hashes, and a copy of the stamp it was last built from (`TARGET.built`).
File dates do not count, so a new checkout with a kept `build/` redoes nothing.
`make -n` lists the stages that a change redoes and prints `Inputs of TARGET differ from its last run` for each.
A build made before the stamps existed has none: run `make stamps` once to adopt it, and only if it was built from the checkout's current inputs.
