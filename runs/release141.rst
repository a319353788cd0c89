Release 1.4.1
=============

Run ``release141``: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit c7a89bd, the
commit that holds every change of release 1.4.1 but its last records, with an empty environment. The
run removed the build folder, rebuilt release 1.4 from synthesis to the GDS and its hand-off views,
compared the bump points with ``signoff/bumps.toml``, rebuilt release 1.3 from commit f3e2550 and
compared its final databases and abstract, ran the sign-off command on release 1.4's configuration,
applied the patch and the metal-only change with its views, compared the ECO's bump points and its
count of changed nets with the committed ones, ran the sign-off command on the ECO's configuration,
and then the project's own checks on both final layouts (eight CPUs and eight jobs for sign-off). Run
``record141`` had written the ECO's figures to ``runs/signoff.csv`` before, on the same layout: its
final DEF and netlist equal the release run's by SHA-256. A CI run of the same commit (``ci141``) ran
on the other seven CPUs for its first 16 minutes. Verdict: SIGNOFF PASS with the release bars on both
configurations, and every own check passed; the run took 107 minutes.

.. code-block:: text

   pass bump points: signoff/bumps.toml equals build/flow/reports/finish/bumps.toml
   release 1.3: every final DEF, netlist and SPEF equals its sign-off run's
   pass abstract: build/views/ufs_tracer.lef equals release 1.3's
   SIGNOFF PASS ufs_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pass bump points: build/eco/bumps_committed.toml equals build/eco/bumps_points.toml
   pass nets_rerouted: signoff/ufs_tracer_eco.edit.toml is the edit's
   PASS  frozen       15 of 15 items passed, 358 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ufs_tracer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   spare_cells: all passed
   pass used spares: 4 of 2196 (spare_71_g1; spare_71_g10; spare_71_g8; spare_71_tie_high), at most 4
   scan_shift: all chains passed
   xprop_reset: no control output unknown, every swept word known
   pass setup at SS in func, clk_core 851 ps: worst 87.4 ps
   pass hold at FF in func, clk_core 851 ps: worst 14.2 ps
   open_write: build/eco/final.v
   netlist: BENCH PASS

The ECO's goals read 0 cells added, removed, moved and resized, 10 nets rerouted against the edit's
10, hold +13.8 ps, power 52.473 mW and ``clk_core`` at 0.769 ns, and ``[frozen]`` 0 changes in base
layers, ports, pins, pin order, outline, clock tree and each of V5 to V9. Release 1.4's final DEF,
netlist and SPEF in this run equal those of run ``release14`` by SHA-256, and the ECO's LEF abstract
equals release 1.4's and release 1.3's byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``release14``)
     - release 1.4.1 (``release141``)
   * - setup, ``func`` at SS
     - +20.3 ps
     - +20.3 ps
   * - hold at FF
     - +13.8 ps
     - +13.8 ps
   * - sign-off power
     - 52.478 mW
     - 52.473 mW
   * - static drop, VDD and VSS
     - 1.01%, 1.00%
     - 1.01%, 1.00%
   * - ``clk_core`` insertion and skew, own check at SS
     - 327.5 ps, 56.3 ps
     - 327.5 ps, 56.3 ps
   * - placed cells, cell area, wire length
     - 98,909, 15,572 um2, 751,485 um
     - 98,909, 15,572 um2, 751,546 um
   * - spare cells used
     - none
     - 4 (three gates and a tie cell of cluster 71)
   * - timing at 851 ps, setup at SS and hold at FF
     - +87.4 ps, +14.2 ps
     - +87.4 ps, +14.2 ps

``runs/release_1.4.1.sha256`` holds the SHA-256 of this run's final DEF, netlist and SPEF of release
1.4 and of the ECO, and ``make release RELEASE=1.4.1`` rebuilds commit c7a89bd and compares them. It
was run once, with seven threads while this run's ECO sign-off ran (run ``rebuild141``, 6 minutes),
and every file was equal.

Not run here: ``make model``, ``make equiv_eco_release`` and ``make open_write_check``, which ran on the
same layout in runs of their own (the model document, ``equiv141``, ``open_write141``), and
``make workload_851``, whose figures rest on release 1.3's RTL; the patched RTL passed the locked
bench's ``workload`` and ``peak`` runs at 0.851 ns in run ``bench141`` (178 and 723 records matched).
