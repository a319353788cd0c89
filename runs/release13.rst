Release 1.3
===========

Run ``release13``: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit f3e2550, the
commit that holds every change of release 1.3 but its last records, with an empty environment. The
run removed the build folder, rebuilt the block from synthesis to the GDS and its hand-off views,
compared the bump points with ``signoff/bumps.toml``, rebuilt release 1.2 from commit 15ee0f8 with its
views and compared its final databases and abstract, ran the sign-off command (eight CPUs, eight
jobs), and then the project's own checks on the final layout. A CI run of the same commit (``ci13``)
ran on the other seven CPUs for its first 15 minutes. Verdict: SIGNOFF PASS with the release bars, and every own check passed; the run took 59 minutes.

.. code-block:: text

   pass bump points: signoff/bumps.toml equals build/flow/reports/finish/bumps.toml
   release 1.2: every final DEF, netlist and SPEF equals its sign-off run's
   pass abstract: build/views/ufs_tracer.lef equals release 1.2's
   PASS  mutants      2 of 2 items passed, 2290 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ufs_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gray_bus SS, gray_bus FF, clock_tree SS and FF in both modes, slvt_share, layers: all passed
   pass clk_core: insertion delay 319.8 ps, limit 380
   pass clk_core: skew 51.7 ps, limit 60
   scan_shift: all chains passed
   xprop_reset: no control output unknown, every swept word known
   pass setup at SS in func, clk_core 851 ps: worst 92.4 ps
   pass hold at FF in func, clk_core 851 ps: worst 14.1 ps
   timing_classes at 851 ps, func and shift, SS and FF: all passed
   window bench: rtl BENCH PASS, netlist BENCH PASS, third cycle: the bench fails the patched RTL, as it must
   counter bench: mutant 28 headers BENCH FAIL, mutant 35 resyncs BENCH FAIL
   window bench: mutant 10: the bench fails it, as it must

The final DEF equals, by SHA-256, those of runs ``flow13c``, ``flow13d`` and ``record13``. The die,
pins, M7 bands, bump points, macro places and supply grid are release 1.2's, and the abstract is
byte-equal to the rebuilt release 1.2's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release12`` (release 1.2, 851 ps)
     - ``release13`` (release 1.3, 769 ps)
   * - ``clk_core`` period
     - 0.851 ns
     - 0.769 ns (goal at most 0.769)
   * - sign-off power, with 2 mW for each SRAM
     - 49.96 mW
     - 51.53 mW (goal at most 60)
   * - static drop, VDD and VSS
     - 1.00%, 0.99%
     - 1.01%, 1.73%
   * - setup ``func`` SS, ``shift`` SS
     - +43.5 ps, +96.3 ps
     - +13.1 ps, +99.8 ps
   * - hold FF, TT, SS
     - +11.8 ps, +20.4 ps, +32.0 ps
     - +13.4 ps, +21.4 ps, +33.6 ps
   * - setup and hold at 851 ps, own check ``timing_851``
     - -
     - +92.4 ps at SS, +14.1 ps at FF, both modes
   * - ``clk_core`` insertion and skew, own check at SS
     - 305.9 ps, 39.9 ps
     - 319.8 ps, 51.7 ps
   * - Gray buses, worst delay and spread, SS
     - 190.1 ps, 75.4 ps
     - 185.4 ps, 75.7 ps
   * - SLVT share
     - 1.9%
     - 3.0%
   * - synthesized cells, registers
     - 67,505, 20,436
     - 72,971, 20,724
   * - placed and routed cells, standard-cell area
     - 90,765, 14,760 um2
     - 97,196, 15,274 um2
   * - mutants, in control logic
     - 90%, 100%
     - 86.7% (26 of 30), 100%
   * - coverage, lines and branches
     - 100%, 463 of 465
     - 100%, 471 of 473

Record run
----------

Run ``record13`` (``make signoff SIGNOFF_ARGS=--record`` in the working checkout at commit 62f7091,
with the rewrite of the trace port's select still in) wrote ``runs/signoff.csv``. Its sign-off failed
one check, the mutants' "all" draw at 25 of 30 (83.3%, bar 85%), because the rewrite had moved a site
of the draw onto the lost reset of ``ev_written``, which changes no output but which the proof left
undecided. Every other check passed, goals 6 of 6 with ``period_clk_core_ns`` at 0.769, and every own
check passed on its layout. The rewrite changed no netlist (``runs/closure13.rst``) and was
withdrawn before this run, whose draw is ``so13``'s again.

The thin margins are setup at ``trace_ready`` to the trace port's output registers and hold at FF
(+13.4 ps against the 10 ps goal), and ``clk_core``'s skew (51.7 ps of 60 ps by the own check),
whose latest pins are behind the window table's gates and earliest at the LUN queue macros.
