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
`make picture` draws it from the final DEF.

This is release 1.4, release 1.3's function, timing and abstract with spare cells built into the
layout, so that a later functional fix can be made in the metal and via layers alone. 124 clusters
(2,196 cells) stand on a 16 um grid over the logic rows, in the lane regions, under the register
port and, as small gate clusters, in the strips of rows over the macros; each full cluster holds
inverters, buffers, NAND2 and NOR2 at x2 in RVT and SLVT, AND2, OR2, two AO32, OAI22, XOR2, XNOR2, a
plain flop and a flop with asynchronous set and clear, all inputs tied and the flops on their
region's clock tree. A spare trial rebuilt a cone of 16 gates and two flops from spares by metal-only
edits and met 769 ps. Release 1.3 is the 1.3 GHz speed grade (`clk_core` at 769 ps), whose layout
also meets the chip's 1.175 GHz. The outline, pins, pin order, M7 bands, abstract and bump points are
release 1.3's, so the chip can take release 1.4 in its place. Releases 1.0, 1.1.1, 1.2 and 1.3 are
rebuilt from their commits by `make release`.

The release run `release14`, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
d10f700, rebuilt the block and its views, rebuilt release 1.3 from its commit and found its final
databases equal to its release run's and its abstract equal to this one, gave SIGNOFF PASS with
nothing open, and the project's own checks passed on the final layout, the spare check among them.
A run with `--record` of its own (`record14`) wrote the figures beforehand. The table gives each
target against the figure that the release run measured. The commits after d10f700 change only this
file, the release records and the run records. The chip team's reference is `doc/integration.rst`,
whose first section says what release 1.4 changes, and `tools/README.rst` names the tools and which
step each runs.

| target | specification's limit | measured | run |
|---|---|---|---|
| `clk_core` period, `func` | at most 0.769 ns by the goal (1.3 GHz) | 0.769 ns in the constraints and every bench run | `release14` |
| setup slack, `func` and `shift`, SS, TT, FF with 5% OCV | 0 or more | +20.3 ps (`func`, SS), +101.3 ps (`shift`, SS), TNS 0 | `release14` |
| hold slack, both modes, every corner | 0 or more, and 10 ps by the goal | +13.8 ps (FF), +21.2 ps (TT), +32.9 ps (SS) | `release14` |
| setup and hold at the chip's 1.175 GHz (851 ps), both modes, SS and FF | 0 or more | setup +87.4 ps (SS), hold +14.2 ps (FF), both modes | own check `timing_851` in `release14` |
| sign-off power in the bench's workload at 0.769 ns, SRAMs at 2 mW | at most 60 mW by the goal | 52.48 mW, of which 0.34 mW in the spare cells (release 1.3: 51.53 mW) | `release14`, `runs/power_figures14.rst` |
| `clk_core` insertion delay and skew | 380 ps, 60 ps | 327.5 ps, 56.3 ps (own check at SS, over every register, the 196 spare flops and the 16 SRAM clock pins); sign-off: mean latency 276.1 ps, skew 39.6 ps | `release14`, own check `clock_tree` |
| lane clock insertion delay and skew | 380 ps, 60 ps | 84.4 to 85.9 ps, at most 4.4 ps | `release14`, own check `clock_tree` |
| clock transition at the clock gates and SRAM clock pins, SS | the libraries' limits (320 ps, 227 ps) | 73.7 ps, 33.1 ps | `release14`, own check `clock_tree`; sign-off `electrical` |
| Gray buses: launch to first synchronizer, bit-to-bit spread, SS and FF | 600 ps, 100 ps | 168.7 ps and 64.3 ps at SS, 83.7 ps and 28.5 ps at FF | `release14`, own check `gray_bus` |
| static IR drop per rail, SRAMs at 2 mW | 3% | 1.01% on VDD (7.1 mV), 1.00% on VSS (7.0 mV), at 52.48 mW | `release14` |
| SLVT share of cells | 25% | 3.1% (3,044 of 98,909 cells, 496 of them spares) | `release14`, own check `slvt_share` |
| spare cells: count, reach from the logic rows and the strips, ties, chains, clocks | the specification's section Release 1.4: at least 85 full and 10 strip clusters, 25 um to each gate kind and 40 um to each flop kind on the cell's clock, 25 and 75 um in the strips | 108 full and 16 strip clusters (2,196 cells); 16.9 um and 17.3 um; 18.7 um and 71.0 um; every input tied, none on a chain, every flop on its region's clock | own check `spare_cells` in `release14` |
| starting utilization | 62% | 62.0% at RTL freeze, which sized the outline; 72.3% at the end | `w32_place`, `release14` |
| die area, outline of the RTL freeze | 40,900 um2 | 40,894 um2 (247.48 x 165.24 um), abstract equal to release 1.3's | `release14`, `make check_abstract` |
| placed cells | about 80,000 | 72,971 synthesized, 98,909 placed and routed with clock and hold buffers and spares | `release14` |
| header to record without contention | 9 core cycles | assertion in the correlator holds in every bench run | `release14` |
| line rate with +/-300 ppm and 16 symbols of skew, no elastic-buffer overflow | 100% of offered UPIUs traced and matched | 100% at 0.769 ns; 100% at 0.851 ns (`make workload_851`, release 1.3) | bench `workload` in `release14` |
| merged words per core cycle, peak | 0.99 | 0.9973 at 0.769 ns | bench `peak` in `release14` |
| mutants caught, all and in control logic | 85%, 70% | 86.7% (26 of 30), 100% (20 of 20) | `release14` |
| coverage, lines and branches | 90% | 100%, 99.6% (471 of 473 branches) | `release14` |
| router and deck DRC | none beyond a stock block's | router 0, deck 0 beyond the stock rules, LVS clean | `release14` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--release`, nothing open | `release14` |

