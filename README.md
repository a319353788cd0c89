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
six M7 bands kept for the top's DRAM bus, the spare cell clusters in red, and the pins on each edge.
`make picture` drew it from the final DEF of release 1.5, the layout of run `flow15a`.

This is release 1.5, a base-layer build of release 1.4.1's function. Control frames (`AFC`, `NAC`)
are now judged on their CRC pair: a bad or cut-short one is dropped, counted in two new registers
(0224h, 0228h) and never passed to the other direction, and a drop clears the last `AFC` that the
other direction keeps. The register bank's 43 counters run on clock gates, which takes 2.6 mW off
sign-off power. Release 1.4.1's change (a response no longer writes its open-task entry) is part of
the RTL, and review rows C11, E1, E2 and F7 are closed. The outline, pins, pin order, M7 bands, bump
points and LEF abstract are release 1.3's, so the chip's floorplan does not change. Releases 1.0,
1.1.1, 1.2, 1.3, 1.4, 1.4.1 and 1.5 are rebuilt from their commits by `make release`.

The rules by which the decoder holds, adopts and accepts replays were model-checked for this release
(`model/replay.m`), and the model shows that they can trace a replayed frame twice and, after a
dropped acknowledgement, lose frames without a gap flag. A rule that passes the model changes
outcomes that the locked testbench checks, so it is not in this release, and the weakness is listed
below and in the review table (row R36).

The release run `release15`, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
1164086 with an empty environment, built every stage to GDS and the hand-off views, rebuilt release
1.4.1 from its commit and found this layout's abstract equal to its ECO's, and gave SIGNOFF PASS with
the release bars and nothing open, and the project's own checks passed on the final layout (the
control-frame bench's run on the final netlist was made by hand in the same clone, run `ctl15n`). A
run with `--record` of its own (`record15`) wrote the figures beforehand. The table gives each target against the figure that the release run measured.
The commits after 1164086 change only this file, the release and run records, the READMEs of the
mutant and control-frame benches, the Makefile's release table, and the control-frame target, which
now runs the bench on the final netlist as well. The chip team's reference is `doc/integration.rst`, whose
first section lists what changes for the chip, and `tools/README.rst` names the tools and which step
each runs.

| target | specification's limit | measured | run |
|---|---|---|---|
| `clk_core` period, `func` | at most 0.769 ns by the goal (1.3 GHz) | 0.769 ns in the constraints and every bench run | `release15` |
| setup slack, `func` and `shift`, SS, TT, FF with 5% OCV | 0 or more | +33.2 ps (`func`, SS), +127.2 ps (`shift`, SS), TNS 0 | `release15` |
| hold slack, both modes, every corner | 0 or more, and 10 ps by the goal | +10.7 ps (FF), +21.5 ps (TT), +36.2 ps (SS) | `release15` |
| setup and hold at the chip's 1.175 GHz (851 ps), both modes, SS and FF | 0 or more | setup +107.6 ps (SS), hold +14.0 ps (FF) | own check `timing_851` in `release15` |
| sign-off power in the bench's workload at 0.769 ns, SRAMs at 2 mW | at most 60 mW by the goal | 49.90 mW (release 1.4.1: 52.47 mW; registers 5.37 mW against 7.29 mW) | `release15`, `runs/respin15.rst` |
| `clk_core` insertion delay and skew | 380 ps, 60 ps | 327.9 ps, 47.1 ps (own check at SS, over every register, the 196 spare flops and the 16 SRAM clock pins); sign-off: mean latency 284.7 ps | `release15`, own check `clock_tree` |
| lane clock insertion delay and skew | 380 ps, 60 ps | 85.0 to 86.4 ps, at most 5.3 ps | own check `clock_tree` in `release15` |
| clock transition at the clock gates and SRAM clock pins, SS | the libraries' limits (320 ps, 227 ps) | 68.6 ps, 33.5 ps | own check `clock_tree`; sign-off `electrical` |
| Gray buses: launch to first synchronizer, bit-to-bit spread, SS and FF | 600 ps, 100 ps | 179.0 ps and 80.3 ps at SS, 95.0 ps and 41.2 ps at FF | own check `gray_bus` in `release15` |
| static IR drop per rail, SRAMs at 2 mW | 3% | 1.00% on VDD (7.0 mV), 0.99% on VSS (6.9 mV), at 49.90 mW | `release15` |
| SLVT share of cells | 25% | 3.5% (3,596 of 101,554 cells) | own check `slvt_share` in `release15` |
| spare cells: count, reach, ties, chains and clocks | the specification's section Release 1.4 | 124 clusters, 2,196 cells, none used; every gate kind within 17.1 um of the logic rows and every spare flop within 17.2 um, 19.7 um and 70.4 um in the strips, every input tied, none on a chain | own check `spare_cells` in `release15` |
| control frames judged on their CRC pair, new counters at 0224h and 0228h | the specification's section Frame decoder, the interface | bench `tests/control_frames`: 10 cases pass on the RTL and the final netlist, the 8 of the change fail on release 1.4.1's RTL | `make control_frames_check` in `release15`, `ctl15n` |
| no open-task write on a response | the specification's section Open-task table | bench `tests/open_write`: 0 response writes in 108 on the RTL and the final netlist; fails on release 1.4's RTL (48) | `make open_write_check` in `release15` |
| starting utilization | 62% | 62.0% at RTL freeze, which sized the outline; 72.9% at the end | `w32_place`, `release15` |
| die area, outline of the RTL freeze | 40,900 um2 | 40,894 um2 (247.48 x 165.24 um), abstract equal to release 1.4.1's | `release15`, `make check_abstract` |
| placed cells | about 80,000 | 74,282 synthesized, 101,554 placed and routed with clock and hold buffers and spares | `release15` |
| header to record without contention | 9 core cycles | assertion in the correlator holds in every bench run | `release15` |
| line rate with +/-300 ppm and 16 symbols of skew, no elastic-buffer overflow | 100% of offered UPIUs traced and matched | 100% at 0.769 ns | bench `workload` in `release15` |
| merged words per core cycle, peak | 0.99 | 0.9973 at 0.769 ns | bench `peak` in `release15` |
| mutants caught, all and in control logic | 85%, 70% | 90% (27 of 30), 95% (19 of 20) | `release15` |
| coverage, lines and branches | 90% | 99.9% (1,438 of 1,440), 99.6% (482 of 484) | `release15` |
| equivalence of the routed netlist with the RTL | proved | proved in two steps | `release15`, `make equiv` |
| router and deck DRC | none beyond a stock block's | router 0, deck 0 beyond the stock rules, LVS clean | `release15` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--release`, nothing open | `release15` |

