Release run of release 1.6
==========================

Run ``release16`` was ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CPUS=0-7`` in a fresh clone of
commit 47f812f with an empty environment (only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set) and an empty build folder. It built every stage from synthesis to GDS and the
hand-off views, applied the locked bench's patch to its copy, checked the bump points, rebuilt
release 1.5.1 from its commit (release 1.5's layout and the metal-only change) and compared this
release's LEF with the ECO's, ran the sign-off command with the release bars, and then the project's
own checks.

.. code-block:: text

   pass bump points: signoff/bumps.toml equals build/flow/reports/finish/bumps.toml
   release 1.5.1: every final DEF, netlist and SPEF equals its sign-off run's
   pass abstract: build/views/ufs_tracer.lef equals release 1.5.1's
   PASS  slack        45 of 45 items passed, 890 s
   PASS  bench        20 of 20 items passed, 1461 s
   PASS  equiv        6 of 6 items passed, 2310 s
   PASS  drc          3 of 3 items passed, 3809 s
   PASS  mutants      2 of 2 items passed, 4187 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ufs_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of ``record16``: setup +4.8 ps at SS and hold +12.0 ps at FF, power
50.542 mW, static drop 1.064%, mutants 90% and 95%, 73,695 synthesized cells, cell area 15,943 um2,
wire length 745,969 um. The final DEF, netlist and SPEF equal those of ``flow16a`` in the working
tree by SHA-256, and ``runs/release_1.6.sha256`` holds them, so ``make release RELEASE=1.6``
rebuilds this release; run ``rebuild16`` did, every file equal, in 750 s.

Own checks
----------

Every own check passed on the final layout, and ``make signoff`` ended with status 0 after 7,861 s.

.. code-block:: text

   gray_bus SS: all passed            (worst 198.9 ps delay, 98.5 ps spread, u_lane_h1 read pointer)
   gray_bus FF: all passed
   pass clk_core: insertion delay 323.3 ps, limit 380
   pass clk_core: skew 38.0 ps, limit 60
   pass SLVT cells 2932 of 101279, 2.9%, limit 25%
   layers: all passed
   spare_cells: all passed
   scan_shift: all chains passed
   xprop_reset: no control output unknown, every swept word known
   pass setup at SS in func, clk_core 851 ps: worst 86.0 ps
   pass hold at FF in func, clk_core 851 ps: worst 14.1 ps
   third cycle: the bench fails the patched RTL, as it must
   rtl clears: BENCH PASS
   mutant 5 overflows_h0: BENCH FAIL
   mutant 97 clears: BENCH FAIL
   mutant 10: the bench fails it, as it must
   release 1.4 rtl: the bench fails on a response's write, as it must
   netlist: mk0_ends_burst: BENCH PASS, 7064 ns simulated
   netlist: missed_marker_train: BENCH PASS, 7792 ns simulated
   release 1.4.1: every case of the later changes fails, as it must
   release 1.5: every case of the later changes fails, as it must
   release 1.5.1: every case of the later changes fails, as it must

The control-frame bench passed its 21 cases on the RTL and on the final netlist. The window-table,
counter and open-task write benches passed on the RTL and, where they have one, on the final netlist,
and each failed its bad variant or the mutants that it covers.

The sign-off command was run once, with the release bars, and every own check ran after it in the
same run. The workload bench at 0.851 ns (``make workload_851``) and ``make model`` are not part of
``make signoff``; they ran in the working tree on the same RTL (runs ``workload16`` and ``model16``).
