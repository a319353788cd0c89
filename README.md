# tortosa-uct: UFS command tracer

`ufs_tracer` is the capture core of a mobile-storage protocol analyzer. It taps both directions of a
two-lane UFS link at HS-G4 rate B through four capture lanes, rebuilds the UniPro frames of each
direction, parses every UPIU header, follows each task from its command to its response in a
correlator with 16 SRAM macros and a transfer-window table in flops, and writes one 256-bit record
for every UPIU to the trace memory controller. It is one hardened level in ASAP7 with a 1.3 GHz
core clock, taken from hand-written SystemVerilog to GDS with its own Tcl flow driven by make.

![layout](doc/layout.png)

The picture shows the floorplan of the final layout: the 16 SRAM macros (filled where mirrored, with a
mark in the corner of the pin edge), the four lane regions with their cells along the south edge, the
six M7 bands kept for the top's DRAM bus, the spare cell clusters in red, the spares that release
1.5.1 uses, and the pins on each edge. `make picture` drew it from the final DEF of release 1.5.1's
metal-only change, the layout of run `eco151`.

This is release 1.5.1, release 1.5 with the frame decoder's hold rules changed in the metal and via
layers alone. A hold that ends on an acknowledgement (`AFC`) now returns to normal for the expected
frame number instead of adopting the next frame whatever its number, a clear from the other direction
(a dropped control frame, a framing error or an abort) ends a hold and marks the last `AFC` lost, and
adopt follows only a core reset. The replay model (`model/replay.m`) showed that release 1.5's rules
can trace a replayed frame twice and lose frames without a gap flag; the new rules pass it (review
rows R36 to R41). The change is a patch in `eco/` to release 1.5's RTL, with the testbench's and the
control-frame bench's changes as patches beside it, and a scripted edit of release 1.5's final
database that rebuilds the change from 52 spare cells placed in release 1.5 (`flow/eco_metal.tcl`).
Cells, places, fill, pins, outline, clock trees, bump points, the LEF abstract and the masks from V5
up are release 1.5's; only M2 to M5 and V1 to V4 change. Releases 1.0, 1.1.1, 1.2, 1.3, 1.4, 1.4.1,
1.5 and 1.5.1 are rebuilt from their commits by `make release`.

The release run `release151`, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
a35a6c0 with an empty environment, built release 1.5 to GDS and its views, rebuilt release 1.4.1
from its commit and found release 1.5's abstract equal to its ECO's, applied the patches of `eco/`,
ran the metal-only edit on release 1.5's final database and found the ECO's abstract equal to
release 1.5's, and ran both sign-off configurations with the release bars: SIGNOFF PASS on release 1.5 (29 passed,
goals 6 of 6, record 17 of 17) and SIGNOFF PASS on the metal-only change (30 passed, `[frozen]`
15 of 15, goals 11 of 11, record 17 of 17). The
project's own checks ran on both final layouts: on release 1.5's every one passed, and on the ECO's
every one passed but the spare check, whose reach of the unused spares round the frame decoders is
25.2 to 28.9 um for six kinds against 25 um, so `make signoff` ended with status 2 (147 minutes). A run with `--record` of its own
(`record151`) wrote the ECO configuration's figures beforehand, and `runs/record151.rst` compares
release 1.5 with 1.5.1. The table gives each target against the figure of release 1.5.1's layout in
the release run. Release 1.5.1 is therefore not signed off in full: the sign-off command passes on
both configurations, and one of the project's own checks stays open (listed below and in
`signoff/pending`). The commits after a35a6c0 change this file, the run records, the Makefile's
release table, the proof against release 1.5 (`make equiv_eco_release` and its helper, which `make
signoff` does not run) and one paragraph of the specification's Release 1.5 section. The chip team's reference is `doc/integration.rst`, whose first
section lists what changes for the chip, and `tools/README.rst` names the tools and which step each
runs.

