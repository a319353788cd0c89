Runs
====

Each run of the flow that decided something, at the slow corner (SS) for setup and the fast corner
(FF) for hold, as the flow's own timing reads them, except where a sign-off run is named. Slack and
TNS are in ps, area is the standard-cell area without fillers and taps in um2, overflow is the global
route's and DRC the router's markers after detailed routing. Records of the runs that changed the
flow are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - entries
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - ``w64_place``
     - 64
     - placement
     - +16.2
     - 0
     - +19.2 (SS)
     - 0 with congestion allowed
     - -
     - 15,268
     - sizing, in the plan's Size section
   * - ``w32_place``
     - 32
     - placement
     - +58.7
     - 0
     - +13.9 (SS)
     - 0 with congestion allowed
     - -
     - 13,628
     - sizing, in the plan's Size section
   * - ``cts_leaf``
     - 32
     - clock tree
     - +18.6
     - 0
     - +5.2
     - -
     - -
     - -
     - ``sram_clocks.rst``
   * - ``cts_rows``
     - 32
     - clock tree
     - +73.8
     - 0
     - +9.9
     - -
     - -
     - -
     - ``sram_clocks.rst``
   * - ``cts_skew20``
     - 32
     - clock tree
     - +66.0
     - 0
     - +10.7
     - -
     - -
     - -
     - ``sram_clocks.rst``, not kept
   * - ``route1``
     - 32
     - detailed route and ECO
     - +34.6
     - 0
     - +5.3 (-3.7 before the ECO)
     - 0
     - 0
     - 14,341
     - ``signoff_pd1.rst``
   * - ``signoff_pd1``
     - 32
     - sign-off of ``route1``: slack, electrical, clocks
     - +40.3 (func), -118.6 (shift)
     - -16,130 (shift)
     - +2.3
     - 0
     - 0
     - 14,341
     - ``signoff_pd1.rst``
   * - ``route2``
     - 32
     - GDS and views
     - +30.3
     - 0
     - +5.2
     - 0
     - 0
     - 14,461
     - ``signoff_pd1.rst``
   * - ``signoff_full1``
     - 32
     - whole sign-off of ``route2``, rebuilt from the checkout
     - +45.7
     - 0
     - +4.5
     - 0
     - 0 (171 deck markers, M7.W.2)
     - 14,461
     - ``signoff_full1.rst``
   * - ``route3``
     - 32
     - GDS and views, two cut columns in the M6 to M9 stacks
     - +20.5
     - 0
     - +6.5
     - 0
     - 0
     - 14,379
     - ``signoff_full1.rst``
   * - ``signoff_pd2``
     - 32
     - sign-off of ``route3``: drc, ir, lvs
     - -
     - -
     - -
     - 0
     - 0 (no deck marker)
     - 14,379
     - ``signoff_full1.rst``
   * - ``route4``
     - 32
     - GDS and views, RTL with the reset synchronizer's test-mode hold
     - +21.2
     - 0
     - +6.0
     - 0
     - 0
     - 14,248
     - ``signoff_full2.rst``
   * - ``signoff_full2``
     - 32
     - whole sign-off of ``route4``, rebuilt from the checkout, and the own checks
     - +45.7
     - 0
     - +6.1
     - 0
     - 0 (no deck marker)
     - 14,248
     - ``signoff_full2.rst``
   * - ``signoff_full3``
     - 32
     - whole sign-off of ``route4`` again; drc and lvs found no GDS
     - +45.7
     - 0
     - +6.1
     - 0
     - not run
     - 14,248
     - ``signoff_full2.rst``
   * - ``signoff_pd3``
     - 32
     - sign-off of ``route4``: drc, lvs
     - -
     - -
     - -
     - 0
     - 0 (no deck marker)
     - 14,248
     - ``signoff_full2.rst``
   * - ``signoff_full4``
     - 32
     - whole sign-off of ``route4`` in a fresh clone, rebuilt from the checkout: SIGNOFF PASS
     - +45.7
     - 0
     - +6.1
     - 0
     - 0 (no deck marker)
     - 14,248
     - ``signoff_full4.rst``
   * - ``route5``
     - 32
     - GDS and views, 130 hold buffers on port paths, bump points written by the final stage
     - +21.2
     - 0
     - +6.7
     - 0
     - 0
     - 14,221
     - ``signoff_full5.rst``
   * - ``signoff_full5``
     - 32
     - whole sign-off of ``route5`` in a fresh clone of 9c60a45, compared with the record, with the
       die-area goal: SIGNOFF PASS
     - +44.6
     - 0
     - +5.8
     - 0
     - 0 (no deck marker)
     - 14,221
     - ``signoff_full5.rst``
   * - ``release1``
     - 32
     - release sign-off of ``route5`` with ``--release`` in a fresh clone of 088aba9: SIGNOFF PASS
     - +44.6
     - 0
     - +5.8
     - 0
     - 0 (no deck marker)
     - 14,221
     - ``release1.rst``
   * - ``eco1``
     - 32
     - release 1.1: the ECO on ``release1``'s layout, whole sign-off of its configuration with
       ``--record``: SIGNOFF FAIL on the hold goal alone (``scan_in`` paths at +7.8 ps)
     - +28.9
     - 0
     - +7.8
     - 0
     - 0 (no deck marker)
     - 14,280
     - ``eco1.rst``
   * - ``eco2``
     - 32
     - the ECO with wider hold margins on port and SRAM paths, ``--only frozen,slack`` (slack
       recorded): both passed
     - +28.8
     - 0
     - +11.4
     - 0
     - 0
     - 14,292
     - ``eco1.rst``
   * - ``release11``
     - 32
     - release sign-off with ``--release`` in a fresh clone of b9eb08d: release 1.0 rebuilt and the
       ECO applied, both configurations side by side: SIGNOFF PASS for both
     - +28.8
     - 0
     - +11.4
     - 0
     - 0 (no deck marker)
     - 14,292
     - ``release11.rst``
   * - ``eco_goal``
     - 32
     - the ECO configuration with its hold goal restored, ``--only lock,slack,frozen,goals`` on
       ``release11``'s layout: slack and frozen passed, the hold goal passed at +11.4 ps, and the three
       goals of the limits had no figure in so short a run
     - +28.8
     - 0
     - +11.4
     - -
     - -
     - 14,292
     - ``release111.rst``
   * - ``mut111``
     - 32
     - the bench with checks for the survivors, ``--only lock,design,bench,coverage,mutants`` of both
       configurations: mutants 90% and 95% (release 1.0), 93.3% and 95% (release 1.1)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release111.rst``
   * - ``release111``
     - 32
     - release sign-off with ``--release`` in a fresh clone of 626424b: both final layouts equal
       ``release11``'s, the ECO's hold goal checked, mutants 90% and 93.3%: SIGNOFF PASS for both
     - +28.8
     - 0
     - +11.4
     - 0
     - 0 (no deck marker)
     - 14,292
     - ``release111.rst``, ``power_figures.rst``
   * - ``rebuild111``
     - 32
     - ``make release RELEASE=1.1.1``: commit 626424b from ``git archive``, built through both final
       layouts; every final DEF, netlist and SPEF equal to ``release111``'s by SHA-256
       (``release_1.1.1.sha256``); ``RELEASE=1.0`` from 088aba9 equal to ``release111``'s release 1.0
       layout (``release_1.0.sha256``)
     - +28.8
     - 0
     - +11.4
     - 0
     - -
     - 14,292
     - this table
   * - ``gsyn1``
     - 32
     - synthesis of release 1.1's RTL with inferred clock gates: 200 gates for 5,583 bits, 67,404
       cells
     - -
     - -
     - -
     - -
     - -
     - -
     - ``gating_trials.rst``
   * - ``t1``
     - 32
     - clock tree with each register gate at leaf level, 753 copies: insertion 543 ps, skew 276 ps
     - -22.1
     - -24.4
     - +14.9 (SS)
     - -
     - -
     - -
     - ``gating_trials.rst``
   * - ``t1b``, ``t1c``
     - 32
     - clock tree balanced by the builder across the gates, with copies (364 ps, 61 ps) and without
       (346 ps, 48 ps); ``t1b`` routed at 333 ps and 59 ps
     - +3.7, +11.8
     - 0
     - +30.4, +24.6 (SS)
     - 0
     - 0
     - -
     - ``gating_trials.rst``
   * - ``t2``
     - 32
     - the gated flow to the final stage: routed skew 66 ps (two open-task macros late), sign-off power
       59.0 mW, sign-off hold +9.0 ps into an SRAM
     - +12.2
     - 0
     - +13.8
     - 0
     - 0
     - -
     - ``gating_trials.rst``
   * - ``t3`` to ``t5``
     - 32
     - SRAM gates aimed ahead of their leaf, load enables (``t4``: sign-off power 49.8 mW), gates moved
       to their registers (``t5``: routed skew 54.4 ps)
     - +26.6, +27.8, +18.1
     - 0
     - +13.3, +14.1, +14.0
     - 0
     - 0
     - -
     - ``gating_trials.rst``
   * - ``flow12``
     - 32
     - the flow at commit 7422a9c: own clock-tree check 329.0 ps and 55.2 ps at SS, 207 ps of
       transition at an SRAM gate's clock input; every own check and both equivalence proofs passed
     - +15.1
     - 0
     - +14.1
     - 0
     - 0
     - 14,794
     - ``gating_trials.rst``
   * - ``t6``
     - 32
     - ``flow12``'s placement with the SRAM gates fixed over their pins and left on the tree, to
       detailed routing: 294.2 ps and 38.9 ps, 28 to 55 ps at the SRAM gates' inputs
     - +14.1
     - 0
     - +12.2
     - 0
     - 0
     - -
     - ``gating_trials.rst``
   * - ``t7``
     - 32
     - that change at commit b3b862f to the final stage: own clock-tree check 304.0 ps and 39.6 ps at
       SS
     - +20.0
     - 0
     - +14.0
     - 0
     - 0
     - 14,750
     - ``gating_trials.rst``
   * - ``record12``
     - 32
     - whole sign-off with ``--record`` on commit 5cdb337's layout: every check passed but the hold
       goal, +8.8 ps at FF from ``scan_in[5]``; the figures became the record
     - +42.7
     - 0
     - +8.8
     - 0
     - 0 (no deck marker)
     - 14,750
     - ``release12.rst``
   * - ``t8``
     - 32
     - ``t7``'s tree with 21 ps of hold margin at port paths, to the final stage: sign-off's slack
       check +11.8 ps at FF
     - +43.5 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0
     - 14,760
     - ``release12.rst``
   * - ``release12``
     - 32
     - release sign-off with ``--release`` in a fresh clone of 15ee0f8: power 49.96 mW, drop 1.00%,
       release 1.1.1 rebuilt and its abstract equal; SIGNOFF PASS
     - +43.5
     - 0
     - +11.8
     - 0
     - 0 (no deck marker)
     - 14,760
     - ``release12.rst``, ``power_figures.rst``
   * - ``rebuild12``
     - 32
     - ``make release RELEASE=1.2``: release 1.2 rebuilt from 15ee0f8 to its final layout and views,
       every final DEF, netlist and SPEF equal to ``release12``'s by SHA-256
     - +43.5 (sign-off, ``release12``)
     - 0
     - +11.8
     - 0
     - 0
     - 14,760
     - ``release_1.2.sha256``
   * - ``trial13``
     - 32
     - release 1.2's final layout timed at 769 ps, both modes, SS and FF, in the project's own sessions:
       277 failing endpoints in ``func`` at SS, none elsewhere
     - -47.2
     - -3,410.9
     - +11.8 (FF)
     - -
     - -
     - 14,760
     - ``trial13.rst``
   * - ``bench1``
     - 32
     - the locked bench on the RTL with the trial's three changes, every run at 0.769 ns: 20 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - ``trial13.rst``
   * - ``flow13``
     - 32
     - the trial's RTL changes at 769 ps to the final stage; own timing sessions without a failing
       endpoint
     - +14.9
     - 0
     - +14.1
     - 0
     - 0
     - 15,325
     - ``closure13.rst``
   * - ``so13``
     - 32
     - sign-off of ``flow13``: every check but the record (still release 1.2's); power 52.05 mW, worst
       path ``trace_ready`` to ``trace_data``
     - +10.0 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0 (no deck marker)
     - 15,325
     - ``closure13.rst``
   * - ``flow13b``
     - 32
     - marker wait of 44 cycles, to the final stage; sign-off's slack check ``slack2`` +6.3 ps
     - +6.7
     - 0
     - +14.2
     - 0
     - 0
     - 15,242
     - ``closure13.rst``
   * - ``flow13c``
     - 32
     - ``trace_ready`` at each trace register's last mux, 10 ps of setup margin in repair and 15 ps after
       routing; sign-off's slack check ``slack3`` +13.1 ps setup, +13.4 ps hold
     - +16.2
     - 0
     - +14.1
     - 0
     - 0
     - 15,274
     - ``closure13.rst``
   * - ``flow13d``
     - 32
     - ``flow13c``'s settings with release 1.2's trace buffer RTL: synthesized netlist and final DEF equal
       to ``flow13c``'s by SHA-256, so the rewrite was withdrawn
     - +16.2
     - 0
     - +14.1
     - 0
     - 0
     - 15,274
     - ``closure13.rst``
   * - ``record13``
     - 32
     - ``make signoff SIGNOFF_ARGS=--record`` at 62f7091: figures written to ``signoff.csv``; every
       check passed but the mutants' "all" draw (25 of 30, a redrawn site of the withdrawn rewrite);
       own checks passed
     - +13.1 (sign-off)
     - 0
     - +13.4 (sign-off)
     - 0
     - 0 (no deck marker)
     - 15,274
     - ``release13.rst``
   * - ``mut_f4``
     - 32
     - sign-off's mutants alone on ``flow13d``'s RTL: 26 of 30 in all, 20 of 20 in control; the counter
       and window benches fail their survivors 28, 35 and 10
     - -
     - -
     - -
     - -
     - -
     - -
     - ``closure13.rst``
   * - ``ci13``
     - 32
     - ``.ci/run`` in a fresh clone of f3e2550 with an empty environment, on seven CPUs: passed in 905 s
     - +16.2 (flow)
     - 0
     - +14.1 (flow)
     - 0
     - 0
     - 15,274
     - this table
   * - ``ci13b``
     - 32
     - ``.ci/run`` in a fresh clone of 9b3b1db with an empty environment, on eight CPUs: passed in 820 s
     - +16.2 (flow)
     - 0
     - +14.1 (flow)
     - 0
     - 0
     - 15,274
     - this table
   * - ``release13``
     - 32
     - release sign-off with ``--release`` in a fresh clone of f3e2550: power 51.53 mW, drop 1.73% (VSS), release 1.2 rebuilt and its abstract equal; SIGNOFF PASS
     - +13.1
     - 0
     - +13.4
     - 0
     - 0 (no deck marker)
     - 15,274
     - ``release13.rst``, ``power_figures13.rst``
   * - ``rebuild13``
     - 32
     - ``make release RELEASE=1.3``: release 1.3 rebuilt from f3e2550 to its final layout and views,
       every final DEF, netlist and SPEF equal to ``release13``'s by SHA-256
     - +13.1 (sign-off, ``release13``)
     - 0
     - +13.4
     - 0
     - 0
     - 15,274
     - ``release_1.3.sha256``
   * - ``flow14a``
     - 32
     - full flow with 96 spare clusters (1,728 cells) on a 16 um grid; the spare check failed at up to
       71 um in the strips
     - +15.4
     - 0
     - +14.0
     - 0
     - 0
     - 15,550
     - ``flow14.rst``
   * - ``s14a``
     - 32
     - sign-off of ``flow14a``: SIGNOFF PASS, record within 2%, power 52.44 mW
     - +17.1 (sign-off)
     - 0
     - +13.4 (sign-off)
     - 0
     - 0 (no deck marker)
     - 15,550
     - ``flow14.rst``
   * - ``flow14b``
     - 32
     - strip clusters and channel-crossing strips: 112 clusters, 1,872 cells; the spare trial found
       AO32 in most cones that the mix could not rebuild
     - +15.4
     - 0
     - +14.2
     - 0
     - 0
     - 15,626
     - ``flow14.rst``, ``spare_trial.rst``
   * - ``flow14c``
     - 32
     - AO32 in place of AO22; the trial's fourth AO32 22 um away missed by 2.1 ps on a side path
     - +16.2
     - 0
     - +14.0
     - 0
     - 0
     - 15,550
     - ``flow14.rst``, ``spare_trial.rst``
   * - ``flow14d``
     - 32
     - two AO32 in each full cluster: 106 clusters, 1,854 cells; spare check 25.6 um between the trace
       buffers and the open-task row, 44 um to a ``clk_core`` flop under the register port
     - +16.6
     - 0
     - +14.2
     - 0
     - 0
     - 15,647
     - ``flow14.rst``
   * - ``flow14e``
     - 32
     - channel-limited strips, register clusters of their own, 8 um reach: 124 clusters, 2,196 cells;
       spare check and spare trial pass
     - +20.3
     - 0
     - +14.2
     - 0
     - 0
     - 15,572
     - ``flow14.rst``
   * - ``flow14f``
     - 32
     - ``flow14e`` with eight threads: the same final DEF
     - +20.3
     - 0
     - +14.2
     - 0
     - 0
     - 15,572
     - ``flow14.rst``
   * - ``spare_trial``
     - 32
     - a cone of 13 gates and 3 repair repeaters of ``u_correlator`` and two flops rebuilt from spares
       by metal-only edits on a copy of ``flow14e``'s final database; every touched path setup +67.7
       ps at SS, hold +17.3 ps at FF
     - +20.3 (design)
     - 0
     - +14.2 (design)
     - 0
     - 0
     - 15,572
     - ``spare_trial.rst``
   * - ``record14``
     - 32
     - ``make signoff SIGNOFF_ARGS=--record`` at 1288b81 with d626dc2's change in the tree:
       figures written to ``signoff.csv``, release 1.3 rebuilt and its abstract equal, SIGNOFF PASS,
       own checks passed, power 52.48 mW
     - +20.3 (sign-off)
     - 0
     - +13.8 (sign-off)
     - 0
     - 0 (no deck marker)
     - 15,572
     - ``power_figures14.rst``
   * - ``release14``
     - 32
     - release sign-off with ``--release`` in a fresh clone of d10f700: power 52.48 mW, drop 1.01%
       (VDD), release 1.3 rebuilt and its abstract equal, own checks passed; SIGNOFF PASS
     - +20.3
     - 0
     - +13.8
     - 0
     - 0 (no deck marker)
     - 15,572
     - ``release14.rst``, ``power_figures14.rst``
   * - ``rebuild14``
     - 32
     - ``make release RELEASE=1.4``: release 1.4 rebuilt from d10f700 to its final layout and views,
       every final DEF, netlist and SPEF equal to ``release14``'s by SHA-256
     - +20.3 (sign-off, ``release14``)
     - 0
     - +13.8
     - 0
     - 0
     - 15,572
     - ``release_1.4.sha256``
   * - ``ci14``
     - 32
     - ``.ci/run`` in a fresh clone of d10f700 with an empty environment, seven CPUs beside the
       release run: passed in 899 s, the spare check on the routed layout and its failing input among
       the steps
     - +20.3
     - 0
     - +14.2
     - 0
     - 0
     - 15,572
     - this table
   * - ``ci14b``
     - 32
     - ``.ci/run`` in a fresh clone of 6b4b8b8 with an empty environment, eight CPUs: passed in 848 s
     - +20.3
     - 0
     - +14.2
     - 0
     - 0
     - 15,572
     - this table
   * - ``config141``
     - 32
     - ``signoff run signoff/ufs_tracer.toml --only lock,design`` before and after release 1.4's settings
       moved into ``signoff/ufs_tracer.common.toml``: the same 19 items with the same texts, figures and
       inputs in both
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - ``eco141``
     - 32
     - ``make eco``: release 1.4.1's metal-only edit on release 1.4's final database, 3 spares and a
       tie cell used, 10 nets changed, 60 um of wire on M2 to M5, held layers and untouched nets equal;
       the same files twice, on CPUs 0-3 and 10-13
     - +20.3
     - 0
     - +14.2
     - 0
     - 0 (router rules round the changed nets)
     - 15,572
     - ``eco141.rst``
   * - ``eco141b``
     - 32
     - ``make eco eco_views`` after the splice put the supply pins last: final DEF and netlist equal to
       ``eco141``'s, LEF abstract equal to release 1.4's
     - +20.3
     - 0
     - +14.2
     - 0
     - 0
     - 15,572
     - ``eco141.rst``
   * - ``logic141``
     - 32
     - ``signoff run signoff/ufs_tracer_eco.toml --only logic`` on ``eco141``: size, structure, equiv,
       frozen, crossings and rtl passed
     - -
     - -
     - -
     - -
     - -
     - 15,572
     - this table
   * - ``equiv141``
     - 32
     - ``make equiv_eco``: the patched RTL against its synthesis and that against the ECO's final netlist,
       both proved in 56 s; ``make equiv_eco_release``: against release 1.4's synthesis undecided after
       648 s with free registers, which the target failed, and a proven difference at 270 open-task
       write points in 5 s with registers paired by name
     - -
     - -
     - -
     - -
     - -
     - 15,572
     - ``record141.rst``
   * - ``checks141``
     - 32
     - ``make eco_checks`` on ``eco141``: every own check passed, 4 spares used as the edit gives, the
       open-task write bench passing on the ECO's netlist
     - +87.4 (851 ps)
     - 0
     - +14.2 (851 ps)
     - 0
     - 0
     - 15,572
     - ``record141.rst``
   * - ``record141``
     - 32
     - ``signoff run signoff/ufs_tracer_eco.toml --record`` on ``eco141``: figures written to
       ``signoff.csv``, ``[frozen]`` 0 changes, goals 11 of 11, power 52.47 mW, SIGNOFF PASS
     - +20.3 (sign-off)
     - 0
     - +13.8 (sign-off)
     - 0
     - 0 (no deck marker)
     - 15,572
     - ``record141.rst``
   * - ``open_write141``
     - 32
     - ``make open_write_check``: the open-task write bench passes on the patched RTL and on ``eco141``'s
       netlist (108 writes, none by a response) and fails, as it must, on release 1.4's final netlist
       and on the unpatched RTL (48 response writes)
     - -
     - -
     - -
     - -
     - -
     - 15,572
     - ``tests/open_write/README.rst``
   * - ``mutants141``
     - 32
     - ``make mutants_check window_mutants`` on ``record141``'s draw: survivors 28 and 35 fail the counter
       bench, survivor 10 the window-table bench, 26 stays
     - -
     - -
     - -
     - -
     - -
     - 15,572
     - ``record141.rst``
   * - ``ci141``
     - 32
     - ``.ci/run`` in a fresh clone of c7a89bd with an empty environment, seven CPUs beside the release
       run: passed in 985 s; the metal-only stage's final DEF equal to ``eco141``'s and the filled
       layout to ``release14``'s
     - +20.3
     - 0
     - +14.2
     - 0
     - 0
     - 15,572
     - this table
   * - ``bench141``
     - 32
     - the locked bench's twelve runs built with the simulator on the patched RTL at 0.769 ns, and
       ``workload`` and ``peak`` at 0.851 ns: every run passed, line rate 100.00% and 0.9973 merged words
       per cycle; release 1.4's RTL gave the same logs but for the simulator's closing lines
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - ``release141``
     - 32
     - release sign-off with ``--release`` in a fresh clone of c7a89bd: release 1.4 rebuilt equal to
       ``release14``, release 1.3 rebuilt and its abstract equal, SIGNOFF PASS on release 1.4's
       configuration and on the ECO's (``[frozen]`` 0 changes, goals 11 of 11, record 17 of 17), own
       checks passed on both layouts; 107 minutes
     - +20.3
     - 0
     - +13.8
     - 0
     - 0 (no deck marker)
     - 15,572
     - ``release141.rst``
   * - ``rebuild141``
     - 32
     - ``make release RELEASE=1.4.1``: commit c7a89bd rebuilt to release 1.4's final layout, the
       metal-only change and both sets of views, every final DEF, netlist and SPEF equal to
       ``release141``'s by SHA-256
     - +20.3 (sign-off, ``release141``)
     - 0
     - +13.8
     - 0
     - 0
     - 15,572
     - ``release_1.4.1.sha256``
   * - ``ci141b``
     - 32
     - ``.ci/run`` in a fresh clone of c67848b with an empty environment, eight CPUs: passed in 994 s
     - +20.3
     - 0
     - +14.2
     - 0
     - 0
     - 15,572
     - this table
   * - ``ci141c``
     - 32
     - ``.ci/run`` in a fresh clone of d581ebb with an empty environment, eight CPUs: passed in 1,048 s
     - +20.3
     - 0
     - +14.2
     - 0
     - 0
     - 15,572
     - this table
   * - ``rebuild141b``
     - 32
     - ``make release RELEASE=1.4.1`` on the tree of release 1.5's work, three threads: release 1.4's
       layout, the metal-only change and both sets of views equal to ``release141``'s by SHA-256, in
       10 minutes; its ECO's LEF is the abstract that release 1.5 is compared with
     - +20.3 (sign-off, ``release141``)
     - 0
     - +13.8
     - 0
     - 0
     - 15,572
     - ``release_1.4.1.sha256``
   * - ``model15``
     - 32
     - the replay model: the rules as stated fail (a replay traced twice), the candidate rules pass
       at 10,902 states, both variants fail
     - -
     - -
     - -
     - -
     - -
     - -
     - ``respin15.rst``, model document
   * - ``bench15b``
     - 32
     - the locked bench on the RTL with the model's candidate rules in the frame decoder: 17 of 20,
       ``errors``, ``lane_events`` and ``peak`` fail; not kept
     - -
     - -
     - -
     - -
     - -
     - -
     - ``respin15.rst``
   * - ``bench15c``
     - 32
     - the same with only the candidate's first rule (a hold left on an ``AFC`` returns to normal):
       the same three runs fail; not kept
     - -
     - -
     - -
     - -
     - -
     - -
     - ``respin15.rst``
   * - ``flow15a``
     - 32
     - release 1.5's RTL through the flow of release 1.4 to GDS and views, six threads, 7 minutes
     - +22.0
     - 0
     - +14.0
     - 0
     - 0
     - 15,919
     - ``respin15.rst``
   * - ``signoff15a``
     - 32
     - sign-off on ``flow15a``'s layout: every check passed but ``record`` (cell area and power moved
       beyond release 1.4.1's recorded figures); 57 minutes
     - +33.2 (sign-off)
     - 0
     - +10.7
     - 0
     - 0 (no deck marker)
     - 15,919
     - ``respin15.rst``
   * - ``checks15a``, ``checks15b``
     - 32
     - every own check on ``flow15a``'s layout, the open-task write and control-frame benches among
       them: passed
     - +107.6 at 851 ps
     - 0
     - +14.0 at 851 ps
     - -
     - -
     - -
     - ``respin15.rst``
   * - ``mut26a``
     - 32
     - ``signoff run --only mutants`` on the working tree while release 1.5's RTL was being written,
       its register bank still release 1.4.1's: survivors 10, 26, 28 and 35, 26 the ``h2d`` lane 1
       overflow carry into bit 22; its mutated netlist serves ``mutant26_15``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``tests/mutants/README.rst``
   * - ``record15``
     - 32
     - ``signoff run --record`` on ``flow15a``'s layout: SIGNOFF PASS, 28 passed, figures renewed in
       ``signoff.csv``; the same draw of mutants as ``signoff15a``
     - +33.2 (sign-off)
     - 0
     - +10.7
     - 0
     - 0 (no deck marker)
     - 15,919
     - ``signoff.csv``
   * - ``release15``
     - 32
     - release sign-off with ``--release`` in a fresh clone of 1164086: release 1.4.1 rebuilt equal to
       ``release141`` and its abstract equal, SIGNOFF PASS (29 passed, goals 6 of 6, record 17 of 17),
       final files equal to ``flow15a``'s; own checks passed (``make signoff`` status 0), 80
       minutes
     - +33.2 (sign-off)
     - 0
     - +10.7
     - 0
     - 0 (no deck marker)
     - 15,919
     - ``release15.rst``, ``release_1.5.sha256``
   * - ``ci15``
     - 32
     - ``.ci/run`` in a fresh clone of 1164086 with an empty environment, seven CPUs beside the release
       run: passed in 929 s
     - +22.0
     - 0
     - +14.0
     - 0
     - 0
     - 15,919
     - this table
   * - ``rebuild14b``
     - 32
     - ``make release RELEASE=1.4``, five threads: every final DEF, netlist and SPEF equal to
       ``release14``'s, 7 minutes
     - +20.3 (sign-off, ``release14``)
     - 0
     - +13.8
     - 0
     - 0
     - 15,572
     - ``release_1.4.sha256``
   * - ``rebuild15``
     - 32
     - ``make release RELEASE=1.5``, four threads: every final DEF, netlist and SPEF equal to
       ``release15``'s, 6 minutes
     - +33.2 (sign-off, ``release15``)
     - 0
     - +10.7
     - 0
     - 0
     - 15,919
     - ``release_1.5.sha256``
   * - ``ctl15n``, ``ctl15m``
     - 32
     - in ``release15``'s clone: ``make control_frames_netlist`` on its final netlist, 10 of 10 pass;
       ``make control_frames_model``, the three model cases fail as listed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release15.rst``
   * - ``mutant26_15``
     - 32
     - ``make mutant26_full`` with ``mut26a``'s mutated netlist, two CPUs beside the release run: 4,194,304
       overflows pass on the RTL in 1,089 s and fail with mutant 26 in 2,065 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release15.rst``
   * - ``ci15b``
     - 32
     - ``.ci/run`` in a fresh clone of 75b295a with an empty environment, eight CPUs: passed in 1,003 s
     - +22.0
     - 0
     - +14.0
     - 0
     - 0
     - 15,919
     - this table
   * - ``model151``
     - 32
     - the replay model with release 1.5.1's rule: passes at 10,902 states and at every size tried;
       release 1.5's rules, a bad ``AFC`` passed on and a kept ``AFC`` fail; the fresh-``AFC``
       alternative passes its properties
     - -
     - -
     - -
     - -
     - -
     - -
     - model document
   * - ``bench151``
     - 32
     - the locked bench on the patched RTL: 6 of 12 runs fail, each from the reference model's hold
       exit; the patched bench: 12 of 12 on the patched RTL, 6 of 12 on release 1.5's RTL; the locked
       bench 12 of 12 on release 1.5's RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench151.rst``
   * - ``ctl151``
     - 32
     - the control-frame bench with its patch: 17 of 17 cases on the patched RTL at 769 and 851 ps,
       17 of 17 failing on release 1.5's RTL and on its final netlist; 17 of 17 on the ECO's final
       netlist (``make control_frames_eco_netlist``)
     - -
     - -
     - -
     - -
     - -
     - -
     - the bench's README
   * - ``eco151``
     - 32
     - ``make eco``: 52 spares, 184 pins moved, 94 nets changed, 1,607 um of new wire on M2 to M5;
       ten earlier forms failed on timing, the router's rules or the equivalence proof
     - +1.9
     - 0
     - +14.0
     - 0
     - 0
     - 15,919
     - ``eco151.rst``
   * - ``equiv151a`` to ``equiv151e``
     - 32
     - ``make equiv_eco`` on the ECO's netlist: undecided with the lost mark held as itself (a) and
       with the unused mode code giving a hold (b), equivalent in two proofs (c, d); a single proof
       undecided after 1,341 s (e); ``make equiv_eco_release``: a proven difference at the ten
       rewired registers
     - -
     - -
     - -
     - -
     - -
     - -
     - ``equiv.rst``
   * - ``record151``
     - 32
     - ``signoff run signoff/ufs_tracer_eco.toml --record`` on ``eco151``'s layout: SIGNOFF PASS, 29
       passed, goals 11 of 11
     - +11.9 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 15,919
     - ``record151.rst``
   * - ``mut151``
     - 32
     - the extra benches on ``record151``'s mutated netlist: mutants 5 and 97 fail ``tests/mutants``,
       mutant 10 fails ``tests/window``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``record151.rst``
   * - ``ci151``
     - 32
     - ``.ci/run`` in a fresh clone of 509eeea with an empty environment, seven CPUs: passed in 1,179 s
     - +22.0
     - 0
     - +14.0
     - 0
     - 0
     - 15,919
     - this table
   * - ``ci151b``
     - 32
     - ``.ci/run`` in a fresh clone of 78ea55c with an empty environment, seven CPUs, beside the
       release run: passed in 1,192 s
     - +22.0
     - 0
     - +14.0
     - 0
     - 0
     - 15,919
     - this table
   * - ``release151``
     - 32
     - ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of a35a6c0: SIGNOFF PASS with
       ``--release`` on release 1.5 and on the ECO; own checks pass but the spare reach on the ECO's
       layout; status 2 in 8,799 s
     - +11.9 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 15,919
     - ``release151.rst``
   * - ``rebuild151``
     - 32
     - ``make release RELEASE=1.5.1`` from commit a35a6c0, seven threads: every final DEF, netlist and
       SPEF of release 1.5 and of the ECO equal to ``release151``'s, in 531 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1.5.1.sha256``
   * - ``flow16a``
     - 32
     - release 1.6's RTL (release 1.5.1's function folded, the deskew mends) through release 1.5's
       flow, unchanged, to GDS and views, eight threads, 16 minutes
     - +16.8
     - 0
     - +14.1
     - 0
     - 0
     - 15,943
     - ``deskew16.rst``
   * - ``bench16a``
     - 32
     - ``signoff run --only bench`` on release 1.6's RTL with the locked bench and its patch: 20 of 20
       items passed, 84 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``deskew16.rst``
   * - ``equiv16a``
     - 32
     - ``make equiv`` on ``flow16a``: both proofs equivalent
     - -
     - -
     - -
     - -
     - -
     - -
     - ``equiv.rst``
   * - ``ctl16``
     - 32
     - the control-frame bench on releases 1.4.1, 1.5 and 1.5.1 from their commits (each fails the
       cases of its later changes, 1.5.1 both deskew cases) and on ``flow16a``'s final netlist (21 of
       21 pass)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``deskew16.rst``
   * - ``ci16``
     - 32
     - ``.ci/run`` in a fresh clone of b9decb5 with an empty environment, seven CPUs beside the record
       run: passed in 1,648 s
     - +16.8
     - 0
     - +14.1
     - 0
     - 0
     - 15,943
     - this table
   * - ``record16``
     - 32
     - ``signoff run --record`` on ``flow16a``'s layout: SIGNOFF PASS, 28 passed, figures renewed in
       ``signoff.csv``, 61 minutes
     - +4.8 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0 (no deck marker)
     - 15,943
     - ``deskew16.rst``
   * - ``checks16a``
     - 32
     - the own checks but the mutant benches on ``flow16a``'s layout: every one passed
     - +86.0 at 851 ps
     - 0
     - +14.1 at 851 ps
     - -
     - -
     - -
     - ``deskew16.rst``
   * - ``mut16``
     - 32
     - ``make mutants_check`` with ``record16``'s mutants: ``clears`` fails on the RTL, h2d reading 2
       replays, 0 held, 2 gaps, 2 headers and 7 records against the bench's 1, 1, 1, 3 and 8, the
       counts of release 1.5's hold rules
     - -
     - -
     - -
     - -
     - -
     - -
     - ``deskew16.rst``
   * - ``mut16b``, ``mut16c``
     - 32
     - the counter bench with the h2d counts of release 1.5.1's rules: all five tests pass on the RTL;
       mutants 5 (``overflows_h0``) and 97 (``clears``) of ``record16`` fail it
     - -
     - -
     - -
     - -
     - -
     - -
     - ``deskew16.rst``
   * - ``win16``, ``workload16``
     - 32
     - ``make window_mutants`` with ``record16``'s mutants (mutant 10 fails the window bench) and
       ``make workload_851`` (workload and peak pass at 0.851 ns, 100% and 0.9973)
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - ``model16``
     - 32
     - ``make model``, seven CPUs: the task, pipeline and replay models pass (2,544,763 states of the
       pipeline in 98 s), the models unchanged since release 1.5.1
     - -
     - -
     - -
     - -
     - -
     - -
     - model document
   * - ``ci16b``
     - 32
     - ``.ci/run`` in a fresh clone of 47f812f with an empty environment, seven CPUs, beside the
       release run: passed in 1,896 s
     - +16.8
     - 0
     - +14.1
     - 0
     - 0
     - 15,943
     - this table
   * - ``release16``
     - 32
     - ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of 47f812f: release 1.5.1 rebuilt equal
       and its abstract equal, SIGNOFF PASS with ``--release`` (29 passed, goals 6 of 6, record 17 of
       17), every own check passed, status 0 in 7,861 s
     - +4.8 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0 (no deck marker)
     - 15,943
     - ``release16.rst``, ``release_1.6.sha256``
   * - ``rebuild16``
     - 32
     - ``make release RELEASE=1.6`` from commit 47f812f, eight threads: every final DEF, netlist and
       SPEF equal to ``release16``'s, in 750 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1.6.sha256``
   * - ``ci16c``
     - 32
     - ``.ci/run`` in a fresh clone of 5a28f91 with an empty environment and the default eight CPUs,
       alone on the machine: passed in 1,973 s
     - +16.8
     - 0
     - +14.1
     - 0
     - 0
     - 15,943
     - this table

The proofs of equivalence between the RTL and the routed netlist are recorded in ``equiv.rst``.
