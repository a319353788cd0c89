Deskew mends of release 1.6
===========================

Two single marker errors at the tap lost frames that had been received correctly (review rows R42
and R43). Both faults lie in ``deskew_merge``, which both directions share, and both are mended in
release 1.6's RTL.

A burst ended by the next burst's ``MK0``
-----------------------------------------

In release 1.5.1 the aligned merge ended a burst as soon as an ``MK0`` stood among the first three
entries of either lane, behind at most two data pairs. The ``EOB`` rule waits for a marker on both
lanes or three data pairs on the other lane; the ``MK0`` rule did not. With ``d1`` 1.5 lane cycles
behind ``d0`` and a 40-byte frame followed in the next pair slot by the next burst's ``MK0``, ``d0``
held p16, p18 and the ``MK0`` while p17 and p19 were still on their way. The merge sent p16 alone,
ended the burst, and search dropped p17 to p19. The frame lost its ``EOF`` and CRC pair and ran into
the next burst, whose ``SOF`` was a framing error that began a hold. The mend gives ``new_marker``
the ``EOB`` rule's wait: the other lane must show ``MK0`` or ``EOB`` among its first three entries,
or hold three data pairs.

A missed marker ahead of a train of bursts
------------------------------------------

The marker wait compared the waiting marker's stamp with the core time, so any marker that reached
the other head within 44 cycles of that stamp paired with it, whatever burst it came from. A burst
whose ``MK0`` on ``h1`` was lost left ``h0``'s marker waiting, and the train's first ``MK0`` on
``h1``, 31 core cycles later at the port, paired with it. The mixed burst ended at its end markers,
and in a train of bursts about 27 core cycles long each next ``MK0`` again found the other lane's
within the wait, so the lanes stayed one burst apart. The mend subtracts the two head markers' stamps
in a cycle of their own and pairs them only when they differ by 26 core cycles or less; a pair
further apart drops the older marker as a resynchronization. Partners differ by at most 24.3 cycles
at 769 ps: 17.9 for 16 symbols at the slowest lane clock, and less than one lane cycle and two core
cycles for the two lanes' sampling of the stamp. The 44-cycle time-out stays for a marker that is
alone at its head.

Runs
----

The control-frame bench's new cases (run ``ctl16``, 0.769 ns, four CPUs):

.. code-block:: text

   release 1.5.1: mk0_ends_burst: BENCH FAIL   frames 5, 6, 7 no record; 1 accepted, 1 framing error, 2 held
   release 1.5.1: missed_marker_train: BENCH FAIL   back to back: 11 CRC-error records, no UPIU record,
                  no resynchronization by frame 5; 8 idle words: frame 5 lost, frames 6 to 16 held
   release 1.5.1: every case of the later changes fails, as it must
   rtl: mk0_ends_burst: BENCH PASS, 7064 ns simulated
   rtl: missed_marker_train: BENCH PASS, 7792 ns simulated
   netlist: mk0_ends_burst: BENCH PASS, 7064 ns simulated, 3.5 s
   netlist: missed_marker_train: BENCH PASS, 7792 ns simulated, 2.6 s

On the mended RTL the resynchronization of ``missed_marker_train`` came 42 core cycles after the
missed ``MK0`` reached its port, before the 44-cycle wait would have ended, so the stamp comparison
made the drop. On release 1.5.1 that case still counts one resynchronization, after the train, for a
marker left alone at its end, which is why the bench reads the counter when frame 5's CRC pair
reaches its port. Both cases also pass at 0.851 ns, and every other case of the bench passes on the
mended RTL and on the final netlist of ``flow16a`` (21 of 21). Releases 1.4.1 and 1.5, rebuilt from
their commits, fail the cases of their later changes as before.

The locked bench with its patch passed 20 of 20 sign-off bench items on the mended RTL (run
``bench16a``, 84 s), and ``make equiv`` proved the routed netlist of ``flow16a`` equal to the RTL in
its two proofs (run ``equiv16a``).

Layout
------

