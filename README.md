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
`make picture` drew it from the final DEF of run `flow16a`.

This is release 1.6, a base-layer build of release 1.5.1's function with two mends in the deskew and
merge stage of both directions. An `MK0` of the next burst now ends an aligned burst only once the
other lane shows a marker or holds three pairs, as an `EOB` on one lane does, so that under skew the
late lane's last pairs are no longer dropped when a burst's `EOB` is lost on the line. Two head
markers now pair only when their arrival stamps differ by 26 core cycles or less, and otherwise the
older one is dropped as a resynchronization, so that a missed marker costs only its own burst when
the next burst follows more than 28 core cycles and one lane cycle after it (review rows R42, R43 and
S5). Release 1.5.1's hold rules, a metal-only change there, are now in `rtl/`. The locked bench in
`tb/` is release 1.5's, so its change for those rules stays a patch (`tests/locked_bench/tb.patch`)
that `make bench_sources` applies to a copy, which is the design's bench. The outline, pins, pin
order, M7 bands, bump points and LEF abstract are release 1.5.1's, and every mask is new. The
metal-only scripts (`flow/eco_*`, `eco/`, `signoff/ufs_tracer_eco.toml`) are no longer in the build
or CI; they run at release 1.5.1's commit a35a6c0, which `make release RELEASE=1.5.1` rebuilds.
Releases 1.0, 1.1.1, 1.2, 1.3, 1.4, 1.4.1, 1.5, 1.5.1 and 1.6 are rebuilt from their commits by
`make release`.

The release run `release16`, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
47f812f with an empty environment, built release 1.6 to GDS and its views, rebuilt release 1.5.1 from
its commit and found this release's abstract equal to its ECO's, and gave SIGNOFF PASS with
`--release` (29 passed, goals 6 of 6, record 17 of 17). Every own check passed in the same run, so
`make signoff` ended with status 0 (131 minutes). Release 1.6 is signed off. A run with `--record` of
its own (`record16`) wrote `runs/signoff.csv` beforehand on the same layout, and `runs/deskew16.rst`
records the two faults, their runs and release 1.5.1 against 1.6. The table gives each target against the
figure of the final layout in the release run. The commits after 47f812f change this file, the run
records and the Makefile's release table. The chip team's reference is `doc/integration.rst`, whose
first section lists what changes for the chip, and `tools/README.rst` names the tools and which step
each runs.

