Power figures of release 1.2
============================

These are the power figures of run ``release12``, the release run of release 1.2 (SIGNOFF PASS with
``--release``), beside those of run ``release111`` for release 1.1.1, which gave the same figures as
``release11``. The workload is the locked bench's unchanged ``workload`` run in both.

.. code-block:: text

   python3 scripts/power_figures.py build/signoff/ufs_tracer build/flow/8_final.v \
       --registers build/power/registers.tsv

The first argument is the sign-off run's folder and the second the final netlist of the same layout,
in the release run's checkout. The script read the run's per-instance power table, its power step's
script and log, the workload's activity annotation and simulation log, and the run's report, and
followed every register clock pin back through the final netlist to its clock port and gates.

.. code-block:: text

   verdict: PASS, release
   corner: TT
   mode: func
   annotated pins: 367906 of 367906
   window: start to end of the run, 35318 cycles of clk_core at 0.851 ns (30.06 us)
   traffic: h2d carried 21940 pairs in 31256 core cycles, 70.7% of the link
   traffic: d2h carried 28840 pairs in 31223 core cycles, 93.1% of the link
   the run's own total: 49.955 mW, +32.000 mW against this table

The power step computes the typical corner with the activity of the ``workload`` run at line rate on
all four lanes, and every pin is annotated, clock pins included, so the gated clocks count as they
toggle. Nothing was read at SS or FF, in ``shift`` or from other bench runs. The SRAM views are
typical only, so every SRAM figure is an estimate.

A second run is compared by naming its folder and final netlist after ``--before``:

.. code-block:: text

   python3 scripts/power_figures.py build/signoff/ufs_tracer build/flow/8_final.v \
       --before RUN NETLIST

The script then also prints, for both runs and their difference, the power by class, the leakage
and cell count of each threshold voltage flavour (LVT, RVT and SLVT by the cell suffixes ``_L``,
``_R`` and ``_SL``), the ``clk_core`` period that the workload ran at, and the worst static drop of
each rail. It stops with an error when a file, section or figure that these tables need is missing
or unreadable.

Power by class
--------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1.1, mW
     - release 1.2, mW
     - release 1.2, cells
   * - clock buffers and inverters
     - 9.601
     - 5.864
     - 840
   * - clock gates
     - 0.053
     - 0.685
     - 523
   * - registers
     - 21.964
     - 6.555
     - 20,436
   * - hold buffers
     - 0.089
     - 0.107
     - 16,449
   * - combinational logic
     - 2.343
     - 2.246
     - 52,517
   * - SRAM clock pins (estimate)
     - 50.577
     - 0.435
     - 16
   * - SRAM switching and leakage (estimate)
     - 2.064
     - 2.064
     - 16
   * - block's own total
     - 86.691
     - 17.955
     - 90,765 and 192,209 taps and fillers
   * - sign-off power, with 2 mW for each SRAM
     - 118.7
     - 49.955
     -

The SRAM gates took 50.1 mW off, the register gates and the load enables 15.4 mW, and the tree
3.7 mW, since the buffers behind a closed gate stop too. The 523 gates draw 0.69 mW of their own. The
figure is 4.0 mW under the plan's budget of 54 to 59 mW, mostly because the registers came to 6.6 mW
against the 9 to 12 mW that were planned.

SRAMs
-----

Each macro's clock pin now toggles in exactly the share of core cycles in which its chip enable is
high. In release 1.1.1 every macro's clock pin toggled in every core cycle and drew 3.16 mW of
clock-pin power and 0.13 mW of leakage, 3.29 mW in all.

.. list-table::
   :header-rows: 1

   * - macro
     - memory
     - enable active
     - clock edges at the macro
     - release 1.1.1, mW (estimate)
     - release 1.2, mW (estimate)
   * - ``u_correlator.g_lun_queue[0]``
     - LUN queue
     - 0.849%
     - 0.849%
     - 3.29
     - 0.156
   * - ``u_correlator.g_lun_queue[1]``
     - LUN queue
     - 0.798%
     - 0.798%
     - 3.29
     - 0.154
   * - ``u_correlator.g_lun_queue[2]``
     - LUN queue
     - 0.725%
     - 0.725%
     - 3.29
     - 0.152
   * - ``u_correlator.g_lun_queue[3]``
     - LUN queue
     - 0.725%
     - 0.725%
     - 3.29
     - 0.152
   * - ``u_correlator.g_lun_queue[4]``
     - LUN queue
     - 0.725%
     - 0.725%
     - 3.29
     - 0.152
   * - ``u_correlator.g_lun_queue[5]``
     - LUN queue
     - 0.725%
     - 0.725%
     - 3.29
     - 0.152
   * - ``u_correlator.g_lun_queue[6]``
     - LUN queue
     - 0.725%
     - 0.725%
     - 3.29
     - 0.152
   * - ``u_correlator.g_lun_queue[7]``
     - LUN queue
     - 0.725%
     - 0.725%
     - 3.29
     - 0.152
   * - ``u_correlator.g_task[0]``
     - open task
     - 1.611%
     - 1.611%
     - 3.29
     - 0.181
   * - ``u_correlator.g_task[1]``
     - open task
     - 0.725%
     - 0.725%
     - 3.29
     - 0.152
   * - ``u_correlator.g_task[2]``
     - open task
     - 0.725%
     - 0.725%
     - 3.29
     - 0.152
   * - ``u_correlator.g_task[3]``
     - open task
     - 0.725%
     - 0.725%
     - 3.29
     - 0.152
   * - ``u_correlator.u_rtt_time``
     - RTT history
     - 0.954%
     - 0.954%
     - 3.29
     - 0.159
   * - ``u_correlator.u_rtt_window``
     - RTT history
     - 0.954%
     - 0.954%
     - 3.29
     - 0.159
   * - ``u_trace_buffer.u_sram_high``
     - trace buffer
     - 1.008%
     - 1.008%
     - 3.29
     - 0.162
   * - ``u_trace_buffer.u_sram_low``
     - trace buffer
     - 1.008%
     - 1.008%
     - 3.29
     - 0.162

