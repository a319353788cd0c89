Timing trial of release 1.2 at 769 ps
=====================================

Run ``trial13`` timed release 1.2's final layout and its parasitics, rebuilt from commit 15ee0f8 and
equal to run ``release12``'s by SHA-256, with the release 1.3 constraints, so ``clk_core`` at 769 ps
and every other clock, budget and derate as before. It ran the project's timing-classes script in
``func`` and ``shift`` at SS and FF, each in a session of its own:

.. code-block:: text

   make timing_classes CHECK_DEF=build/release/1.2/src/build/flow/8_final.def \
       CHECK_SPEF=build/release/1.2/src/build/flow/8_final.spef CHECKS=build/trial13

.. code-block:: text

   FAIL setup at SS in func, clk_core 769 ps: worst -47.2 ps
   pass hold at SS in func, clk_core 769 ps: worst 32.9 ps
   pass setup at FF in func, clk_core 769 ps: worst 140.8 ps
   pass hold at FF in func, clk_core 769 ps: worst 11.8 ps
   pass setup at SS in shift, clk_core 5000 ps: worst 88.2 ps
   pass hold at FF in shift, clk_core 5000 ps: worst 14.1 ps

Only ``func`` at SS fails: 277 endpoints, -3,410.9 ps in all. Hold does not depend on the period and
reads as in release 1.2. The script sorts each failing endpoint by its worst path. Depth counts the
logic cells between the two registers, buffers and inverters aside, and the shares split the data
path's delay from the launching clock pin into cell arcs and wires.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst, ps
     - total, ps
     - depth, worst and mean
     - cell share
     - worst path
   * - correlator to correlator
     - 6
     - -47.2
     - -180.2
     - 15, 10.3
     - 99.4%
     - ``update_rtt_window[0]`` to ``record[223]``: the RTT window's end summed in stage 5
   * - frame decoder (d2h)
     - 14
     - -23.8
     - -149.7
     - 15, 8.3
     - 98.8%
     - ``s2_bytes[11]`` to ``crc_run[8]``: the CRC networks' data terms in stage 3
   * - trace port input ``trace_ready``
     - 248
     - -18.7
     - -2,986.0
     - 3, 2.9
     - 97.2%
     - ``trace_ready`` to the load enable of ``trace_data[4]``, through 6 buffers
   * - window-table gate enables
     - 2
     - -15.7
     - -24.2
     - 8, 8.0
     - 98.4%
     - ``entry_valid[0]`` through the allocation's priority select to ``g_entry[24].u_next_gate``
   * - register bank
     - 1
     - -13.9
     - -13.9
     - 19, 19.0
     - 99.1%
     - ``d2h_event[11]`` to ``d2h_count[383]``, a counter's top bit
   * - event queue to correlator
     - 3
     - -11.8
     - -27.7
     - 12, 12.0
     - 96.4%
     - ``u_h2d_queue.count[0]`` to ``task_ce[2]``, the issue decision
   * - window-table loop
     - 1
     - -11.2
     - -11.2
     - 12, 12.0
     - 97.2%
     - ``sweeping`` to ``u_window_table.one_open``, the request in cycle one
   * - frame decoder (h2d)
     - 1
     - -10.2
     - -10.2
     - 7, 7.0
     - 99.4%
     - ``s2_bytes[39]`` to ``crc_run[11]``
   * - inferred gate enable
     - 1
     - -7.8
     - -7.8
     - 14, 14.0
     - 98.7%
     - ``u_lun_slots.row[2]`` to an inferred gate of the LUN slots

No SRAM read or write fails, and no port path other than ``trace_ready``. Wires take at most 3.6% of
any class's delay, so no class is bound by distance, and the floorplan needs no region or channel for
1.3 GHz.

What each class needs:

- Correlator and frame decoders: depth, which no cell choice closes at 47 ps. The RTT window's end
  is summed in stage 4, where its inputs arrive from registers, and the CRC networks' data terms are
  taken a stage early from the same word, leaving only the running value's term in the loop. Neither
  change moves a result to another cycle.
- Window-table gate enables: the priority select lies on the enable, which must arrive a gate's clock
  lead before the edge. Each entry's gates open on the registered hit and allocation terms, and the
  priority select becomes the load condition of the registers behind them, so the update stays in
  cycle two.
- ``trace_ready``: fanout to 257 load enables, a buffer tree that repair sizes once the path fails.
- Register bank, issue decision, window-table request and the LUN slots' gate: 8 to 14 ps of depth
  that synthesis and repair at the new period can take up with sizing and SLVT cells.

Run ``flow13`` built the three RTL changes at 769 ps and closed every class of the trial. Its own
timing sessions read no failing endpoint in either mode at either corner, and sign-off run ``so13``
passed slack (45 of 45 items), with ``trace_ready`` as the worst class at +10.0 ps. The runs that
followed are in ``closure13.rst``.
