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
six M7 bands kept for the top's DRAM bus, the spare cell clusters in red with the label at the
cluster whose spares the metal-only change uses, and the pins on each edge. `make picture` drew it
from the final DEF of release 1.4.1, equal by SHA-256 to that of run `release141`.

This is release 1.4.1, a change of release 1.4 made in the metal and via layers alone: a response no
longer writes its tag's entry in the open-task table, a write that no port could see. The edit is
derived from release 1.4's final database by `flow/eco_metal.tcl`: it traces the write-enable cone
of the open-task macros, ties the response bit's one input in it, and builds the three gates that
the cone shares with a record flag again from spare cells of one cluster; `flow/eco_wires.py` then
routes only the changed branches, on M2 to M5, with every other wire held. No cell is added, removed,
moved or resized, and the masks from V5 up are release 1.4's. The RTL change is a patch in `eco/`,
so `rtl/` stays release 1.4's and `make` rebuilds it. Release 1.4 is release 1.3's function, timing
and abstract with 124 clusters of spare cells (2,196 cells) for such changes; release 1.3 is the
1.3 GHz speed grade (`clk_core` at 769 ps), whose layout also meets the chip's 1.175 GHz. The outline,
pins, pin order, M7 bands, abstract and bump points are release 1.3's. Releases 1.0, 1.1.1, 1.2, 1.3,
1.4 and 1.4.1 are rebuilt from their commits by `make release`.

