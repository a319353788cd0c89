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
six M7 bands kept for the top's DRAM bus, and the pins on each edge. `make picture` draws it from the
final DEF.

This is release 1.3, release 1.2's function closed with `clk_core` at 769 ps (1.3 GHz) for a faster
analyzer product. The timing trial of release 1.2's layout at 769 ps sorted its 277 failing endpoints
by cause, and the RTL moved two sums a stage earlier (the RTT window's end, the CRC networks' data
terms) and opened the window table's gates on registered terms with the priority select behind
them, and repair keeps 10 ps of setup margin. The marker wait became 44 core cycles, the same time as
before. The outline, pins, pin order, M7 bands, abstract and bump points are release 1.2's, so the
chip can take it in place of release 1.2, and the same layout meets the chip's 1.175 GHz. Releases 1.0, 1.1.1 and 1.2 are rebuilt from their commits by `make release`.

The release run `release13`, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
f3e2550, rebuilt the block and its views, rebuilt release 1.2 from its commit and found its abstract
equal to this one, gave SIGNOFF PASS with nothing open, and the project's own checks passed on the
final layout. The table gives each target against the figure that run measured. The commits after
f3e2550 change only this file, the layout picture, the documents' figures and the run records. The
chip team's reference is `doc/integration.rst`, whose first section says what release 1.3 changes,
and `tools/README.rst` names the tools and which step each runs.

| target | specification's limit | measured | run |
|---|---|---|---|
| `clk_core` period, `func` | at most 0.769 ns by the goal (1.3 GHz) | 0.769 ns in the constraints and every bench run | `release13` |
| setup slack, `func` and `shift`, SS, TT, FF with 5% OCV | 0 or more | +13.1 ps (`func`, SS), +99.8 ps (`shift`, SS), TNS 0 | `release13` |
| hold slack, both modes, every corner | 0 or more, and 10 ps by the goal | +13.4 ps (FF), +21.4 ps (TT), +33.6 ps (SS) | `release13` |
| setup and hold at the chip's 1.175 GHz (851 ps), both modes, SS and FF | 0 or more | setup +92.4 ps (SS), hold +14.1 ps (FF), both modes | own check `timing_851` in `release13` |
| sign-off power in the bench's workload at 0.769 ns, SRAMs at 2 mW | at most 60 mW by the goal | 51.53 mW (release 1.2 at 0.851 ns: 49.96 mW) | `release13`, `runs/power_figures13.rst` |
| `clk_core` insertion delay and skew | 380 ps, 60 ps | 319.8 ps, 51.7 ps (own check at SS, over every register and the 16 SRAM clock pins); sign-off: mean latency 276.7 ps, skew 37.8 ps | `release13`, own check `clock_tree` |
| lane clock insertion delay and skew | 380 ps, 60 ps | 83.7 to 95.1 ps, at most 4.7 ps | `release13`, own check `clock_tree` |
| clock transition at the clock gates and SRAM clock pins, SS | the libraries' limits (320 ps, 227 ps) | 73.7 ps, 33.4 ps | `release13`, own check `clock_tree`; sign-off `electrical` |
| Gray buses: launch to first synchronizer, bit-to-bit spread, SS and FF | 600 ps, 100 ps | 185.4 ps and 75.7 ps at SS, 99.4 ps and 41.7 ps at FF | `release13`, own check `gray_bus` |
| static IR drop per rail, SRAMs at 2 mW | 3% | 1.01% on VDD (7.1 mV), 1.73% on VSS (12.1 mV), at 51.53 mW | `release13` |
| SLVT share of cells | 25% | 3.0% (2,937 of 97,196 cells) | `release13`, own check `slvt_share` |
| starting utilization | 62% | 62.0% at RTL freeze, which sized the outline; 71.5% at the end | `w32_place`, `release13` |
| die area, outline of the RTL freeze | 40,900 um2 | 40,894 um2 (247.48 x 165.24 um), abstract equal to release 1.2's | `release13`, `make check_abstract` |
| placed cells | about 80,000 | 72,971 synthesized, 97,196 placed and routed with clock and hold buffers | `release13` |
| header to record without contention | 9 core cycles | assertion in the correlator holds in every bench run | `release13` |
| line rate with +/-300 ppm and 16 symbols of skew, no elastic-buffer overflow | 100% of offered UPIUs traced and matched | 100% at 0.769 ns; 100% at 0.851 ns (`make workload_851`) | bench `workload` in `release13` |
| merged words per core cycle, peak | 0.99 | 0.9973 at 0.769 ns and at 0.851 ns | bench `peak` in `release13` |
| mutants caught, all and in control logic | 85%, 70% | 86.7% (26 of 30), 100% (20 of 20) | `release13` |
| coverage, lines and branches | 90% | 100%, 99.6% (471 of 473 branches) | `release13` |
| router and deck DRC | none beyond a stock block's | router 0, deck 0 beyond the stock rules, LVS clean | `release13` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--release`, nothing open | `release13` |

