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

This is release 1.1.1. Release 1.1 changed one function of release 1.0 as an ECO on the released
layout: each direction's control-frame counter counts both control frames that one merged word can
carry, so it is exact for a run of any length, and the last `AFC` of a word is passed on without a
queue. The RTL, constraints and flow of release 1.0 are unchanged, and the change stands as patches
in `eco/`. Release 1.1.1 changes no RTL, constraint or flow stage, and both final layouts are release
1.1's, equal by SHA-256 of their DEF, netlist and SPEF. It changes the records, the bench and the
sign-off configurations: the ECO's configuration holds every hold path to 10 ps again (release 1.1's
run did not check that goal, although its records said so), the bench catches four more mutants, and
both configurations share `signoff/ufs_tracer.common.toml`.

The release run `release111`, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
626424b, rebuilt release 1.0 and its views, applied the ECO and built its views, gave SIGNOFF PASS for
both sign-off configurations (`signoff/ufs_tracer.toml` for release 1.0, `signoff/ufs_tracer_eco.toml`
for the ECO) with nothing open, and the project's own checks passed on both final layouts. The table
gives each target against the figure that run measured on the ECO's layout. The commits after 626424b
change only this file, the integration notes and the run records. The chip team's reference is
`doc/integration.rst`, whose first sections say what releases 1.1.1 and 1.1 changed, and
`tools/README.rst` names the tools and which step each runs.