Figures come from the runs in `runs/README.rst`. The SRAM views are typical only, so paths that touch
them, power and drop are estimates, as sign-off notes. Sign-off's power adds the specification's 2 mW
for each SRAM to the SRAM views' own power, and `runs/power_figures14.rst` splits it by class, release
1.3 against 1.4. The design is a single level, so flat timing across a hierarchy does not apply.

What is closed and what stays open at release 1.4, with figures from run `release14` on commit
d10f700:

| item | state | reason or record |
|---|---|---|
| every sign-off check, both modes, SS, TT and FF, with the release bars | closed | `release14`, SIGNOFF PASS with `--release`, goals 6 of 6, record 17 of 17 |
| own checks on the final layout: Gray buses, clock trees, SLVT share, layers, spare cells, scan shift through every chain, four-state reset, timing at 851 ps, the window-table bench on the final netlist | closed | `release14` |
| spare cells for metal-only changes: count, mix, spread, ties, chains and clocks | closed | specification's section Release 1.4, `runs/flow14.rst`, own check `spare_cells`, review rows R21 to R25 |
| spare trial: a cone rebuilt from spares by metal-only edits, timed at SS and FF | closed | `runs/spare_trial.rst`: setup +67.7 ps at SS and hold +17.3 ps at FF on every touched path, on a copy that is not released |
| abstract, pins, M7 bands and bump points of release 1.3 | closed | `make check_abstract` in `release14`; bump points equal `signoff/bumps.toml` |
| releases 1.0, 1.1.1, 1.2 and 1.3 rebuilt from their commits | closed | `make release`: release 1.3's final DEF, netlist and SPEF equal to `release13`'s by SHA-256, by hand and again inside `record14` and `release14` |
| bench in `tb/` equal to the locked one | closed | sign-off `lock` |
| lane stress test (+/-300 ppm, 16 symbols of skew, no overflow, records match the model) | closed | bench `workload` in `release13` |
| routed netlist equal to the RTL, with the clock gates | closed, in two proofs | `make equiv`, in CI; a single proof ran out of its hour (`runs/equiv.rst`) |
| surviving mutants of the locked bench | three caught by extra benches, one stays | `tests/mutants/README.rst`: the d2h header and h2d resynchronization carries (28, 35) at 123,392 and 384 events, the h2d overflow carry (26) needs 4,194,304 overflows; `tests/window/README.rst`: the RTT history write bit (10), caught by reading a tag's second RTT window from the SRAM |
| register bank counters without clock gates | open | 1,414 bits, 2.3 mW: synthesis gates no enabled register with a synchronous reset (`runs/power_figures14.rst`) |
| AFC CRCs are not checked | open | review table row C11: the tracer only observes the link, and the case needs a bit error in an AFC during a hold |
| only the last AFC of a word is passed on | open | review table row E1: as C11, it needs a bit error in an AFC |
| an AFC that ends a hold within 80 ns of a frame end of the held direction | open | review table row E2: the outcome is stated as free, and the 80 ns are the bench's, not derived |
| a deskew branch that cannot be reached, a response write that no port sees | open | review rows F5 and F7 |
| SRAM timing, power and drop | estimate | the kit's SRAM views are typical only |
| thin margins: hold +13.8 ps at FF against the 10 ps goal, `clk_core` skew 56.3 ps of 60 ps by the own check (the latest sinks are a spare flop and the open-task write registers, 0.7 ps apart) | open | `runs/flow14.rst`, `runs/release14.rst` |
| metal-only change with the spares: stage script and `[frozen]` table of the base layers | open | the next release's work; the spare trial's copy is not released |
| CI, `.ci/run` in a fresh clone with an empty environment | closed | run `ci14` on d10f700, 899 s on seven CPUs beside the release run; run `ci14b` on 6b4b8b8, the README's commit before this line, 848 s on eight CPUs |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench, its reference model, and simulation models of the SRAM macros and the clock gate |
| `model/` | Murphi models of the correlator's task messages and pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per flow stage, its settings by stage, and the pin order |
| `tools/` | the tool set-up: the make include, the synthesis script and which tool runs each step |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | the sign-off configuration, the specification's locked limits, the bump points and the open items |
| `doc/` | the specification, the interface, the integration notes, the review table and the models |
| `runs/` | the table of flow runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
| `tests/mutants/` | an extra bench of the same top that reaches two counter mutants that the testbench leaves alive |
| `tests/window/` | an extra bench of the same top for the window table's back-to-back updates and the RTT history |
| `tests/scan/`, `tests/xprop/` | the benches of the scan shift and four-state reset checks |

