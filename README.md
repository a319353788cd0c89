# tortosa-uct: UFS command tracer

`ufs_tracer` is the capture core of a mobile-storage protocol analyzer. It taps both directions of a
two-lane UFS link at HS-G4 rate B through four capture lanes, rebuilds the UniPro frames of each
direction, parses every UPIU header, follows each task from its command to its response in a
correlator with 16 SRAM macros and a transfer-window table in flops, and writes one 256-bit record
for every UPIU to the trace memory controller. It is one hardened level in ASAP7 with a 1.175 GHz
core clock, taken from hand-written SystemVerilog to GDS with its own Tcl flow driven by make.

![layout](doc/layout.png)

The picture shows the floorplan of the final layout: the 16 SRAM macros (filled where mirrored, with a
mark in the corner of the pin edge), the four lane regions with their cells along the south edge, the
six M7 bands kept for the top's DRAM bus, and the pins on each edge. `make picture` draws it from the
final DEF.

This is release 1.2, a new implementation of release 1.1's function that gates the clocks of the
SRAMs and of most registers. Each SRAM wrapper has a clock gate enabled by its registered chip enable,
synthesis infers gates from the load enables of register groups, and the RTL gives enables to the
registers that loaded every cycle. Sign-off power in the bench's workload falls from 118.7 mW to
49.96 mW, with the specification's 2 mW for each SRAM in both. The outline, pins, pin order, M7 bands,
abstract and bump points are release 1.1.1's, so the chip can take it in place of release 1.1.1.
Releases 1.0 and 1.1.1 are rebuilt from their commits by `make release`.

The release run `release12`, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
15ee0f8, rebuilt the block and its views, rebuilt release 1.1.1 from its commit and found its abstract
equal to this one, gave SIGNOFF PASS with nothing open, and the project's own checks passed on the
final layout. The table gives each target against the figure that run measured. The commits after
15ee0f8 change only this file, the layout picture, the integration notes, the review table's
figures and the run records. The chip team's reference
is `doc/integration.rst`, whose first section says what release 1.2 changes, and `tools/README.rst`
names the tools and which step each runs.

| target | specification's limit | measured | run |
|---|---|---|---|
| setup slack, `func` and `shift`, SS, TT, FF with 5% OCV | 0 or more | +43.5 ps (`func`, SS), +96.3 ps (`shift`, SS), TNS 0 | `release12` |
| hold slack, both modes, every corner | 0 or more, and 10 ps by the goal | +11.8 ps (FF), +20.4 ps (TT), +32.0 ps (SS) | `release12` |
| sign-off power in the bench's workload, SRAMs at 2 mW | at most 60 mW by the goal | 49.96 mW (release 1.1.1: 118.7 mW) | `release12`, `runs/power_figures.rst` |
| `clk_core` insertion delay and skew | 380 ps, 60 ps | 305.9 ps, 39.9 ps (own check at SS); sign-off: mean latency 265.3 ps, skew 33.8 ps | `release12`, own check `clock_tree` |
| lane clock insertion delay and skew | 380 ps, 60 ps | 84.1 to 85.9 ps, at most 4.6 ps | `release12`, own check `clock_tree` |
| clock transition at the clock gates and SRAM clock pins, SS | the libraries' limits (320 ps, 227 ps) | 58.0 ps, 33.4 ps | `release12`, own check `clock_tree`; sign-off `electrical` |
| Gray buses: launch to first synchronizer, bit-to-bit spread, SS and FF | 600 ps, 100 ps | 190.1 ps and 75.4 ps at SS, 95.0 ps and 36.5 ps at FF | `release12`, own check `gray_bus` |
| static IR drop per rail, SRAMs at 2 mW | 3% | 1.00% (7.0 mV), at 49.96 mW | `release12` |
| SLVT share of cells | 25% | 1.9% | `release12`, own check `slvt_share` |
| starting utilization | 62% | 62.0% at RTL freeze, which sized the outline; 60.7% at this release's floorplan, 70.2% at the end | `w32_place`, `release12` |
| die area, outline of the RTL freeze | 40,900 um2 | 40,894 um2 (247.48 x 165.24 um), abstract equal to release 1.1.1's | `release12`, `make check_abstract` |
| placed cells | about 80,000 | 67,505 synthesized, 90,765 placed and routed with clock and hold buffers | `release12` |
| line rate with +/-300 ppm and 16 symbols of skew, no elastic-buffer overflow | 100% of offered UPIUs traced and matched | 100% | bench `workload` in `release12` |
| merged words per core cycle, peak | 0.99 | 0.9973 | bench `peak` in `release12` |
| mutants caught, all and in control logic | 85%, 70% | 90%, 100% | `release12` |
| coverage, lines and branches | 90% | 100%, 99.6% (463 of 465 branches) | `release12` |
| router and deck DRC | none beyond a stock block's | router 0, deck 0 beyond the stock rules, LVS clean | `release12` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--release`, nothing open | `release12` |

