Release 1.5.1: the recorded sign-off run
========================================

Run ``record151`` is ``signoff run signoff/ufs_tracer_eco.toml --record`` on the ECO layout of run
``eco151`` (commit 591b717), eight jobs on CPUs 0 to 7, 49 minutes. It wrote the ECO
configuration's 15 figures to ``runs/signoff.csv``, which the release run compares.

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        20 of 20 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        11 of 11 items passed
   SIGNOFF PASS ufs_tracer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table found no cell added, removed, moved or resized and 94 nets rerouted, the
edit's count, with every shape from V5 up equal to release 1.5's. The patched bench passes on the
patched RTL, on its synthesis and on the ECO's final netlist. The mutants of the patched RTL leave
the survivors of release 1.5's draw: 5 and 97 (register bank counters, caught by ``tests/mutants``),
10 (an RTT history write bit, caught by ``tests/window``) and 35 (the trace buffer's written event,
which no port can see). No mutant of the draw falls in the frame decoder's changed lines. Run
``mut151`` ran the extra benches on this run's mutated netlist: ``make mutants_survivors`` fails
mutant 5 in ``overflows_h0`` and mutant 97 in ``clears``, and ``make window_mutants`` passes with no
mutant on and fails mutant 10.

The worst setup path at SS is the edit's: ``u_frame_d2h.s3_sequence[1]`` through the accepted
verdict and the hold's end into ``u_frame_d2h.message[1]``, +11.9 ps, then ``h2d``'s into
``gap_pending`` at +12.2 ps (the flow's own reading of the same paths was +1.9 and +4.6 ps). The
worst hold path is release 1.5's, ``scan_in[7]`` into the LUN queue's capture register, at +12.0 ps
against +10.7 ps in release 1.5.

Release 1.5 against release 1.5.1, typed from the ``report.json`` of release 1.5's release run
``release15``, whose figures equal its record run's, and of this run; the last three rows come from
the edit's reports (run ``eco151``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (``release15``)
     - release 1.5.1 (``record151``)
   * - setup slack, ``func``, SS
     - +33.2 ps
     - +11.9 ps
   * - hold slack, ``func``, SS
     - +36.2 ps
     - +36.2 ps
   * - setup slack, ``func``, TT
     - +117.4 ps
     - +117.3 ps
   * - hold slack, ``func``, TT
     - +21.5 ps
     - +21.5 ps
   * - setup slack, ``func``, FF
     - +159.0 ps
     - +160.3 ps
   * - hold slack, ``func``, FF
     - +10.7 ps
     - +12.0 ps
   * - setup slack, ``shift``, SS
     - +127.2 ps
     - +127.2 ps
   * - hold slack, ``shift``, SS
     - +36.2 ps
     - +36.2 ps
   * - setup slack, ``shift``, TT
     - +279.2 ps
     - +279.2 ps
   * - hold slack, ``shift``, TT
     - +21.5 ps
     - +21.5 ps
   * - setup slack, ``shift``, FF
     - +357.9 ps
     - +357.9 ps
   * - hold slack, ``shift``, FF
     - +10.7 ps
     - +12.0 ps
   * - sign-off power
     - 49.896 mW
     - 49.898 mW
   * - clock power
     - 7.086 mW
     - 7.088 mW
   * - sequential power
     - 5.702 mW
     - 5.702 mW
   * - combinational power
     - 2.603 mW
     - 2.604 mW
   * - leakage
     - 2.191 mW
     - 2.191 mW
   * - static drop, worst rail
     - 0.996%
     - 0.996%
   * - clk_core mean latency, SS
     - 284.7 ps
     - 284.9 ps
   * - clock skew, sign-off
     - 36.8 ps
     - 36.8 ps
   * - wire length
     - 755,174 um
     - 756,766 um
   * - vias
     - 1,027,804
     - 1,028,596
   * - placed cells
     - 101,554
     - 101,554
   * - router violations
     - 0
     - 0
   * - deck DRC beyond the stock rules
     - 0
     - 0
   * - mutants caught
     - 90%
     - 90%
   * - control mutants caught
     - 95%
     - 95%
   * - line coverage
     - 99.9%
     - 99.9%
   * - branch coverage
     - 99.6%
     - 99.6%
   * - cells_added
     - -
     - 0
   * - cells_moved
     - -
     - 0
   * - cells_removed
     - -
     - 0
   * - cells_resized
     - -
     - 0
   * - nets_rerouted
     - -
     - 94
   * - spares used
     - 0 of 2,196
     - 52 (25 gates and one flop in each decoder)
   * - wire added by the edit
     - -
     - 1,607 um in 82 branches on M2 to M5 and V1 to V4
   * - worst path through a changed net, setup SS and hold FF
     - -
     - +11.9 ps (sign-off), +33.1 ps (the flow's)

The project's own checks on the ECO's layout (``make eco_checks``, beside this run) passed but for
the spare check's reach: with 52 spares taken round the decoders, the nearest unused spare of six
kinds lies 25.2 to 28.9 um from some function cells there, against the bound of 25 um.

.. code-block:: text

   FAIL NOR2x2_ASAP7_75t_R (g6) in the logic rows: 28.9 um from _095948_ at 95.8 56.6 to spare_46_g6, limit 25.0, 408 cells beyond it
   FAIL NAND2x2_ASAP7_75t_SL (g5) in the logic rows: 25.3 um from _096286_ at 95.4 49.3 to spare_30_g5, limit 25.0, 11 cells beyond it
   (four more kinds 25.2 to 25.3 um, 3 to 7 cells beyond)
   pass used spares: 52 of 2196, at most 52

The used spares meet every rule of the check. The reach is a limit of the next metal-only change
round the decoders, and it stays open until a base-layer build places spares again.