Figures come from the runs in `runs/README.rst`. The SRAM views are typical only, so paths that touch
them, power and drop are estimates, as sign-off notes. Sign-off's power adds the specification's 2 mW
for each SRAM to the SRAM views' own power, and `runs/power_figures13.rst` splits it by class, release
1.2 against 1.3. The design is a single level, so flat timing across a hierarchy does not apply.

What is closed and what stays open at release 1.3, with figures from run `release13` on commit
f3e2550:

| item | state | reason or record |
|---|---|---|
| every sign-off check, both modes, SS, TT and FF, with the release bars | closed | `release13`, SIGNOFF PASS with `--release`, goals 6 of 6, record 17 of 17 |
| own checks on the final layout: Gray buses, clock trees, SLVT share, layers, scan shift through every chain, four-state reset, timing at 851 ps, the window-table bench on the final netlist | closed | `release13` |
| `clk_core` at 769 ps with sign-off power of at most 60 mW | closed | timing trial `runs/trial13.rst`, closure `runs/closure13.rst`, review rows R19, R20 and P1 to P6 |
| abstract, pins, M7 bands and bump points of release 1.2 | closed | `make check_abstract` in `release13`; bump points equal `signoff/bumps.toml` |
| releases 1.0, 1.1.1 and 1.2 rebuilt from their commits | closed | `make release`: release 1.2's final DEF, netlist and SPEF equal to `release12`'s by SHA-256 (again inside `release13`) |
| bench in `tb/` equal to the locked one | closed | sign-off `lock` |
| lane stress test (+/-300 ppm, 16 symbols of skew, no overflow, records match the model) | closed | bench `workload` in `release13` |
| routed netlist equal to the RTL, with the clock gates | closed, in two proofs | `make equiv`, in CI; a single proof ran out of its hour (`runs/equiv.rst`) |
| surviving mutants of the locked bench | three caught by extra benches, one stays | `tests/mutants/README.rst`: the d2h header and h2d resynchronization carries (28, 35) at 123,392 and 384 events, the h2d overflow carry (26) needs 4,194,304 overflows; `tests/window/README.rst`: the RTT history write bit (10), caught by reading a tag's second RTT window from the SRAM |
| register bank counters without clock gates | open | 1,414 bits, 2.3 mW: synthesis gates no enabled register with a synchronous reset (`runs/power_figures13.rst`) |
| AFC CRCs are not checked | open | review table row C11: the tracer only observes the link, and the case needs a bit error in an AFC during a hold |
| only the last AFC of a word is passed on | open | review table row E1: as C11, it needs a bit error in an AFC |
| an AFC that ends a hold within 80 ns of a frame end of the held direction | open | review table row E2: the outcome is stated as free, and the 80 ns are the bench's, not derived |
| a deskew branch that cannot be reached, a response write that no port sees | open | review rows F5 and F7 |
| SRAM timing, power and drop | estimate | the kit's SRAM views are typical only |
| thin margins: setup +13.1 ps on `trace_ready` to the trace registers, hold +13.4 ps at FF against the 10 ps goal, `clk_core` skew 51.7 ps of 60 ps (latest pins behind the window table's gates) | open | `runs/closure13.rst`, `runs/release13.rst` |
| VSS drop 1.73% at one clock leaf buffer at the end of a row segment beside the LUN queue macros, against 1.0% elsewhere | open, within the 3% | `runs/power_figures13.rst`; no fix was tried |
| CI, `.ci/run` in a fresh clone with an empty environment | closed | run `ci13` on f3e2550, 905 s on seven CPUs beside the release run; run `ci13b` on 9b3b1db, the README's commit before this line, 820 s |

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
floorplan checks, the bump-point check on its failing input, and the equivalence proof of the routed
netlist. `make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views,
stops if the bump points in `signoff/bumps.toml` differ from the ones the layout gives, rebuilds
release 1.2 from its commit and stops if this release's abstract differs from it, runs the
sign-off command, and then the project's own checks on the final layout, the window-table bench on
the final netlist and the timing at 851 ps among them. `make release RELEASE=1.0`, `RELEASE=1.1.1`
or `RELEASE=1.2` rebuilds an earlier release in `build/release/` from its commit and compares its
final DEF, netlist and SPEF with its sign-off run's by SHA-256. `make mutants_check` runs the extra
counter bench on the RTL and on the mutants of the last sign-off run, and `make window_mutants` the
window-table bench. `make timing_classes` times a layout in both modes at SS and FF and sorts its
failing endpoints by cause (`CORE_PERIOD_PS` sets another period), and `make workload_851` runs the
locked bench's workload and peak runs at 0.851 ns. `make eco` applies the patches
in `eco/` for a functional ECO, and says so when there is none, as in this release. `make model` runs
the Murphi models (outside CI). Stages keep their databases in `build/`, and a stage is redone when
the content of its inputs changes.
