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

This is release 1.0. The release run `release1`, `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of commit 088aba9, rebuilt every stage and hand-off view, gave SIGNOFF PASS with nothing
open, and the project's own checks passed. The table gives each target against the figure that run
measured. The chip team's reference is `doc/integration.rst` (views, pins, clocks, constraints,
routing and power over the block, resets, test and margins), and `tools/README.rst` names the tools
and which step each runs.

| target | specification's limit | measured | run |
|---|---|---|---|
| setup slack, `func` and `shift`, SS, TT, FF with 5% OCV | 0 or more | +44.6 ps (`func`, SS), +89.7 ps (`shift`, SS), TNS 0 | `release1` |
| hold slack, both modes, every corner | 0 or more | +5.8 ps (FF, at an SRAM input); port paths +12.3 ps | `release1` |
| `clk_core` insertion delay and skew | 380 ps, 60 ps | 312.9 ps, 51.9 ps (own check at SS); sign-off: mean latency 255 ps, skew 48.8 ps | `release1`, own check `clock_tree` |
| lane clock insertion delay and skew | 380 ps, 60 ps | 84.3 to 88.2 ps, at most 5.1 ps | `release1`, own check `clock_tree` |
| Gray buses: launch to first synchronizer, bit-to-bit spread, SS and FF | 600 ps, 100 ps | 190.7 ps and 82.9 ps at SS, 95.6 ps and 39.3 ps at FF | `release1`, own check `gray_bus` |
| static IR drop per rail, SRAMs at 2 mW | 3% | 2.46% (17.2 mV), at 118.8 mW | `release1` |
| SLVT share of cells | 25% | 2.8% | `release1`, own check `slvt_share` |
| starting utilization | 62% | 62.0% at the floorplan, 68.9% placed | `w32_place`, `release1` |
| die area, outline of the RTL freeze | 40,900 um2 | 40,894 um2 (247.48 x 165.24 um) | `release1` |
| placed cells | about 80,000 | 80,316 standard cells without taps at placement (`WINDOW_ENTRIES` = 32), 84,509 after clock trees and repair | `w32_place`, `release1` |
| line rate with +/-300 ppm and 16 symbols of skew, no elastic-buffer overflow | 100% of offered UPIUs traced and matched | 100% | bench `workload` in `release1` |
| merged words per core cycle, peak | 0.99 | 0.9973 | bench `peak` in `release1` |
| mutants caught, all and in control logic | 85%, 70% | 90%, 90% | `release1` |
| coverage, lines and branches | 90% | 100%, 99.6% | `release1` |
| router and deck DRC | none beyond a stock block's | router 0, deck 0 beyond the stock rules, LVS clean | `release1` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | `release1` |

Figures come from the runs in `runs/README.rst`, the release run at commit 088aba9. The SRAM views are typical only, so
paths that touch them, power and drop are estimates, as sign-off notes. The design is a single level,
so flat timing across a hierarchy does not apply.

What is closed and what stays open at release 1.0:

| item | state | reason or record |
|---|---|---|
| every sign-off check, both modes, SS, TT and FF | closed | `release1`, SIGNOFF PASS with `--release` |
| own checks: Gray buses, clock trees, SLVT share, layers, scan shift, four-state reset | closed | `release1` |
| lane stress test (+/-300 ppm, 16 symbols of skew, no overflow, records match the model) | closed | bench `workload` in `release1` |
| hand-off views: GDS, LEF, netlist, SPEF, SDC of both modes, timing models at SS, TT, FF, pin order | closed | built by `release1`, described in `doc/integration.rst` |
| port-path hold at FF of 10 ps for flat timing at the top | closed | +12.3 ps on input ports, `runs/signoff_full5.rst` |
| AFC CRCs are not checked | open | review table row C11: the tracer only observes the link, and the case needs a bit error in an AFC during a hold |
| more than 16 control frames at one word a cycle lose counts | open | review table row C13: counters take one event a cycle |
| one proof of the routed netlist against the RTL | open | it ran out of its hour, so equivalence is proved in two steps (`runs/equiv.rst`) |
| SRAM timing, power and drop | estimate | the kit's SRAM views are typical only |
| thin margins: `clk_core` skew 51.9 of 60 ps, hold +5.8 ps at SRAM inputs, drop 2.46 of 3% | open | each explained in `runs/signoff_full5.rst` |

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
| `signoff/` | the sign-off configuration, the specification's locked limits, and the open items |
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
netlist. `make signoff` rebuilds every stage from a clean checkout to GDS and
the hand-off views, stops if the bump points in `signoff/bumps.toml` differ from the ones the final
layout gives, runs the sign-off command and then the project's own checks. `make model` runs the Murphi models
(outside CI). Stages keep their databases in `build/`, and a stage is redone when the content of its
inputs changes.
