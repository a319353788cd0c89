Release 1.4
===========

Run ``release14``: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit d10f700, the
commit that holds every change of release 1.4 but its last records, with an empty environment. The
run removed the build folder, rebuilt the block from synthesis to the GDS and its hand-off views,
compared the bump points with ``signoff/bumps.toml``, rebuilt release 1.3 from commit f3e2550 with its
views and compared its final databases and abstract, ran the sign-off command (eight CPUs, eight
jobs), and then the project's own checks on the final layout. Run ``record14``, ``make signoff`` with
``--record`` at 1288b81, had written the figures to ``runs/signoff.csv`` before, on the same layout:
its final DEF, netlist and SPEF equal the release run's by SHA-256. A CI run of the same commit
(``ci14``) ran on the other seven CPUs for its first 15 minutes. Verdict: SIGNOFF PASS with the
release bars, and every own check passed; the run took 60 minutes.

.. code-block:: text

   pass bump points: signoff/bumps.toml equals build/flow/reports/finish/bumps.toml
   release 1.3: every final DEF, netlist and SPEF equals its sign-off run's
   pass abstract: build/views/ufs_tracer.lef equals release 1.3's
   PASS  mutants      2 of 2 items passed, 2279 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ufs_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   spare_cells: all passed
   scan_shift: all chains passed
   xprop_reset: no control output unknown, every swept word known

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``release13``)
     - release 1.4 (``release14``)
   * - setup, ``func`` at SS
     - +13.1 ps
     - +20.3 ps
   * - hold at FF
     - +13.4 ps
     - +13.8 ps
   * - sign-off power
     - 51.53 mW
     - 52.48 mW
   * - static drop, VDD and VSS
     - 1.01%, 1.73%
     - 1.01%, 1.00%
   * - ``clk_core`` insertion and skew, own check at SS
     - 319.8 ps, 51.7 ps
     - 327.5 ps, 56.3 ps
   * - placed cells, cell area
     - 97,196, 15,274 um2
     - 98,909, 15,572 um2
   * - SLVT share
     - 3.0%
     - 3.1%
   * - spare clusters and cells
     - none
     - 124, 2,196
   * - timing at 851 ps, setup at SS and hold at FF
     - +92.4 ps, +14.1 ps
     - +87.4 ps, +14.2 ps

``runs/release_1.4.sha256`` holds the SHA-256 of this run's final DEF, netlist and SPEF, and
``make release RELEASE=1.4`` rebuilds commit d10f700 and compares them. It was run once after the
release run, with seven threads, and every file was equal.

Not run here: ``make workload_851``, whose RTL and bench are release 1.3's, and ``make model``,
whose models did not change. The spare trial is not part of the release; its run record gives its
figures on this layout.