Figures come from the runs in `runs/README.rst`. The SRAM views are typical only, so paths that touch
them, power and drop are estimates, as sign-off notes. Sign-off's power adds the specification's 2 mW
for each SRAM to the SRAM views' own power, and `runs/respin15.rst` splits it by class, release 1.4.1
against 1.5. The design is a single level, so flat timing across a hierarchy does not apply.

What is closed and what stays open at release 1.5, with figures from run `release15` on commit
1164086:

| item | state | reason or record |
|---|---|---|
| every sign-off check, both modes, SS, TT and FF, with the goals and the release bars | closed | `release15`, SIGNOFF PASS with `--release`, goals 6 of 6, record 17 of 17 |
| own checks on the final layout: Gray buses, clock trees, SLVT share, layers, spare cells, scan shift through every chain, four-state reset, timing at 851 ps, the window-table, open-task write and control-frame benches on the RTL and the final netlist | closed | `release15` |
| control-frame CRCs checked, the later good `AFC` of a cycle passed on (review rows C11, E1) | closed | `tests/control_frames`: `bad_afc_hold`, `crc_next_word`, `afc_pair_wrap`, failing on release 1.4.1 |
| burst ends and aborts drop a control frame that waits for its CRC pair (row R32); two and four dropped in one word counted (row R31) | closed | `tests/control_frames`: `cut_short`, `two_in_word` |
| a dropped control frame clears the other direction's last `AFC` (row R33) | closed | `tests/control_frames`: `dropped_afc_hold`, `kept_afc` |
| the window of an `AFC` against a frame end, derived (row E2) | closed | the interface: 46.9 ns and 44.4 ns at 851 ps, inside the bench's 80 ns; `e2_afc_first`, `e2_frame_first` |
| the deskew's unreachable branch (row F7) | closed | removed; coverage in `release15` |
| register bank counters gated | closed | 43 gates; registers 7.29 to 5.37 mW, sign-off power 52.47 to 49.90 mW (`runs/respin15.rst`) |
| release 1.4.1's change in the RTL, its ECO retired | closed | `tests/open_write`; `make release RELEASE=1.4.1` rebuilds that release |
| the replay model (row R34) | open | `make model-replay` fails: the hold rules can trace a replay twice (S1, S2) and lose frames without a gap flag after a dropped `AFC` (S3); the candidate rule passes the model (`make model-replay-resume`) but fails the locked bench's `errors`, `lane_events` and `peak` runs, whose reference model takes adopt after a hold (review row R36, `runs/respin15.rst`) |
| the model's counterexamples as bench cases | open, failing | `make control_frames_model`: `model_s1`, `model_s2`, `model_s3` fail on this release |
| mutant 26 of release 1.4's draw (the `h2d` lane 1 overflow counter's carry into bit 22, review row R35) | closed | `tests/mutants` test `overflows`, 4,194,304 overflows (43.15 ms simulated): passes on the RTL in 18 minutes and fails with mutant 26 in 34 (run `mutant26_15`, beside the release run; at 10,000 overflows 2.4 s and 4.6 s) |
| surviving mutants of release 1.5's draw | three caught by extra benches, one cannot be seen | 5 (the `h2d` lane 0 overflow carry into bit 20) fails `overflows_h0` at 1,048,576 overflows and 97 (a `d2h` clear decode) fails `clears`, both in `tests/mutants`; 10 (an RTT history write bit) fails `tests/window`; 35 (the reset of the trace buffer's written event) cannot be seen at any port, since its only reader is in reset with it (`tests/mutants/README.rst`) |
| abstract, pins, M7 bands and bump points of release 1.3 | closed | `make check_abstract` against release 1.4.1 rebuilt from its commit, `make check_bumps` |
| releases 1.0, 1.1.1, 1.2, 1.3, 1.4 and 1.4.1 rebuilt from their commits | closed | `make release`: every final DEF, netlist and SPEF equal to its release run's by SHA-256; release 1.4.1 in runs `rebuild141b` and `release15`, release 1.4 in `rebuild14b`, release 1.5 in `rebuild15` |
| bench in `tb/` equal to the locked one | closed | sign-off `lock` |
| lane stress test (+/-300 ppm, 16 symbols of skew, no overflow, records match the model) | closed | bench `workload` in `release15` |
| SRAM timing, power and drop | estimate | the kit's SRAM views are typical only |
| thin margins: hold +10.7 ps at FF against the 10 ps goal, on a scan chain's entry from `scan_in[7]`; the flow read 14.0 ps there | open | `runs/respin15.rst` |
| CI, `.ci/run` in a fresh clone with an empty environment | closed | run `ci15` on 1164086, 929 s on seven CPUs beside the release run; run `ci15b` on 75b295a, the last commit before this line's, 1,003 s on eight CPUs |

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
| `tests/scan/`, `tests/xprop/` | the benches of the scan shift and four-state reset checks |