The release run `release141`, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
c7a89bd, rebuilt release 1.4 and its views (final databases equal to its release run's), rebuilt
release 1.3 from its commit and found its abstract equal, gave SIGNOFF PASS on release 1.4's
configuration, applied the metal-only change, and gave SIGNOFF PASS on the ECO's configuration,
`signoff/ufs_tracer_eco.toml`, with its `[frozen]` table and goals and nothing open. The project's own
checks passed on both final layouts. A run with `--record` of its own (`record141`) wrote the ECO's
figures beforehand. The table gives each target against the figure that the release run measured.
The commits after c7a89bd change only this file, the release and run records, a run name in the
review table, the Makefile's release table and the layout picture with its script. The chip team's reference is `doc/integration.rst`, whose first section lists the
changed masks and views, and `tools/README.rst` names the tools and which step each runs.

| target | specification's limit | measured | run |
|---|---|---|---|
| `clk_core` period, `func` | at most 0.769 ns by the goal (1.3 GHz) | 0.769 ns in the constraints and every bench run | `release141` |
| setup slack, `func` and `shift`, SS, TT, FF with 5% OCV | 0 or more | +20.3 ps (`func`, SS), +101.3 ps (`shift`, SS), TNS 0, as release 1.4; +78.4 ps on the worst path through a changed net (flow's extraction) | `release141`, `eco141` |
| hold slack, both modes, every corner | 0 or more, and 10 ps by the goal | +13.8 ps (FF), +21.2 ps (TT), +32.9 ps (SS); +28.8 ps at FF through a changed net | `release141`, `eco141` |
| setup and hold at the chip's 1.175 GHz (851 ps), both modes, SS and FF | 0 or more | setup +87.4 ps (SS), hold +14.2 ps (FF), both modes | own check `timing_851` in `release141` |
| metal-only change: cells added, removed, moved, resized | 0 by the goals | 0, 0, 0, 0 | `release141`, `[frozen]` |
| metal-only change: base layers, pins, pin order, outline, clock tree, masks V5 to V9 | unchanged by `[frozen]` | 0 changes on each; LEF abstract equal to release 1.4's | `release141`, `eco141b` |
| metal-only change: nets rerouted | at most the edit's 10 by the goal | 10, with 60 um of wire added on M2 to M5 | `release141`, `eco141` |
| sign-off power in the bench's workload at 0.769 ns, SRAMs at 2 mW | at most 60 mW by the goal | 52.47 mW (release 1.4: 52.48 mW; 36 fewer open-task accesses) | `release141`, `runs/record141.rst` |
| `clk_core` insertion delay and skew | 380 ps, 60 ps | 327.5 ps, 56.3 ps (own check at SS, over every register, the 196 spare flops and the 16 SRAM clock pins); sign-off: mean latency 276.1 ps | `release141`, own check `clock_tree` |
| lane clock insertion delay and skew | 380 ps, 60 ps | 84.4 to 85.9 ps, at most 4.4 ps | own check `clock_tree` in `release141` |
| clock transition at the clock gates and SRAM clock pins, SS | the libraries' limits (320 ps, 227 ps) | 73.7 ps, 33.1 ps | own check `clock_tree`; sign-off `electrical` |
| Gray buses: launch to first synchronizer, bit-to-bit spread, SS and FF | 600 ps, 100 ps | 168.7 ps and 64.3 ps at SS, 83.7 ps and 28.5 ps at FF | own check `gray_bus` in `release141` |
| static IR drop per rail, SRAMs at 2 mW | 3% | 1.01% on VDD (7.1 mV), 1.00% on VSS (7.0 mV), at 52.47 mW | `release141` |
| SLVT share of cells | 25% | 3.1% (3,044 of 98,909 cells, 496 of them spares) | own check `slvt_share` in `release141` |
| spare cells: used ones, and count, reach, ties, chains and clocks of the rest | the specification's sections Release 1.4 and 1.4.1 | 4 used (3 gates and a tie cell of cluster 71, as the edit says); the rest within 16.9 um and 17.3 um of the logic rows, 18.7 um and 71.0 um in the strips, every input tied, none on a chain | own check `spare_cells` in `release141` |
| no open-task write on a response | the specification's section Open-task table | bench `tests/open_write`: 0 response writes in 108 on the patched RTL and on the ECO's netlist; fails on release 1.4's netlist (48 response writes) | `make open_write_check` in `release141` |
| starting utilization | 62% | 62.0% at RTL freeze, which sized the outline; 72.3% at the end | `w32_place`, `release14` |
| die area, outline of the RTL freeze | 40,900 um2 | 40,894 um2 (247.48 x 165.24 um), abstract equal to release 1.3's | `release141`, `make check_abstract` |
| placed cells | about 80,000 | 72,978 synthesized from the patched RTL, 98,909 placed and routed with clock and hold buffers and spares | `release141` |
| header to record without contention | 9 core cycles | assertion in the correlator holds in every bench run | `release141` |
| line rate with +/-300 ppm and 16 symbols of skew, no elastic-buffer overflow | 100% of offered UPIUs traced and matched | 100% at 0.769 ns | bench `workload` in `release141` |
| merged words per core cycle, peak | 0.99 | 0.9973 at 0.769 ns | bench `peak` in `release141` |
| mutants caught, all and in control logic | 85%, 70% | 86.7% (26 of 30), 100% (20 of 20), on the patched RTL | `release141` |
| coverage, lines and branches | 90% | 100%, 99.6% (471 of 473 branches), on the patched RTL | `release141` |
| equivalence of the ECO's netlist with the patched RTL | proved | proved in two steps; against release 1.4's synthesis it fails at the 270 open-task write points, as it must | `make equiv_eco`, `make equiv_eco_release` |
| router and deck DRC | none beyond a stock block's | router 0 round the changed nets, deck 0 beyond the stock rules, LVS clean | `release141`, `eco141` |
| sign-off verdict, release 1.4's configuration and the ECO's | SIGNOFF PASS | SIGNOFF PASS with `--release` on both, nothing open | `release141` |

Figures come from the runs in `runs/README.rst`. The SRAM views are typical only, so paths that touch
them, power and drop are estimates, as sign-off notes. Sign-off's power adds the specification's 2 mW
for each SRAM to the SRAM views' own power, and `runs/power_figures14.rst` splits it by class, release
1.3 against 1.4. The design is a single level, so flat timing across a hierarchy does not apply.

What is closed and what stays open at release 1.4.1, with figures from run `release141` on commit
c7a89bd:

| item | state | reason or record |
|---|---|---|
| every sign-off check of the ECO's configuration, both modes, SS, TT and FF, with `[frozen]` and its goals, and the release bars | closed | `release141`, SIGNOFF PASS with `--release`, goals 11 of 11, record 17 of 17 |
| every sign-off check of release 1.4's configuration, with the release bars | closed | `release141`, SIGNOFF PASS with `--release`, goals 6 of 6, record 17 of 17 |
| own checks on both final layouts: Gray buses, clock trees, SLVT share, layers, spare cells (with the used ones on the ECO's), scan shift through every chain, four-state reset, timing at 851 ps, the window-table and open-task write benches on the final netlists | closed | `release141` |
| metal-only change: edit derived from the final database, changed branches only, masks V5 up held | closed | specification's section Release 1.4.1, `runs/eco141.rst`, review rows R26 to R30 |
| a response's write that no port sees (review row F5) | closed | dropped by release 1.4.1; bench `tests/open_write` fails on release 1.4's netlist and passes on 1.4.1's |
| pipeline model with the change | closed | `make model`, model document |
| equivalence of the ECO's netlist with the patched RTL | closed, in two proofs | `make equiv_eco`; `make equiv_eco_release` fails at the 270 open-task write points, as it must |
| abstract, pins, M7 bands and bump points of release 1.3 | closed | `make check_abstract` in `release14`; the ECO's LEF equals release 1.4's, its bump points `signoff/bumps.toml` |
| releases 1.0, 1.1.1, 1.2, 1.3, 1.4 and 1.4.1 rebuilt from their commits | closed | `make release`: every final DEF, netlist and SPEF equal to its release run's by SHA-256; release 1.4.1 in run `rebuild141` |
| bench in `tb/` equal to the locked one | closed | sign-off `lock` |
| lane stress test (+/-300 ppm, 16 symbols of skew, no overflow, records match the model) | closed | bench `workload` in `release141` |
| surviving mutants of the locked bench, drawn on the patched RTL | three caught by extra benches, one stays | the same four as release 1.4: the d2h header and h2d resynchronization carries (28, 35) and the RTT history write bit (10) are caught by the benches of `tests/mutants` and `tests/window`; the h2d overflow carry (26) needs 4,194,304 overflows |
| register bank counters without clock gates | open | 1,414 bits, 2.3 mW: synthesis gates no enabled register with a synchronous reset (`runs/power_figures14.rst`) |
| AFC CRCs are not checked | open | review table row C11: the tracer only observes the link, and the case needs a bit error in an AFC during a hold; a base-layer change |
| only the last AFC of a word is passed on | open | review table row E1: as C11, it needs a bit error in an AFC; a base-layer change |
| an AFC that ends a hold within 80 ns of a frame end of the held direction | open | review table row E2: the outcome is stated as free, and the 80 ns are the bench's, not derived |
| a deskew branch that cannot be reached | open | review row F7 |
| SRAM timing, power and drop | estimate | the kit's SRAM views are typical only |
| thin margins: hold +13.8 ps at FF against the 10 ps goal, `clk_core` skew 56.3 ps of 60 ps by the own check | open | unchanged from release 1.4 (`runs/release14.rst`) |
| CI, `.ci/run` in a fresh clone with an empty environment | closed | run `ci141` on c7a89bd, 985 s on seven CPUs beside the release run, the metal-only stage, its route check and its goal on rerouted nets among the steps; run `ci141b` on c67848b, 994 s on eight CPUs; run `ci141c` on d581ebb, the README's commit before this line, 1,048 s on eight CPUs |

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
| `signoff/` | the sign-off configurations of release 1.4 and of its metal-only change, their shared settings, the specification's locked limits, the bump points and the open items |
| `doc/` | the specification, the interface, the integration notes, the review table and the models |
| `runs/` | the table of flow runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
| `tests/mutants/` | an extra bench of the same top that reaches two counter mutants that the testbench leaves alive |
| `tests/window/` | an extra bench of the same top for the window table's back-to-back updates and the RTT history |
| `tests/open_write/` | an extra bench of the same top that watches the open-task table's writes at its macros |
| `eco/` | the patch of release 1.4.1 against release 1.4's RTL, and the design file of the patched copy |
| `tests/scan/`, `tests/xprop/` | the benches of the scan shift and four-state reset checks |

## Building and testing

The tools needed are the sign-off command `signoff` (it judges the design; the project runs it as
installed), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, Verilator, KLayout and GNU make. The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of sign-off (lock, design, bench, mutants, coverage), the flow at full
size through detailed routing with its route check, the early sign-off of the placed layout, the
floorplan checks, the bump-point check on its failing input, the spare-cell check on the routed
layout and on its failing input, the equivalence proof of the routed netlist, and the metal-only
change of release 1.4.1 on the filled layout with its route check and its goal on rerouted nets.
`make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views, stops if the
bump points in `signoff/bumps.toml` differ from the ones the layout gives, rebuilds release 1.3 from
its commit and stops if release 1.4's abstract differs from it, runs the sign-off command on release
1.4's configuration, applies the metal-only change (`make eco`, `make eco_views`), stops if its bump
points or its count of changed nets differ from the committed ones, runs the sign-off command on the
ECO's configuration, and then the project's own checks on both final layouts, the spare-cell check,
the window-table and open-task write benches on the final netlists and the timing at 851 ps among
them. `make release RELEASE=1.0`,
`RELEASE=1.1.1`, `RELEASE=1.2`, `RELEASE=1.3`, `RELEASE=1.4` or `RELEASE=1.4.1` rebuilds an earlier release in `build/release/` from its commit and compares its
final DEF, netlist and SPEF with its sign-off run's by SHA-256. `make mutants_check` runs the extra
counter bench on the RTL and on the mutants of the last sign-off run, and `make window_mutants` the
window-table bench. `make timing_classes` times a layout in both modes at SS and FF and sorts its
failing endpoints by cause (`CORE_PERIOD_PS` sets another period), and `make workload_851` runs the
locked bench's workload and peak runs at 0.851 ns. `make spare_trial` rebuilds a cone from spare
cells by metal-only edits on a copy of the final database and times it. `make eco` applies the
metal-only change of release 1.4.1 to release 1.4's final database in `build/eco`, `make equiv_eco`
proves it equal to the patched RTL, and `make open_write_check` runs the open-task write bench on the
patched RTL, the ECO's netlist and release 1.4's. `make model` runs the Murphi models (outside CI). Stages keep their databases in `build/`, and a stage is redone when
the content of its inputs changes.