## Building and testing

The tools needed are the sign-off command `signoff` (it judges the design; the project runs it as
installed), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, Verilator, KLayout and GNU make. The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of sign-off (lock, design, bench, mutants, coverage), the flow at full
size through detailed routing with its route check, the early sign-off of the placed layout, the
floorplan checks, the bump-point check on its failing input, the spare-cell check on the routed
layout and on its failing input, and the equivalence proof of the routed netlist. `make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views,
stops if the bump points in `signoff/bumps.toml` differ from the ones the layout gives, rebuilds
release 1.3 from its commit and stops if this release's abstract differs from it, runs the
sign-off command, and then the project's own checks on the final layout, the spare-cell check, the
window-table bench on the final netlist and the timing at 851 ps among them. `make release RELEASE=1.0`,
`RELEASE=1.1.1`, `RELEASE=1.2`, `RELEASE=1.3` or `RELEASE=1.4` rebuilds an earlier release in `build/release/` from its commit and compares its
final DEF, netlist and SPEF with its sign-off run's by SHA-256. `make mutants_check` runs the extra
counter bench on the RTL and on the mutants of the last sign-off run, and `make window_mutants` the
window-table bench. `make timing_classes` times a layout in both modes at SS and FF and sorts its
failing endpoints by cause (`CORE_PERIOD_PS` sets another period), and `make workload_851` runs the
locked bench's workload and peak runs at 0.851 ns. `make spare_trial` rebuilds a cone from spare
cells by metal-only edits on a copy of the final database and times it. `make eco` applies the patches
in `eco/` for a functional ECO, and says so when there is none, as in this release. `make model` runs
the Murphi models (outside CI). Stages keep their databases in `build/`, and a stage is redone when
the content of its inputs changes.
