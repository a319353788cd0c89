Release run of release 1.5
==========================

Run ``release15`` was ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CPUS=0-7`` in a fresh clone of
commit 1164086 with an empty environment (only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set) and an empty build folder. It built every stage from synthesis to GDS and the
hand-off views, checked the bump points, rebuilt release 1.4.1 from its commit (every final DEF,
netlist and SPEF equal to ``release141``'s) and found this release's LEF equal to its ECO's, ran the
sign-off command with the release bars, and then the project's own checks.

.. code-block:: text

   pass bump points: signoff/bumps.toml equals build/flow/reports/finish/bumps.toml
   release 1.4.1: every final DEF, netlist and SPEF equals its sign-off run's
   pass abstract: build/views/ufs_tracer.lef equals release 1.4.1's
   PASS  bench        20 of 20 items passed, 393 s
   PASS  slack        45 of 45 items passed, 595 s
   PASS  power        8 of 8 items passed, 1234 s
   PASS  drc          3 of 3 items passed, 2154 s
   PASS  mutants      2 of 2 items passed, 2442 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ufs_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of ``record15``: setup +33.2 ps and hold +10.7 ps, power 49.896 mW, 74,282
synthesized cells, cell area 15,919 um2, wire length 755,174 um. The final DEF, netlist and SPEF equal
those of ``flow15a`` in the working tree by SHA-256, and ``runs/release_1.5.sha256`` holds them, so
``make release RELEASE=1.5`` rebuilds this release.

Own checks
----------

The project's own checks then passed on the final layout: Gray buses at SS and FF, clock trees
(``clk_core`` 327.9 ps and 47.1 ps, lane clocks at most 86.4 ps and 5.3 ps), SLVT share 3.5%, layers,
spare cells, scan shift through every chain, the four-state reset, timing at 851 ps (setup +107.6 ps,
hold +14.0 ps), the window-table bench on the RTL and the final netlist and failing on its third-cycle
variant, the counter bench on the RTL with mutants 5 and 97 failing their tests, the window-table
bench failing mutant 10, the open-task write bench on the RTL and the final netlist and failing on
release 1.4's RTL, and the control-frame bench on the RTL (10 of 10) and failing on release 1.4.1's
RTL in every case of the change. ``make signoff`` ended with status 0.

.. code-block:: text

   mutant 5 overflows_h0: BENCH FAIL
   mutant 97 clears: BENCH FAIL
   release 1.4 rtl: the bench fails on a response's write, as it must
   release 1.4.1: every case of the change fails, as it must

The control-frame bench's target in that commit did not run its final-netlist case; it was run by hand
in the same clone on the release's final netlist afterwards (run ``ctl15n``, ``make
control_frames_netlist``): 10 of 10 cases pass, 1.6 to 3.4 s each. The target now includes it. In the
same clone ``make control_frames_model`` failed its three cases, as the model document states
(``model_s1``: frames 17 to 30 traced a second time).

Beside the release run
----------------------

Run ``ci15`` was ``.ci/run`` in another fresh clone of 1164086 with an empty environment on CPUs
8-14, beside the release run: it passed in 929 s, the routed netlist proved equal to the RTL.

Run ``rebuild14b`` was ``make release RELEASE=1.4`` on five threads: release 1.4's final DEF,
netlist and SPEF equal to ``release14``'s, in 7 minutes.

Run ``mutant26_15`` was ``make mutant26_full`` on two CPUs: the ``overflows`` test of
``tests/mutants`` with 4,194,304 counted ``h2d`` lane 1 overflows at the fastest specified lane clock,
on the RTL and, side by side, on the mutated netlist with mutant 26 selected. The mutated netlist is
that of a mutants run on the tree before the counter gates (run ``mut26a``), the draw in which mutant
26 is the carry into bit 22 of that counter; release 1.5's own draw numbers that mutant differently
and leaves its lane 0 twin (survivor 5) to the ``overflows_h0`` test.

.. code-block:: text

   rtl: 4194304 overflows, 1089.2 s wall
   overflows: h2d lane 1 overflows (0134h) reads 4194304
   overflows: 43150504 ns simulated
   BENCH PASS
   26: 4194304 overflows, 2064.5 s wall
   43150504.370 ns ERROR h2d lane 1 overflows (0134h) reads 0 (00000000h), expected 4194304 (00400000h)
   BENCH FAIL

Both took 43.15 ms of simulated time, against review row R35's bound of 28.8 ms: each counted overflow
here takes three lane cycles of the pacing lane, not two. The RTL run took 18 minutes and the mutated
netlist 34, against the row's estimate of 48 minutes for the RTL alone.

Not run in the release run: the Murphi models (``make model``, outside sign-off), whose replay model
fails on the rules as stated (review row R36), and ``make control_frames_model``, whose three cases
fail for the same reason.
