Release 1.2
===========

Run ``release12``: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 15ee0f8, the
commit that holds every change of release 1.2 but its records. The run removed the build folder,
rebuilt the block from synthesis to the GDS and its hand-off views, compared the bump points with
``signoff/bumps.toml``, rebuilt release 1.1.1 from commit 626424b with its views and compared its
final databases and abstract, ran the sign-off command (fourteen CPUs, eight jobs), and then the
project's own checks on the final layout. Nothing else ran on the machine meanwhile. Verdict: SIGNOFF
PASS with the release bars, and every own check passed.

.. code-block:: text

   pass bump points: signoff/bumps.toml equals build/flow/reports/finish/bumps.toml
   release 1.1.1: every final DEF, netlist and SPEF equals its sign-off run's
   pass abstract: build/views/ufs_tracer.lef equals release 1.1.1's
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ufs_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gray_bus SS, gray_bus FF, clock_tree SS and FF in both modes, slvt_share, layers: all passed
   scan_shift: all chains passed
   sweep: 0 of 2816 words of the open-task, LUN queue and RTT macros unknown after the sweep
   xprop_reset: no control output unknown, every swept word known

The 16 macros stand at the places and in the orientations of release 1.1.1's final DEF, and the
supply grid (the DEF's special nets) is the same text in both, as the rebuilt release 1.1.1 in the
same checkout shows. The final DEF equals, by SHA-256, that of run ``t8``, which took the same scripts through the final
stage from ``t7``'s clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release111`` (release 1.1.1)
     - ``release12``
   * - sign-off power, with 2 mW for each SRAM
     - 118.7 mW
     - 49.96 mW (goal at most 60)
   * - static drop, worst rail
     - 2.46%
     - 1.00%
   * - setup ``func`` SS, ``shift`` SS
     - +28.8 ps, +89.7 ps
     - +43.5 ps, +96.3 ps
   * - hold FF, TT, SS
     - +11.4 ps, +19.0 ps, +25.9 ps
     - +11.8 ps, +20.4 ps, +32.0 ps
   * - ``clk_core`` insertion and skew, own check at SS
     - 314.0 ps, 53.6 ps
     - 305.9 ps, 39.9 ps
   * - synthesized cells, registers
     - 74,548, 20,396 (the ECO's synthesis)
     - 67,505, 20,436
   * - placed and routed cells, standard-cell area
     - 85,983, 14,292 um2
     - 90,765, 14,760 um2
   * - mutants, in control logic
     - 93.3%, 95%
     - 90%, 100%
   * - coverage, lines and branches
     - 100%, 446 of 448
     - 100%, 463 of 465
   * - bench, all runs on the RTL
     - 31.9 s
     - 22.9 s

Sign-off's setup and hold checks time every clock gate's enable, and none is among the 40 worst paths
of either report. A timing session of its own on the final layout and SPEF, with 5% on-chip variation
and the constraints' uncertainties, read the worst of the 523 enables at +66.3 ps of setup at SS
(``u_window_table.g_entry[24].u_next_gate``) and +55.5 ps of hold at FF (an inferred gate).

The three surviving mutants are carries of the register bank's counters. ``make mutants_check``
runs the extra bench of ``tests/mutants`` on the RTL and on the mutants of the sign-off run's draw,
and catches two of them (``tests/mutants/README.rst``). The third needs 4,194,304 overflows of one
lane and has no test.

The way to this run
-------------------

A first release run of commit 0feabdc stopped at the sign-off command with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``, since it had been given
``--release --record``. The record was then written by run ``record12``, a whole sign-off with
``--record`` on commit 5cdb337's layout in that clone. That run failed one goal:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail hold_slack_ns: 0.008811 (at least 0.01)

The path runs from ``scan_in[5]`` into the scan input of ``u_correlator.g_lun_queue[1].captured[22]``
at FF, where the flow's own extraction had read over 14 ps. Every other path kept at least 13.7 ps.
The route stage now pads port paths to 21 ps (153 buffers), as release 1.1's ECO did, and run ``t8``
took the same tree through routing to +11.8 ps in sign-off's slack check. ``record12``'s figures
were committed as the record (commit 15ee0f8), and ``release12`` compared its own with them: every
figure lies within the record's bounds.

What was not run
----------------

The release run checks the function with the locked bench and the extra bench is not part of it.
``make mutants_check`` ran on the draw of run ``mut12``, which has the same survivors. Flat timing at
a top does not apply, since the block is a single level. The SRAM views are typical only, so SRAM
timing, power and drop are estimates. CI ran afterwards on the final commit, as the run table
records.