## Building and testing

The tools needed are the sign-off command `signoff` (it judges the design; the project runs it as
installed), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, Verilator, KLayout and GNU make. The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of sign-off (lock, design, bench, mutants, coverage), the flow at full
size through detailed routing with its route check, the early sign-off of the placed layout, the
floorplan checks, the bump-point check on its failing input, the spare-cell check on the routed
layout and on its failing input, and the equivalence proof of the routed netlist. `make signoff`
rebuilds every stage from a clean checkout to GDS and the hand-off views, stops if the bump points in
`signoff/bumps.toml` differ from the ones the layout gives, rebuilds release 1.4.1 from its commit and
stops if this release's abstract differs from it, runs the sign-off command, and then the project's
own checks on the final layout, the spare-cell check, the window-table, open-task write and
control-frame benches on the RTL and the final netlist and the timing at 851 ps among them.
`make release RELEASE=1.0`, `RELEASE=1.1.1`, `RELEASE=1.2`, `RELEASE=1.3`, `RELEASE=1.4`,
`RELEASE=1.4.1` or `RELEASE=1.5` rebuilds a release in `build/release/` from its commit and compares
its final DEF, netlist and SPEF with its sign-off run's by SHA-256. `make mutants_check` runs the extra
counter bench on the RTL and on the mutants of the last sign-off run, `make mutant26_full` the full
4,194,304 overflows of mutant 26, and `make window_mutants` the window-table bench.
`make timing_classes` times a layout in both modes at SS and FF and sorts its failing endpoints by
cause (`CORE_PERIOD_PS` sets another period), and `make workload_851` runs the locked bench's workload
and peak runs at 0.851 ns. `make spare_trial` rebuilds a cone from spare cells by metal-only edits on a
copy of the final database and times it. `make control_frames_model` runs the replay model's three
counterexamples, which fail on this release. `make model` runs the Murphi models (outside CI); its
replay model fails on the rules as stated. Stages keep their databases in `build/`, and a stage is
redone when the content of its inputs changes.
