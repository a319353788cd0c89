Release 1.1
===========

Run ``release11``: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit b9eb08d. With
``--release`` nothing may stand open, and ``signoff/pending`` is empty. The run removed the build
folder, rebuilt release 1.0 from synthesis to the GDS and its hand-off views, found the committed bump
points equal to the ones that the final stage wrote, built the ECO (synthesis of the patched copy,
the patch, the ECO stage, its GDS and views), found its bump points and its list of changed cells
equal to the committed ones, ran the sign-off command on both configurations side by side (each on
seven CPUs with four jobs and its own ``--out``), compared the figures of each with
``runs/signoff.csv``, and then ran the project's own checks on both final layouts, in 72
minutes. Nothing else ran on the machine meanwhile. Verdict: SIGNOFF PASS for both configurations
with the release bars, and every own check passed on both final layouts.

.. code-block:: text

   pass bump points: signoff/bumps.toml equals build/flow/reports/finish/bumps.toml
   pass bump points: build/eco/bumps_committed.toml equals build/eco/bumps_points.toml
   pass frozen list: the committed copy is the ECO's
   SIGNOFF PASS ufs_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ufs_tracer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ufs_tracer_eco: PASS  frozen  11 of 11 items passed, 184 s
   ufs_tracer_eco: PASS  bench   20 of 20 items passed, 1483 s
   ufs_tracer_eco: PASS  mutants  2 of 2 items passed, 3143 s
   ufs_tracer_eco: PASS  goals    7 of 7 items passed, 0 s
   ufs_tracer_eco: PASS  record  17 of 17 items passed, 0 s
   gray_bus SS: all passed            (each own check, once for each final layout)
   gray_bus FF: all passed
   clock_tree FF shift: all passed
   slvt_share: all passed
   layers: all passed
   scan_shift: all chains passed
   xprop_reset: no control output unknown

The two layouts are those of ``release1`` and ``eco2`` to the cell: the same routed summaries, the
same 89 changed endpoints, 715 copied cells, 112 removed and 4 added registers and 1,608 hold
buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``ufs_tracer``)
     - release 1.1 (``ufs_tracer_eco``)
   * - setup, ``func``, SS / TT / FF
     - +44.6 / +179.9 / +228.0 ps
     - +28.8 / +180.2 / +228.1 ps
   * - setup, ``shift``, SS / TT / FF
     - +89.7 / +245.2 / +332.5 ps
     - +89.7 / +245.3 / +332.5 ps
   * - hold, SS / TT / FF, both modes
     - +21.4 / +11.5 / +5.8 ps
     - +25.9 / +19.0 / +11.4 ps
   * - ``clk_core`` mean latency, skew, port skew, clock-pin slew (sign-off)
     - 255.1 ps, 48.8 ps, 10.3 ps, 32.3 ps
     - 255.5 ps, 51.5 ps, 10.2 ps, 32.3 ps
   * - ``clk_core`` insertion and skew (own check, SS)
     - 312.9 ps, 51.9 ps
     - 314.0 ps, 53.6 ps
   * - Gray buses, worst launch to first synchronizer and spread, SS / FF
     - 190.7 and 82.9 ps / 95.6 and 39.3 ps
     - 190.7 and 82.9 ps / 95.6 and 39.3 ps
   * - power, SRAM power, static drop
     - 118.8 mW, 84.6 mW, 2.46%
     - 118.7 mW, 84.6 mW, 2.46%
   * - placed cells, utilization, SLVT share
     - 84,509, 68.9%, 2.8%
     - 85,983, 69.1%, 2.8%
   * - mutants, in control logic, lines, branches
     - 90%, 90%, 100%, 99.6%
     - 86.7%, 90%, 100%, 99.6%
   * - line rate (lane stress run), peak words per cycle
     - 100%, 0.9973
     - 100%, 0.9973
   * - frozen figures: cells added, removed, moved, resized, nets rerouted
     - -
     - 2,327, 853, 0, 0, 5,296 (goals 2,500, 900, 0, -, 6,000)

This run did not check 10 ps of hold. Commit 12b0b2b, which widened the ECO's hold margins, also took
the ``hold_slack_ns`` goal out of the ECO's configuration, so the seven goals above are the three of
the specification's limits (peak words per cycle, line rate, die area) and the four frozen figures. The
slack check held every path at 0 ps or more, and the worst hold at FF, +11.4 ps between two window
table registers, stands as a measured figure only. Release 1.1.1 puts the goal back and its release run
checks it (``release111.rst``). The ``[frozen]`` check kept the released ports, pin order, pins,
outline, clock tree and placement, and the M8, M9, V7 and V8 shapes, but for the 116 clock-tree and 853
placement changes that the generated list names.

The mutant draws left survivors in the same places. Release 1.0's left three mutants of the counters'
carry network in the register bank (the ``increment`` function) and two in control logic (the register
bank's ``start`` case match and an open-task write enable). Release 1.1's left four of the carry
network and the same two. A carry mutant can only show once a counter carries into the bits that it
changes, and the bench counts to a few hundred in 40 s with no counter preset in the register map. In
1.1 the step by two also instances the carry network, unread, for every counter but the control-frame
counter. The survivors were not analysed one by one and no better test was written for them, so they
stand here as known misses of the bench.

The hand-off views of both releases were built: ``build/views`` from release 1.0's final database and
``build/views_eco`` from the ECO's. The ECO's abstract LEF and both SDC files equal release 1.0's.

CI on commit b9eb08d then failed in the floorplan check, which sources every file in
``flow/settings``: the ECO's settings file read its start database and patch from the environment.
Commit fd205ce moves those three lines into ``flow/eco_function.tcl``. ``make eco`` from it gave the
same ``final.def``, ``final.v``, ``final.spef``, ``patch.tcl``, ``synth.v``, frozen list and chain
report as this run, compared by SHA-256, and a GDS whose layout KLayout's layout comparison found
identical (the files differ in their time stamps). The release run was not repeated on fd205ce.
