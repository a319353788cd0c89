Release 1.0
===========

Run ``release1``: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 088aba9, the
commit that carries the integration notes. With ``--release`` nothing may stand open, and
``signoff/pending`` is empty. The run removed the build folder, rebuilt every stage from synthesis to
the GDS, built every hand-off view, found the committed bump points equal to the ones that the final
stage wrote, ran the sign-off command on 6 threads, compared its figures with ``runs/signoff.csv``,
and then ran the project's own checks, in 44 minutes. Nothing else used the build folder. Verdict:
SIGNOFF PASS with the release bars, and every own check passed.

.. code-block:: text

   pass bump points: signoff/bumps.toml equals build/flow/reports/finish/bumps.toml
   PASS  bench        19 of 19 items passed, 874 s
   PASS  drc          3 of 3 items passed, 1818 s
   PASS  mutants      2 of 2 items passed, 2106 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ufs_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gray_bus SS: all passed
   gray_bus FF: all passed
   clock_tree FF shift: all passed
   slvt_share: all passed
   layers: all passed
   scan_shift: all chains passed
   xprop_reset: no control output unknown

The layout is that of ``signoff_full5`` to the cell (84,509 placed cells, the same routed summary),
since the only changes between the two commits are comments in the constraints, the abstract's M7
obstruction and documents. Every figure of the sign-off report equals that run's.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, ``func``, SS / TT / FF
     - +44.6 / +179.9 / +228.0 ps
   * - setup, ``shift``, SS / TT / FF
     - +89.7 / +245.2 / +332.5 ps
   * - hold, SS / TT / FF, both modes
     - +21.4 / +11.5 / +5.8 ps
   * - ``clk_core`` mean latency, skew, port skew, clock-pin slew (sign-off)
     - 255 ps, 48.8 ps, 10.3 ps, 32.3 ps
   * - ``clk_core`` insertion and skew (own check, SS)
     - 312.9 ps, 51.9 ps
   * - Gray buses, worst launch to first synchronizer and spread, SS / FF
     - 190.7 and 82.9 ps / 95.6 and 39.3 ps
   * - power, SRAM power, static drop (VDD, VSS)
     - 118.8 mW, 84.6 mW, 2.46% and 2.43%
   * - die area, placed cells, utilization, SLVT share
     - 40,894 um2, 84,509, 68.9%, 2.8%
   * - mutants, in control logic, lines, branches
     - 90%, 90%, 100%, 99.6%
   * - line rate (lane stress run), peak words per cycle
     - 100%, 0.9973

Read with this run's FF parasitics in the flow's timer, the worst input port path keeps +12.3 ps of
hold and the worst output port path +22.3 ps. Five SRAM inputs keep less than 10 ps, the worst
+5.7 ps.

The lane stress test is the bench's ``workload`` run: all four lanes at +300, -300, -150 and
+250 ppm, 16 symbols of skew in each direction, every record matched against the reference model,
and the elastic-buffer overflow counters read back as zero with the other counters. It passed inside
the ``bench`` check.

The run built every hand-off view in ``build/views``: the GDS (131 MB), the abstract LEF with the six
M7 bands open, the netlist, the SPEF, the SDC of both modes, and a timing model for each of SS, TT
and FF, each written with its own corner loaded. The models' clock-to-output of ``trace_valid`` at
the smallest load reads 390, 287 and 229 ps at SS, TT and FF, so each corner has its own delays.

Nothing failed. What stays open is listed in the README and the integration notes: the open rows C11
and C13 of the review table, the two-step equivalence proof, the typical-only SRAM views, and the thin
margins of ``clk_core`` skew, hold at SRAM inputs and static drop.