| target | specification's limit | measured on release 1.5.1 | run |
|---|---|---|---|
| `clk_core` period, `func` | at most 0.769 ns by the goal (1.3 GHz) | 0.769 ns in the constraints and every bench run | `release151` |
| setup slack, `func` and `shift`, SS, TT, FF with 5% OCV | 0 or more | +11.9 ps (`func`, SS, on the edit's path into `u_frame_d2h.message[1]`; release 1.5: +33.2 ps), +127.2 ps (`shift`, SS), TNS 0 | `release151`, `runs/record151.rst` |
| hold slack, both modes, every corner | 0 or more, and 10 ps by the goal | +12.0 ps (FF), +21.5 ps (TT), +36.2 ps (SS) | `release151` |
| setup and hold at the chip's 1.175 GHz (851 ps), both modes, SS and FF | 0 or more | setup +84.3 ps (SS), hold +14.0 ps (FF) | own check `timing_851` in `release151` |
| sign-off power in the bench's workload at 0.769 ns, SRAMs at 2 mW | at most 60 mW by the goal | 49.898 mW (release 1.5: 49.896 mW) | `release151` |
| `clk_core` insertion delay and skew | 380 ps, 60 ps | 328.0 ps, 47.1 ps (own check at SS, over every register, the spare flops and the 16 SRAM clock pins); sign-off: mean latency 284.9 ps | own check `clock_tree` in `release151` |
| lane clock insertion delay and skew | 380 ps, 60 ps | 85.0 to 86.4 ps, at most 5.3 ps | own check `clock_tree` in `release151` |
| clock transition at the clock gates and SRAM clock pins, SS | the libraries' limits (320 ps, 227 ps) | 68.6 ps, 33.5 ps | own check `clock_tree`; sign-off `electrical` |
| Gray buses: launch to first synchronizer, bit-to-bit spread, SS and FF | 600 ps, 100 ps | 179.0 ps and 80.3 ps at SS, 95.0 ps and 41.2 ps at FF | own check `gray_bus` in `release151` |
| static IR drop per rail, SRAMs at 2 mW | 3% | 0.996% on the worst rail, at 49.90 mW, as release 1.5 | `release151` |
| SLVT share of cells | 25% | 3.5% (no cell changed) | own check `slvt_share` in `release151` |
| metal-only change: cells added, removed, moved, resized; nets rerouted; masks from V5 up | 0; no more than the edit's 94; unchanged | 0, 0, 0, 0; 94; unchanged, and the LEF equal to release 1.5's | sign-off `frozen` and `goals` in `release151`, `make check_abstract_eco` |
| spare cells: used spares' rules, and the reach of the unused ones | the specification's sections Release 1.4 and 1.4.1 | 52 used, each driving the edit's logic with no input left on a tie net; reach of the unused spares round the frame decoders 25.2 to 28.9 um for six kinds, against 25 um (open) | own check `spare_cells` in `release151` |
| hold rules of the frame decoder, the replay model's counterexamples and rows R37, R38 | the specification's section Frame decoder | bench `tests/control_frames` with its patch: 17 cases pass on the patched RTL and the ECO's final netlist, and every case fails on release 1.5's RTL | `make control_frames_eco_check` in `release151` |
| equivalence of the ECO's netlist with the patched RTL | proved | proved in two steps (`make equiv_eco`); against release 1.5 a proven difference at the ten rewired registers | `equiv151d`, `runs/equiv.rst` |
| die area, outline of the RTL freeze | 40,900 um2 | 40,894 um2 (247.48 x 165.24 um), abstract equal to release 1.5's and 1.4.1's | `release151` |
| placed cells | about 80,000 | 74,274 synthesized (the patched copy), 101,554 placed and routed, release 1.5's | `release151` |
| header to record without contention | 9 core cycles | assertion in the correlator holds in every bench run | `release151` |
| line rate with +/-300 ppm and 16 symbols of skew, no elastic-buffer overflow | 100% of offered UPIUs traced and matched | 100% at 0.769 ns | bench `workload` in `release151` |
| merged words per core cycle, peak | 0.99 | 0.9973 at 0.769 ns | bench `peak` in `release151` |
| mutants caught, all and in control logic | 85%, 70% | 90% (27 of 30), 95% (19 of 20), on the patched RTL with the patched bench | `release151` |
| coverage, lines and branches | 90% | 99.9%, 99.6% | `release151` |
| router and deck DRC | none beyond a stock block's | router 0, deck 0 beyond the stock rules, LVS clean | `release151` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--release` on both configurations | `release151` |

Figures come from the runs in `runs/README.rst`. The SRAM views are typical only, so paths that touch
them, power and drop are estimates, as sign-off notes. Sign-off's power adds the specification's 2 mW
for each SRAM to the SRAM views' own power. The design is a single level, so flat timing across a
hierarchy does not apply.

What is closed and what stays open at release 1.5.1, with figures from run `release151` on commit
a35a6c0:

| item | state | reason or record |
|---|---|---|
| every sign-off check of release 1.5 and of its metal-only change, both modes, SS, TT and FF, with the goals and the release bars | closed | `release151`: SIGNOFF PASS with `--release` on both, goals 6 of 6 and 11 of 11, record 17 of 17 each |
| `[frozen]`: no cell added, removed, moved or resized, 94 nets rerouted, every mask from V5 up release 1.5's | closed | `record151`, `release151` |
| the replay model with the rule taken (rows R34, R36) | closed | `make model` passes; release 1.5's rules, a bad `AFC` passed on and a kept `AFC` fail as variants (`make model-variants`) |
| the model's counterexamples S1 to S3 as bench cases | closed | `make control_frames_eco_check`: pass on the patched RTL and the ECO's final netlist, fail on release 1.5 |
| a corrupted control symbol or a lane reset that flushes an `AFC` ends a hold (row R37); a clear in the cycle in which a hold begins (row R38) | closed | `tests/control_frames` with its patch: `framing_afc_hold`, `aborted_afc_hold`, `clear_at_verdict` |
| the locked bench's three failures on the new rule, diagnosed (row R41); its change as a patch, reaching adopt after a core reset (rows R39, R40) | closed | `runs/bench151.rst`; the patched bench passes 12 of 12 on the patched RTL and fails 6 of 12 on release 1.5's; the locked bench passes 12 of 12 on release 1.5 |
| the whole-window loss after a hold, bounded | closed, by specification | at most 16 frames, flagged (the specification's Frame decoder section); `window_loss` measures 16 |
| the fresh-`AFC` alternative (row R41) | open | passes the replay model's properties at every size tried, but was not mapped onto the spares, so it is not taken |
| equivalence of the ECO's netlist with the patched RTL | closed, in two proofs | `make equiv_eco` (runs `equiv151c`, `equiv151d`); a single proof was tried and ended undecided after 1,341 s (`equiv151e`); against release 1.5 the proof ends with a proven difference at the ten rewired registers (`make equiv_eco_release`) |
| own checks on release 1.5's layout and on the ECO's: Gray buses, clock trees, SLVT share, layers, scan shift, four-state reset, timing at 851 ps, the window-table, open-task write and control-frame benches | closed | `release151`; on the ECO's layout the control-frame bench passes its 17 cases and the three model cases on the final netlist |
| spare check on the ECO's layout: reach of the unused spares | open, failing | with 52 spares used round the frame decoders, the nearest unused spare of six kinds lies 25.2 to 28.9 um from some function cells there (limit 25 um); the used spares meet every rule; listed in `signoff/pending`; a base-layer build places spares again (`runs/record151.rst`) |
| the patched bench's reach of the clear and lost-mark rules | open, covered by the extra bench | the locked bench's scenarios send no clear during a hold, so a copy of the patched RTL without the clear term or without the lost mark passes all 12 of its runs; the control-frame bench's cases fail on both |
| surviving mutants of the draw on the patched RTL | three caught by extra benches, one cannot be seen | 5 and 97 (register bank counters, `tests/mutants`), 10 (RTT history write bit, `tests/window`), 35 (the trace buffer's written event, which no port can see); no mutant falls in the changed lines |
| thin margins: setup +11.9 ps at SS on the edit's path into `u_frame_d2h.message[1]` (the flow read +1.9 ps), hold +12.0 ps at FF against the 10 ps goal | open | `runs/record151.rst` |
| abstract, pins, M7 bands and bump points of release 1.3 | closed | `make check_abstract` against release 1.4.1, `make check_abstract_eco` against release 1.5, `make check_bumps`, `make check_bumps_eco` |
| releases 1.0 to 1.5.1 rebuilt from their commits | closed | `make release`: every final DEF, netlist and SPEF equal to its release run's by SHA-256; release 1.5.1 in run `rebuild151`, release 1.4.1 inside `release151`, release 1.5's layout in `release151` equal to `release_1.5.sha256` |
| bench in `tb/` equal to the locked one | closed | sign-off `lock`; the change to it stands as a patch in `eco/`, to be folded at the next base-layer build |
| SRAM timing, power and drop | estimate | the kit's SRAM views are typical only |
| CI, `.ci/run` in a fresh clone with an empty environment | closed | run `ci151` on 509eeea, 1,179 s on seven CPUs; run `ci151b` on 78ea55c, the last commit before this table's records, 1,192 s beside the release run |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench, its reference model, and simulation models of the SRAM macros and the clock gate |
| `model/` | Murphi models of the correlator's task messages and pipeline, and of the link's replay rules as the tap sees them (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per flow stage, its settings by stage, and the pin order |
| `tools/` | the tool set-up: the make include, the synthesis script and which tool runs each step |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | the sign-off configuration and its settings, the specification's locked limits, the bump points and the open items |
| `doc/` | the specification, the interface, the integration notes, the review table and the models |
| `runs/` | the table of flow runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
| `tests/mutants/` | an extra bench of the same top that reaches the counter mutants that the testbench leaves alive |
| `tests/window/` | an extra bench of the same top for the window table's back-to-back updates and the RTT history |
| `tests/open_write/` | an extra bench of the same top that watches the open-task table's writes at its macros |
| `tests/control_frames/` | an extra bench of the same top for the control frames' CRC check, the new counters, the frame-end window and the replay model's counterexamples |
| `eco/` | release 1.5.1's patches to release 1.5's RTL, testbench and control-frame bench, which `make eco_sources` applies to a copy, and the copy's design description |
| `tests/scan/`, `tests/xprop/` | the benches of the scan shift and four-state reset checks |

## Building and testing

The tools needed are the sign-off command `signoff` (it judges the design; the project runs it as
installed), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, Verilator, KLayout and GNU make. The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of sign-off (lock, design, bench, mutants, coverage), the flow at full
size through detailed routing with its route check, the early sign-off of the placed layout, the
floorplan checks, the bump-point check on its failing input, the spare-cell check on the routed
layout and on its failing input, the equivalence proof of the routed netlist, and release 1.5.1's
metal-only edit with its route check and its rerouted-net goal. `make signoff` rebuilds every stage
from a clean checkout to GDS and the hand-off views, stops if the bump points in `signoff/bumps.toml`
differ from the ones the layout gives, rebuilds release 1.4.1 from its commit and stops if release
1.5's abstract differs from it, and runs the sign-off command on release 1.5 (`signoff/ufs_tracer.toml`).
It then applies the patches of `eco/` to a copy of the sources, synthesizes the copy, runs the edit on
release 1.5's final database (`make eco`), stops if the ECO's abstract differs from release 1.5's or
its bump points or rerouted nets from the committed ones, runs the sign-off command on the ECO
(`signoff/ufs_tracer_eco.toml`), and runs the project's own checks on both final layouts: the
spare-cell check, the window-table, open-task write and control-frame benches on the final netlists
and the timing at 851 ps among them. `make equiv_eco` proves the ECO's final netlist equal to the
patched RTL in two steps, and `make equiv_eco_release` must find it different from release 1.5's
synthesis. `make release RELEASE=1.0`, `RELEASE=1.1.1`, `RELEASE=1.2`, `RELEASE=1.3`, `RELEASE=1.4`,
`RELEASE=1.4.1`, `RELEASE=1.5` or `RELEASE=1.5.1` rebuilds a release in `build/release/` from its
commit and compares its final DEF, netlist and SPEF with its sign-off run's by SHA-256. `make
mutants_check` runs the extra counter bench on the RTL and on the mutants of the last sign-off run,
`make mutant26_full` the full 4,194,304 overflows of mutant 26, and `make window_mutants` the
window-table bench. `make timing_classes` times a layout in both modes at SS and FF and sorts its
failing endpoints by cause (`CORE_PERIOD_PS` sets another period), and `make workload_851` runs the
locked bench's workload and peak runs at 0.851 ns. `make spare_trial` rebuilds a cone from spare cells
by metal-only edits on a copy of the final database and times it. `make control_frames_model` runs
the replay model's three counterexamples, which fail on release 1.5, and `make
control_frames_eco_check` runs the patched control-frame bench on the patched RTL, on the ECO's final
netlist and on release 1.5's RTL, where every case must fail. `make model` runs the Murphi models
(outside CI). Stages keep their databases in `build/`, and a stage is redone when the content of its
inputs changes.
