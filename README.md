# Tethys-TXPWM

Tethys-TXPWM is the 32-channel five-level PWM transmit encoder of an ultrasound pulser chip.
It plays one stored transmit waveform on 32 channels, each with its own focusing delay and apodization, and sends one 19-bit edge code per channel every four core cycles (1.08 G channel-intervals per second) to the high-voltage driver array.
It is built in IHP SG13G2 at 135 MHz as the top level `txpwm`, which holds four instances of the hardened tile `txpwm_tile` and 16 SRAM macros.

![Routed top level](runs/pictures/txpwm_routed.png)

The picture shows the routed top level of run P6: the waveform and carrier SRAMs stand in two rows of columns in the north with the APB, register file and sequencer logic around them, the four routed tiles below, and the output registers (purple) in the south strip.

## Targets and results

Figures come from run P6: `make signoff` from a clean checkout of commit c20a8c1 (RTL frozen at 54dcaf0), which rebuilt both levels to GDS, ran `signoff run` at both levels (SIGNOFF PASS at each) and the own checks on the same build, and ended `SIGN-OFF PASS`.
Timing is sign-off's, with extracted parasitics, 5% OCV and the kit's slow (1.08 V, 125 C) and fast corners.
Run records are in `runs/`.

| Target | Specification | Tile | Top | Source |
|---|---|---|---|---|
| Core clock at the slow corner, with OCV | 7.407 ns (135 MHz) | +0.213 ns setup slack | +0.142 ns setup slack | `signoff` slack, both modes |
| Hold at the fast corner | met | +0.065 ns | +0.060 ns | `signoff` slack |
| Flat timing across the tiles | met | | met at slow and fast in `func` and `shift`: +0.052 ns setup at slow and +0.024 ns hold at fast between registers, +0.142 ns hold into and +0.181 ns out of the tiles at fast | `scripts/flat_timing.sh` |
| Throughput | 8 intervals per cycle, 1.08 G channel-intervals per second | | 8.000 intervals per cycle, 1.080 G per second | bench run `test=workload` |
| Latency, read-address register to block output register | at most 16 cycles, identical for every channel and interval | | 10 cycles for all 608 output bits, traced in the final netlists | `scripts/latency.tcl` |
| Stage balance, routed | every lane stage 60% to 100% of the period | 76.7% to 84.0% | SRAM read 89.4%, tile crossings 18.9% and 40.3% (listed apart) | `scripts/stage_balance.tcl` |
| Fanout of tile registers after routing | at most 32 sinks | at most 8 | | `scripts/routed_fanout.tcl` |
| Output skew across the 608 output registers | at most 0.5 ns | | 0.400 ns slow, 0.211 ns typical, 0.126 ns fast | `scripts/output_skew.sh` |
| Tile utilization | 58% | 57.7% after routing | | `scripts/outline.tcl` |
| Channels between tiles | at most 30 um | | 29.76 um | `scripts/outline.tcl` |
| Outline | about 2.5:1, long side east-west | 724.80 x 729.54 um | 2998.08 x 1198.26 um, 2.50:1 | `scripts/outline.tcl` |
| Static IR drop | 1.0% per level | 0.06% | 0.20% | `signoff` ir |
| DRC, LVS, antennas | clean, no waiver | clean | clean | `signoff` drc, lvs, antenna |
| Scan | every chain shifts | 4 chains of 421 or 422 flops | 21 chains, the tile reset pipeline flop passes a 0 | `scripts/scan_flush.sh` |
| Known outputs after reset | no control output unknown | | `tx_code`, PREADY, PSLVERR and PRDATA known | `scripts/reset_xcheck.sh` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | `signoff` coverage |
| Cells | tile 34,800 and top 18,000 at most | 18,737 logic cells | 12,392 logic cells, 87,340 placed cells at both levels | `signoff` size |
| Power at the workload | none set | 16.9 mW a tile | 105.6 mW, 67.9 mW of it in the SRAMs | `signoff` power |

## State

The design is signed off: both levels pass a whole `signoff run` in both modes at every corner (run P6), and the own checks of the targets that the command does not measure pass on the same build.
No item is open, so the repository holds no `signoff/pending`.

Weaknesses that remain are listed where they belong:
- the mutants that no test reaches, in `tb/README.rst`;
- the faults found in the plan and in the first sign-off runs, in `doc/design_review.rst`;
- the gate-level scan and reset simulations run without delays and check no timing, and the reset check covers one power-up case (`tb/README.rst`);
- flat timing judges paths between registers; port budgets are judged by each level's own sign-off, because `sta` without the database counts the tile flops into the SDC's mean clock arrival;
- the placement stages are judged with ideal clocks, and the top's global-route estimates use Metal4's capacitance for Metal5, a correction measured on this design only (run P5).

## RTL freeze

The RTL is frozen at commit 54dcaf0 (the RTL of run P6).
After the freeze every RTL change needs a reason from a report, a review or a failing test.
The outline at 58% tile utilization is:

| Item | Size |
|---|---|
| Tile | 724.80 x 729.54 um (528,771 um2), 57.7% utilization after routing |
| Channels between tiles | 29.76 um |
| Die | 2998.08 x 1198.26 um (3,592,480 um2) |
| Aspect ratio | 2.50:1, long side east-west |

The derivation is in the specification (Floorplan).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, its test plan, and the gate-level scan and reset simulations |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis settings and the own openroad stages of both levels |
| `scripts/` | CI and sign-off scripts, the own checks of targets that `signoff` does not measure, layout picture |
| `signoff/` | sign-off configuration of each level, with the locked limits and the open items |
| `runs/` | table of runs, run records, pictures and report excerpts |

## Tools

The project needs the tools of this machine's EDA installation: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Test command

```
make ci
```

This runs `scripts/ci.sh`: `signoff run --only lock,design,bench,mutants,coverage` on both levels, the reference model's own tests, the tile's flow through detailed placement with its constraint, placement and supply checks (`make ci-place`), the floorplan and scan check with its test on spoiled databases, the placed stage balance, and `signoff run --early` on the placed tile and on the synthesized top.
`.ci/run` installs what it needs and calls it.

## Building

| Command | Result |
|---|---|
| `make tile-place` | tile from RTL to `build/txpwm_tile/3_dpl.odb` |
| `make tile-final` | tile through clock tree and routing to `build/txpwm_tile/6_final.odb` and `6_final.gds` |
| `make tile-abstract` | tile LEF and Liberty at three corners, from the routed tile |
| `make top-place` | top from RTL to `build/txpwm/3_dpl.odb` |
| `make top-final` | top through clock tree, routing and the timing ECO to `build/txpwm/6_final.odb` and `6_final.gds` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make signoff` | every level rebuilt to GDS, then `signoff run` at each level and the own checks (`scripts/signoff.sh`) |
| `python3 model/gen_cases.py` | the bench's vector cases in `tests/cases/` |

`make signoff` took 74 minutes on 8 threads from an empty `build/` (run P6) and writes its verdicts to `build/signoff/summary.txt`.