| target | specification's limit | measured | run |
|---|---|---|---|
| setup slack, `func` and `shift`, SS, TT, FF with 5% OCV | 0 or more | +28.8 ps (`func`, SS), +89.7 ps (`shift`, SS), TNS 0 | `release111` |
| hold slack, both modes, every corner | 0 or more, and 10 ps at FF by the ECO's goal | +11.4 ps (FF); +25.9 ps (SS) | `release111` |
| `clk_core` insertion delay and skew | 380 ps, 60 ps | 314.0 ps, 53.6 ps (own check at SS); sign-off: mean latency 255.5 ps, skew 51.5 ps | `release111`, own check `clock_tree` |
| lane clock insertion delay and skew | 380 ps, 60 ps | 84.3 to 88.2 ps, at most 5.1 ps | `release111`, own check `clock_tree` |
| Gray buses: launch to first synchronizer, bit-to-bit spread, SS and FF | 600 ps, 100 ps | 190.7 ps and 82.9 ps at SS, 95.6 ps and 39.3 ps at FF | `release111`, own check `gray_bus` |
| static IR drop per rail, SRAMs at 2 mW | 3% | 2.46% (17.2 mV), at 118.7 mW | `release111` |
| SLVT share of cells | 25% | 2.8% | `release111`, own check `slvt_share` |
| starting utilization | 62% | 62.0% at the floorplan, 69.1% after the ECO | `w32_place`, `release111` |
| die area, outline of the RTL freeze | 40,900 um2 | 40,894 um2 (247.48 x 165.24 um) | `release111` |
| placed cells | about 80,000 | 80,316 standard cells without taps at placement (`WINDOW_ENTRIES` = 32), 85,983 after the ECO | `w32_place`, `release111` |
| line rate with +/-300 ppm and 16 symbols of skew, no elastic-buffer overflow | 100% of offered UPIUs traced and matched | 100% | bench `workload` in `release111` |
| merged words per core cycle, peak | 0.99 | 0.9973 | bench `peak` in `release111` |
| control frames two to a word in every cycle, counted and acknowledged | every one (review row C13) | every one, in runs of 64 and 80; release 1.0 lost 58 of 155 | bench `control_burst` in `release111` |
| mutants caught, all and in control logic | 85%, 70% | 93.3%, 95% (release 1.0's draw: 90%, 95%) | `release111` |
| coverage, lines and branches | 90% | 100%, 99.6% (446 of 448 branches) | `release111` |
| router and deck DRC | none beyond a stock block's | router 0, deck 0 beyond the stock rules, LVS clean | `release111` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, both configurations | `release111` |

Figures come from the runs in `runs/README.rst`. The SRAM views are typical only, so paths that touch
them, power and drop are estimates, as sign-off notes. Sign-off's power adds the specification's 2 mW
for each SRAM to the SRAM views' own power, and `runs/power_figures.rst` splits it by class. The design is a single level, so flat timing
across a hierarchy does not apply.

What is closed and what stays open at release 1.1.1, with figures from run `release111` on commit
626424b:

| item | state | reason or record |
|---|---|---|
| every sign-off check of both configurations, both modes, SS, TT and FF | closed | `release111`, SIGNOFF PASS with `--release` |
| own checks on both final layouts: Gray buses, clock trees, SLVT share, layers, scan shift, four-state reset | closed | `release111` |
| lane stress test (+/-300 ppm, 16 symbols of skew, no overflow, records match the model) | closed | bench `workload` in `release111` |
| control-frame counts and the `AFC` that ends a hold, for a run of any length | closed in release 1.1 | review table row C13, bench `control_burst` (fails on release 1.0), `runs/eco1.rst` |
| hold of 10 ps at FF on every path, for flat timing at the top | closed in release 1.1.1 | goal of the ECO's configuration, lost in release 1.1 and checked again by `release111` (review row F1) |
| one sign-off configuration for both releases | closed in release 1.1.1 | `signoff/ufs_tracer.common.toml`, review row F3 |
| surviving mutants of both draws | four caught, six stay | review row F2, `runs/release111.rst`: five counter carries need 123,392 to 2^27 events, beyond the bench's 40 s; one open-task write has no effect at any port (row F5) |
| ECO's routed netlist equal to the patched RTL | closed, in two proofs | `make equiv_eco`, in CI |
| hand-off views: GDS, LEF, netlist, SPEF, SDC of both modes, timing models at SS, TT, FF, pin order | closed | built by `release111` for both releases, described in `doc/integration.rst` |
| AFC CRCs are not checked | open | review table row C11: the tracer only observes the link, and the case needs a bit error in an AFC during a hold |
| only the last AFC of a word is passed on | open | review table row E1: as C11, it needs a bit error in an AFC |
| an AFC that ends a hold within 80 ns of a frame end of the held direction | open | review table row E2: the outcome is stated as free, and the 80 ns are the bench's, not derived |
| a deskew branch that cannot be reached, a response write that no port sees | open | review rows F5 and F7, left for a release that changes RTL |
| one proof of the routed netlist against the RTL | open | it ran out of its hour, so equivalence is proved in two steps (`runs/equiv.rst`) |
| SRAM timing, power and drop | estimate | the kit's SRAM views are typical only |
| thin margins: `clk_core` skew 53.6 of 60 ps, drop 2.46 of 3%, `func` setup +28.8 ps at SS | open | `runs/eco1.rst`, `runs/signoff_full5.rst` |
| power figures for the next release: by class, SRAM enables, clock-gate coverage, clock and unit | recorded | `runs/power_figures.rst`, from `release111` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench, its reference model, and simulation models of the SRAM macros and the clock gate |
| `model/` | Murphi models of the correlator's task messages and pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per flow stage, its settings by stage, and the pin order |
| `eco/` | the patches of release 1.1 to the RTL and the bench, and the design file of the patched copy |
| `tools/` | the tool set-up: the make include, the synthesis script and which tool runs each step |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | the sign-off configurations of release 1.0 and of the ECO with the file they share, the specification's locked limits, the bump points and the open items |
| `doc/` | the specification, the interface, the integration notes, the review table and the models |
| `runs/` | the table of flow runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |

## Building and testing

The tools needed are the sign-off command `signoff` (it judges the design; the project runs it as
installed), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, Verilator, KLayout and GNU make. The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of sign-off (lock, design, bench, mutants, coverage), the flow at full
size through detailed routing with its route check, the early sign-off of the placed layout, the
floorplan checks, the bump-point check on its failing input, and the equivalence proof of the routed
netlist; then the ECO of release 1.1 through detailed routing with its route check and its list of
changed cells, the function checks of the ECO's configuration (lock, design, bench), and the
equivalence proof of the ECO's routed netlist with the patched RTL. `make signoff` rebuilds every stage
from a clean checkout to GDS and the hand-off views, applies the ECO and builds its views, stops if the
bump points in `signoff/bumps.toml` or the ECO's list of changed cells differ from the ones the layouts
give, runs the sign-off command on both configurations side by side, and then the project's own checks
on both final layouts. `make eco` builds the ECO alone. `make model` runs the Murphi models (outside
CI). Stages keep their databases in `build/`, and a stage is redone when the content of its inputs
changes.