| target | specification's limit | measured on release 1.6 | run |
|---|---|---|---|
| `clk_core` period, `func` | at most 0.769 ns by the goal (1.3 GHz) | 0.769 ns in the constraints and every bench run | `release16` |
| setup slack, `func` and `shift`, SS, TT, FF with 5% OCV | 0 or more | +4.8 ps (`func`, SS, from `trace_ready` into `u_trace_buffer.trace_data[74]`; release 1.5.1: +11.9 ps), +119.3 ps (`shift`, SS), TNS 0 | `release16` |
| hold slack, both modes, every corner | 0 or more, and 10 ps by the goal | +12.0 ps (FF), +20.8 ps (TT), +32.0 ps (SS) | `release16` |
| setup and hold at the chip's 1.175 GHz (851 ps), both modes, SS and FF | 0 or more | setup +86.0 ps (SS), hold +14.1 ps (FF) | own check `timing_851` in `release16` |
| sign-off power in the bench's workload at 0.769 ns, SRAMs at 2 mW | at most 60 mW by the goal | 50.54 mW (release 1.5.1: 49.90 mW) | `release16` |
| `clk_core` insertion delay and skew | 380 ps, 60 ps | 323.3 ps, 38.0 ps (own check at SS, over every register, the spare flops and the 16 SRAM clock pins); sign-off: mean latency 280.1 ps | own check `clock_tree` in `release16` |
| lane clock insertion delay and skew | 380 ps, 60 ps | 83.7 to 85.8 ps, at most 4.9 ps | own check `clock_tree` in `release16` |
| clock transition at the clock gates and SRAM clock pins, SS | the libraries' limits (320 ps, 227 ps) | 63.7 ps, 33.6 ps | own check `clock_tree`; sign-off `electrical` |
| Gray buses: launch to first synchronizer, bit-to-bit spread, SS and FF | 600 ps, 100 ps | 198.9 ps and 98.5 ps at SS (`u_lane_h1` read pointer), 107.4 ps and 52.8 ps at FF | own check `gray_bus` in `release16` |
| static IR drop per rail, SRAMs at 2 mW | 3% | 1.06% on the worst rail (VSS), at 50.54 mW | `release16` |
| SLVT share of cells | 25% | 2.9% | own check `slvt_share` in `release16` |
| spare cells: clusters, rules and reach | the specification's sections Release 1.4 and 1.4.1 | 124 clusters, 2,196 spares, none used, every kind within reach | own check `spare_cells` in `release16` |
| deskew marker rules (rows R42, R43) | the specification's section Deskew and merge | `tests/control_frames`: `mk0_ends_burst` and `missed_marker_train` fail on release 1.5.1's RTL and pass on the RTL and the final netlist, with the bench's other 19 cases | `ctl16`, `ci16b`, own check `control_frames_check` in `release16` |
| equivalence of the final netlist with the RTL | proved | proved in two steps (`make equiv`) | sign-off `equiv` in `release16`, `make equiv` in `equiv16a` and `ci16b` |
| die area, outline of the RTL freeze | 40,900 um2 | 40,894 um2 (247.48 x 165.24 um), abstract equal to release 1.5.1's | `release16` |
| placed cells | about 80,000 | 73,695 synthesized, 101,279 placed and routed | `release16` |
| header to record without contention | 9 core cycles | assertion in the correlator holds in every bench run | `release16` |
| line rate with +/-300 ppm and 16 symbols of skew, no elastic-buffer overflow | 100% of offered UPIUs traced and matched | 100% at 0.769 ns | bench `workload` in `release16` |
| merged words per core cycle, peak | 0.99 | 0.9973 at 0.769 ns | bench `peak` in `release16` |
| mutants caught, all and in control logic | 85%, 70% | 90% (27 of 30), 95% (19 of 20), with the patched bench | `release16` |
| coverage, lines and branches | 90% | 99.9%, 99.6% | `release16` |
| router and deck DRC | none beyond a stock block's | router 0, deck 0 beyond the stock rules, LVS clean | `release16` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--release` | `release16` |

Figures come from the runs in `runs/README.rst`. The SRAM views are typical only, so paths that touch
them, power and drop are estimates, as sign-off notes. Sign-off's power adds the specification's 2 mW
for each SRAM to the SRAM views' own power. The design is a single level, so flat timing across a
hierarchy does not apply.

What is closed and what stays open at release 1.6, with figures from run `release16` on commit
47f812f:

| item | state | reason or record |
|---|---|---|
| every sign-off check, both modes, SS, TT and FF, with the goals and the release bars | closed | `release16`: SIGNOFF PASS with `--release`, goals 6 of 6, record 17 of 17 |
| a burst ended by the next burst's `MK0` under skew (row R42) | closed | `mk0_ends_burst` fails on release 1.5.1's RTL and passes on release 1.6's RTL and final netlist (`runs/deskew16.rst`) |
| a missed marker ahead of a train of bursts (rows R43, S5) | closed for bursts more than 28 core cycles and one lane cycle apart | `missed_marker_train`; closer bursts can be lost with the missed one, as the specification's Deskew and merge section states |
| release 1.5.1's hold rules, the replay model and its counterexamples S1 to S3, rows R36 to R39 | closed | `make model` (run `model16`); the control-frame bench's hold and model cases pass on the RTL and the final netlist and fail on release 1.5 (`ctl16`) |
| the fresh-`AFC` alternative (row R41) | open | passes the replay model's properties at every size tried; release 1.6 mends only the deskew stage and does not take it |
| the locked bench and the hold rules (rows R40, R44) | open | `tb/` stays release 1.5's locked bench, so its change is a patch applied to a copy (`make bench_sources`); `signoff` compares `tb/` with the lock |
| the patched bench's reach of the clear and lost-mark rules | open, covered by the extra bench | the locked bench's scenarios send no clear during a hold; the control-frame bench's cases fail on copies of the RTL without the clear term or the lost mark (`runs/bench151.rst`) |
| own checks: Gray buses, clock trees, SLVT share, layers, spare cells, scan shift, four-state reset, timing at 851 ps, the window-table, counter, open-task write and control-frame benches | closed | `release16` |
| the counter bench's `clears` counts under release 1.5.1's hold rules | closed | it failed on the RTL that holds the rules (`mut16`), because release 1.5.1's own checks ran it only on release 1.5's RTL; its `h2d` counts now follow the specification's Frame decoder section and it passes (`mut16b`) |
| surviving mutants of the draw | three caught by extra benches, one cannot be seen | 5 and 97 (register bank counters, `tests/mutants`, run `mut16c`), 10 (RTT history write bit, `tests/window`, run `win16`), 36 (the trace buffer's written event, which no port can see) |
| thin margins: setup +4.8 ps at SS on the `trace_ready` port path (its 425 ps input budget and the hold buffers that the zero minimum delay needs), hold +12.0 ps at FF against the 10 ps goal, Gray-bus spread 98.5 ps at SS on `u_lane_h1`'s read pointer against 100 ps | open | `record16`, `checks16a` |
| SRAM timing, power and drop | estimate | the kit's SRAM views are typical only |
| CI, `.ci/run` in a fresh clone with an empty environment, the RTL with the patched bench and the final netlist's equivalence | closed | run `ci16` on b9decb5, 1,648 s on seven CPUs beside the record run; run `ci16b` on 47f812f, 1,896 s beside the release run; run `ci16c` on 5a28f91, the last commit before these records, 1,973 s on the default eight CPUs |
| releases 1.0 to 1.6 rebuilt from their commits | closed | `make release`: release 1.5.1 inside `release16`, release 1.6 in run `rebuild16` |
| abstract, pins, M7 bands and bump points of release 1.3 | closed | `make check_abstract` against release 1.5.1 and `make check_bumps` in `release16` |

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
| `tests/control_frames/` | an extra bench of the same top for the control frames' CRC check, the counters, the frame-end window, the hold rules, the replay model's counterexamples and the deskew marker rules |
| `tests/locked_bench/` | the change of the locked bench's reference model for the hold rules, which `make bench_sources` applies to a copy of `tb/` |
| `eco/` | release 1.5.1's patches to release 1.5's RTL and control-frame bench and the copy's design description, which run only at release 1.5.1's commit |
| `tests/scan/`, `tests/xprop/` | the benches of the scan shift and four-state reset checks |

## Building and testing

The tools needed are the sign-off command `signoff` (it judges the design; the project runs it as
installed), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, Verilator, KLayout and GNU make. The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of sign-off (lock, design, bench, mutants, coverage) on the RTL with
the patched copy of the locked bench, the control-frame bench on the RTL, the flow at full size
through detailed routing with its route check, the early sign-off of the placed layout, the floorplan
checks, the bump-point check on its failing input, the spare-cell check on the routed layout and on
its failing input, and the equivalence proof of the routed netlist against the RTL. `make signoff`
rebuilds every stage from a clean checkout to GDS and the hand-off views, stops if the bump points in
`signoff/bumps.toml` differ from the ones the layout gives, rebuilds release 1.5.1 from its commit
and stops if this release's abstract differs from it, runs the sign-off command
(`signoff/ufs_tracer.toml`), and runs the project's own checks on the final layout: the spare-cell
check, the window-table, open-task write and control-frame benches on the final netlist, the
control-frame bench on releases 1.4.1, 1.5 and 1.5.1, and the timing at 851 ps among them. `make
release RELEASE=1.0`, `RELEASE=1.1.1`, `RELEASE=1.2`, `RELEASE=1.3`, `RELEASE=1.4`, `RELEASE=1.4.1`,
`RELEASE=1.5`, `RELEASE=1.5.1` or `RELEASE=1.6` rebuilds a release in `build/release/` from its commit and compares
its final DEF, netlist and SPEF with its sign-off run's by SHA-256. `make mutants_check` runs the
extra counter bench on the RTL and on the mutants of the last sign-off run, `make mutant26_full` the
full 4,194,304 overflows of mutant 26, and `make window_mutants` the window-table bench. `make
timing_classes` times a layout in both modes at SS and FF and sorts its failing endpoints by cause
(`CORE_PERIOD_PS` sets another period), and `make workload_851` runs the bench's workload and peak
runs at 0.851 ns. `make spare_trial` rebuilds a cone from spare cells by metal-only edits on a copy
of the final database and times it. `make control_frames_check` runs the control-frame bench on the
RTL, on the final netlist and on the earlier releases. `make model` runs the Murphi models (outside
CI). Stages keep their databases in `build/`, and a stage is redone when the content of its inputs
changes.