Figures come from the runs in `runs/README.rst`. The SRAM views are typical only, so paths that touch
them, power and drop are estimates, as sign-off notes. Sign-off's power adds the specification's 2 mW
for each SRAM to the SRAM views' own power, and `runs/power_figures.rst` splits it by class, before and
after the clock gating. The design is a single level, so flat timing across a hierarchy does not
apply.

What is closed and what stays open at release 1.2, with figures from run `release12` on commit
15ee0f8:

| item | state | reason or record |
|---|---|---|
| every sign-off check, both modes, SS, TT and FF, with the release bars | closed | `release12`, SIGNOFF PASS with `--release`, goals 5 of 5, record 17 of 17 |
| own checks on the final layout: Gray buses, clock trees, SLVT share, layers, scan shift through every chain, four-state reset with every swept SRAM word known | closed | `release12` |
| sign-off power of at most 60 mW | closed | 49.96 mW, `runs/power_figures.rst`; review rows R14 to R18 |
| abstract, pins, M7 bands and bump points of release 1.1.1 | closed | `make check_abstract` in `release12`; bump points equal `signoff/bumps.toml` |
| releases 1.0 and 1.1.1 rebuilt from their commits | closed | `make release`: every final DEF, netlist and SPEF equal to `release111`'s by SHA-256 (run `rebuild111`; 1.1.1 again inside `release12`) |
| bench in `tb/` equal to the locked one | closed | sign-off `lock` |
| lane stress test (+/-300 ppm, 16 symbols of skew, no overflow, records match the model) | closed | bench `workload` in `release12` |
| routed netlist equal to the RTL, with the clock gates | closed, in two proofs | `make equiv`, in CI; a single proof ran out of its hour (`runs/equiv.rst`) |
| surviving mutants | two caught by an extra bench, one stays | `tests/mutants/README.rst`: the d2h header and h2d resynchronization carries at 123,392 and 384 events; the h2d overflow carry needs 4,194,304 overflows (at least 28.8 ms of simulated time) |
| register bank counters without clock gates | open | 1,414 bits, 2.1 mW: synthesis gates no enabled register with a synchronous reset (`runs/power_figures.rst`) |
| AFC CRCs are not checked | open | review table row C11: the tracer only observes the link, and the case needs a bit error in an AFC during a hold |
| only the last AFC of a word is passed on | open | review table row E1: as C11, it needs a bit error in an AFC |
| an AFC that ends a hold within 80 ns of a frame end of the held direction | open | review table row E2: the outcome is stated as free, and the 80 ns are the bench's, not derived |
| a deskew branch that cannot be reached, a response write that no port sees | open | review rows F5 and F7 |
| SRAM timing, power and drop | estimate | the kit's SRAM views are typical only |
| thin margin: hold +11.8 ps at FF against the 10 ps goal, on a scan input path | open | sign-off reads port paths up to 6 ps worse than the flow (`runs/release12.rst`) |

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
| `tests/scan/`, `tests/xprop/` | the benches of the scan shift and four-state reset checks |

## Building and testing

The tools needed are the sign-off command `signoff` (it judges the design; the project runs it as
installed), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, Verilator, KLayout and GNU make. The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of sign-off (lock, design, bench, mutants, coverage), the flow at full
size through detailed routing with its route check, the early sign-off of the placed layout, the
floorplan checks, the bump-point check on its failing input, and the equivalence proof of the routed
netlist. `make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views,
stops if the bump points in `signoff/bumps.toml` differ from the ones the layout gives, rebuilds
release 1.1.1 from its commit and stops if this release's abstract differs from it, runs the
sign-off command, and then the project's own checks on the final layout. `make release RELEASE=1.0`
or `RELEASE=1.1.1` rebuilds an earlier release in `build/release/` from its commit and compares its
final DEF, netlist and SPEF with its sign-off run's by SHA-256. `make mutants_check` runs the extra
counter bench on the RTL and on the mutants of the last sign-off run. `make eco` applies the patches
in `eco/` for a functional ECO, and says so when there is none, as in this release. `make model` runs
the Murphi models (outside CI). Stages keep their databases in `build/`, and a stage is redone when
the content of its inputs changes.