Nine of the 16 macros are enabled only for the clear sweep of 256 cycles after reset in this workload,
which reaches one open-task macro and two LUN queue macros.

Clock gating of the registers
-----------------------------

Each register clock pin was traced back through buffers and inverters to a clock gate's output or a
clock port. The register power is that of the unit's registers, gated and ungated together.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1.1: registers, behind a gate
     - release 1.2: registers, behind a gate
     - release 1.1.1, mW
     - release 1.2, mW
   * - ``u_core_reset``
     - 2, 0 (0.0%)
     - 2, 0 (0.0%)
     - 0.003
     - 0.003
   * - ``u_correlator``
     - 10,521, 3,721 (35.4%)
     - 10,561, 9,922 (93.9%)
     - 9.871
     - 0.985
   * - ``u_deskew_d2h``
     - 1,442, 0 (0.0%)
     - 1,442, 1,275 (88.4%)
     - 2.438
     - 0.672
   * - ``u_deskew_h2d``
     - 1,442, 0 (0.0%)
     - 1,442, 1,275 (88.4%)
     - 2.327
     - 0.576
   * - ``u_frame_d2h``
     - 799, 0 (0.0%)
     - 799, 685 (85.7%)
     - 1.242
     - 0.312
   * - ``u_frame_h2d``
     - 799, 0 (0.0%)
     - 799, 685 (85.7%)
     - 1.189
     - 0.279
   * - ``u_lane_d0``
     - 550, 0 (0.0%)
     - 550, 0 (0.0%)
     - 0.256
     - 0.255
   * - ``u_lane_d1``
     - 550, 0 (0.0%)
     - 550, 0 (0.0%)
     - 0.256
     - 0.255
   * - ``u_lane_h0``
     - 550, 0 (0.0%)
     - 550, 0 (0.0%)
     - 0.251
     - 0.251
   * - ``u_lane_h1``
     - 550, 0 (0.0%)
     - 550, 0 (0.0%)
     - 0.250
     - 0.250
   * - ``u_parser_d2h``
     - 248, 0 (0.0%)
     - 248, 247 (99.6%)
     - 0.352
     - 0.003
   * - ``u_parser_h2d``
     - 248, 0 (0.0%)
     - 248, 247 (99.6%)
     - 0.353
     - 0.003
   * - ``u_reg_bank``
     - 1,446, 0 (0.0%)
     - 1,446, 32 (2.2%)
     - 2.150
     - 2.095
   * - ``u_reg_port``
     - 71, 0 (0.0%)
     - 71, 0 (0.0%)
     - 0.011
     - 0.011
   * - ``u_timestamp``
     - 96, 0 (0.0%)
     - 96, 0 (0.0%)
     - 0.164
     - 0.151
   * - ``u_trace_buffer``
     - 1,082, 512 (47.3%)
     - 1,082, 776 (71.7%)
     - 0.834
     - 0.451
   * - total
     - 20,396, 4,233 (20.8%)
     - 20,436, 15,144 (74.1%)
     - 21.964
     - 6.555

The register bank's 1,414 ungated counter bits now draw the most register power of any unit
(2.1 mW), since synthesis gates no enabled register with a synchronous reset. The lane and
``clk_reg`` domains, the timestamp copies and the trace port's output registers stay ungated by
design.

Static drop
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - release 1.2
   * - sign-off power
     - 118.7 mW
     - 50.0 mW
   * - worst static drop, either rail
     - 2.46% (17.2 mV)
     - 1.00% (7.0 mV)

The drop is sign-off's own, at its power and with the committed bump points, in runs ``release111``
and ``release12``.