Run ``flow16a`` took the mended RTL through the flow of release 1.5, unchanged, to GDS and views in
16 minutes on eight threads. The flow's own figures against release 1.5's first run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``flow15a`` (release 1.5)
     - ``flow16a`` (release 1.6)
   * - synthesized cells
     - 74,282
     - 73,711
   * - placed and routed cells
     - 101,554
     - 101,279
   * - cell area, um2
     - 15,919
     - 15,943
   * - setup at SS, flow's read, ps
     - +22.0
     - +16.8
   * - hold at FF, flow's read, ps
     - +14.0
     - +14.1
   * - overflow, router markers
     - 0, 0
     - 0, 0

Release 1.5.1's patched copy synthesized to 74,274 cells. What gives the 563 fewer cells here was
not traced.

Sign-off
--------

Run ``record16`` was ``signoff run --record`` on ``flow16a``'s layout, eight CPUs: SIGNOFF PASS, 28
passed, the figures written to ``runs/signoff.csv`` in 61 minutes. Every own check passed on the same
layout (runs ``checks16a`` and ``ctl16``).

.. code-block:: text

   PASS  slack        45 of 45 items passed, 801 s
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ufs_tracer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS  0.004823 ns, trace_ready to u_trace_buffer.trace_data[74]$_DFFE_PP_/D
   hold/func/FF   0.011972 ns

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5.1 (``release151``)
     - release 1.6 (``record16``)
   * - setup, ``func`` at SS
     - +11.9 ps, the edit's path into ``u_frame_d2h.message[1]``
     - +4.8 ps, ``trace_ready`` into ``u_trace_buffer.trace_data[74]``
   * - hold at FF
     - +12.0 ps
     - +12.0 ps
   * - power in the workload run
     - 49.898 mW
     - 50.542 mW
   * - static drop, worst rail
     - 0.996%
     - 1.064% (VSS)
   * - ``clk_core`` insertion and skew, own check at SS
     - 328.0 ps, 47.1 ps
     - 323.3 ps, 38.0 ps
   * - Gray bus, worst delay and spread at SS
     - 179.0 ps, 80.3 ps
     - 198.9 ps, 98.5 ps (``u_lane_h1`` read pointer)
   * - timing at 851 ps, setup SS and hold FF
     - +84.3 ps, +14.0 ps
     - +86.0 ps, +14.1 ps
   * - mutants, all and control
     - 90%, 95%
     - 90%, 95%
   * - cell area, wire length
     - 15,919 um2, 755,174 um
     - 15,943 um2, 745,969 um

The worst setup path starts at the trace port's ``trace_ready`` input, whose budget is 425 ps of the
769 ps period with a minimum of zero. The path carries three hold buffers (about 100 ps) that the
zero minimum needs, so its margin is set by the window between the two, as release 1.5's was; the
flow read it at +16.8 ps. The Gray bus's worst spread comes from bit 0 of ``u_lane_h1``'s read
pointer: its launching flop, an x1 set-clear flop, drives 17 loads of the pointer's logic beside the
inverter to the synchronizer, and that slow edge gives the 198.9 ps against 108 to 156 ps on the
other bits. Both pass and stay listed as thin margins.

The counter bench
-----------------

The own check ``mutants_check`` was left out of ``checks16a`` until ``record16``'s mutants were
written, and its first run (``mut16``) failed ``clears`` on the RTL:

.. code-block:: text

   ERROR counter 010ch reads 2 after the traffic, expected 1
   ERROR counter 0110h reads 0 after the traffic, expected 1
   ERROR counter 0114h reads 2 after the traffic, expected 1
   ERROR counter 0120h reads 2 after the traffic, expected 3
   ERROR counter 0200h reads 7 after the traffic, expected 8

Every difference is in ``h2d`` and follows from release 1.5.1's hold rules, not from the deskew
mends. The test sends its traffic on ``d2h`` first, and that burst's dropped ``AFC`` and framing
error mark the last ``AFC`` that ``h2d`` keeps lost. The ``h2d`` hold for 8 then ends at once, 9 is
accepted as a sequence gap and releases no header, and 8 again is a replay. Release 1.5.1's own
checks ran the counter bench on release 1.5's RTL alone, since its ECO checks had no counter bench,
so these counts had not met the changed rule before. The bench's ``h2d`` counts now follow the
specification's Frame decoder section, and nothing else in it changed. The five tests pass on the RTL
(``mut16b``), and ``record16``'s surviving mutants 5 and 97 fail it (``mut16c``), mutant 10 the window
bench (``win16``).
