Release run of release 1.5.1
============================

Run ``release151`` was ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CPUS=0-7`` in a fresh clone of
commit a35a6c0 with an empty environment (only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set) and an empty build folder. It built release 1.5 from synthesis to GDS and the
hand-off views, checked the bump points, rebuilt release 1.4.1 from its commit and found release
1.5's LEF equal to its ECO's, and ran the sign-off command on release 1.5 with the release bars. It
then applied the patches of ``eco/`` to a copy of the sources, synthesized the copy, ran the edit on
release 1.5's final database, checked the ECO's bump points, rerouted nets and abstract, ran the
sign-off command on the ECO's configuration with the release bars, and then the project's own checks
on both final layouts.

.. code-block:: text

   pass bump points: signoff/bumps.toml equals build/flow/reports/finish/bumps.toml
   release 1.4.1: every final DEF, netlist and SPEF equals its sign-off run's
   pass abstract: build/views/ufs_tracer.lef equals release 1.4.1's
   SIGNOFF PASS ufs_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pass eco design: eco/design.json is design.json with the files of the patched copy
   nets_rerouted 94
   spares used: 52 for 2 decoders
   router_violations 0
   pass bump points: build/eco/bumps_committed.toml equals build/eco/bumps_points.toml
   pass nets_rerouted: signoff/ufs_tracer_eco.edit.toml is the edit's
   pass abstract: build/views_eco/ufs_tracer.lef equals release 1.5's
   PASS  frozen       15 of 15 items passed, 365 s
   PASS  gatesim      24 of 24 items passed, 2512 s
   PASS  mutants      2 of 2 items passed, 2732 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ufs_tracer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.5's final DEF, netlist and SPEF equal ``runs/release_1.5.sha256``, and the ECO's final
DEF equals that of run ``eco151`` in the working tree. The sign-off figures of both configurations
equal those of ``record15`` and ``record151``. ``runs/release_1.5.1.sha256`` holds the six final
files, and ``make release RELEASE=1.5.1`` rebuilt them, every one equal, in run ``rebuild151``.

Own checks
----------

On release 1.5's layout every own check passed, as in ``release15``: Gray buses, clock trees
(``clk_core`` 327.9 ps and 47.1 ps), SLVT share 3.5%, layers, spare cells, scan shift, the four-state
reset, timing at 851 ps (setup +107.6 ps, hold +14.0 ps), and the window-table, counter, open-task
write and control-frame benches with their failing variants.

On the ECO's layout (``make eco_checks``) every own check passed but one: Gray buses (179.0 ps and
80.3 ps at SS), clock trees (``clk_core`` 328.0 ps and 47.1 ps), SLVT share, layers, scan shift, the
four-state reset of the patched synthesis, timing at 851 ps (setup +84.3 ps at SS, hold +14.0 ps at
FF), the window-table and open-task write benches on the ECO's final netlist, and the patched
control-frame bench on it (17 of 17 cases and the three model cases). The spare check failed on the
reach of the unused spares, as in ``record151``:

.. code-block:: text

   FAIL NOR2x2_ASAP7_75t_R (g6) in the logic rows: 28.9 um from _095948_ at 95.8 56.6 to spare_46_g6, limit 25.0, 408 cells beyond it
   (five more kinds at 25.2 to 25.3 um, 3 to 11 cells beyond)
   pass used spares: 52 of 2196, at most 52
   spare_cells: 6 failed
   eco_checks: failed: spare_cells

``make signoff`` ended with status 2 after 8,799 s. The miss stands in ``signoff/pending`` as
``spare_cells_eco`` and is open until a base-layer build places spares again round the decoders.
