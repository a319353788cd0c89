Power figures of release 1.1.1
==============================

These are the power figures of run ``release111``, the release run of release 1.1.1 (SIGNOFF PASS for
both configurations, with ``--release``), read for the ``ufs_tracer_eco`` configuration. The layout
is release 1.1's, the ECO's final database, and the workload is the bench's unchanged ``workload``
run. The script gave the same figures, line for line, on ``release11``'s run folder. They are the
baseline from which the power goal of the next release is set.

.. code-block:: text

   python3 scripts/power_figures.py build/signoff/ufs_tracer_eco build/eco/final.v \
       --registers build/power/registers.tsv

The first argument is the sign-off run's folder and the second the final netlist of the same
layout, in the release run's checkout.

What was read
-------------

The script reads the run's per-instance power table, the script and log of its power step, the
workload's activity annotation and simulation log, and the run's report. It classifies every cell
from the timing views that the power step read, and follows every register clock pin back through
the final netlist. The final DEF is read only for its SHA-256, which equals the one that the run's
report gives for ``build/eco/final.def``. The 295,239 instances of the power table and of the netlist
are the same, cell for cell.

.. code-block:: text

   verdict: PASS, release
   corner: TT
   mode: func
   library corners: TT
   parasitics: TT.spef
   annotated pins: 373977 of 373977
   workload: workload
   window: start to end of the run, 35318 cycles of clk_core at 0.851 ns (30.06 us)
   traffic: h2d carried 21940 pairs in 31256 core cycles, 70.7% of the link
   traffic: d2h carried 28840 pairs in 31223 core cycles, 93.1% of the link

The power step computes the typical corner (TT views and TT parasitics) with the activity of the
bench's ``workload`` run at line rate on all four lanes. It defines no clocks, so every clock pin
takes its toggle rate from the annotation, and every pin is annotated. The window is the whole
simulation, so it includes the 49 ns of reset and the clear of the SRAMs that follows it.

Nothing was read at SS or FF, in ``shift``, or from the lane stress run, and the static IR analysis
was not read. The SRAM views are typical only (0.7 V, 25 C), so every SRAM figure below is an
estimate. The standard cells are at the same typical corner.

Power by class
--------------

The clock tree is every buffer, inverter and clock gate between a clock port and a clock pin. Hold
buffers are the buffers that the flow and the ECO named for hold (``hold``, ``eco_hold`` and
``port_hold`` with a number). Combinational logic is the rest, with the port buffers and tie cells.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - internal, mW
     - switching, mW
     - leakage, mW
     - total, mW
     - share
   * - clock buffers and inverters
     - 707
     - 2.990
     - 6.607
     - 0.004
     - 9.601
     - 11.1%
   * - clock gates
     - 79
     - 0.052
     - 0.000
     - 0.001
     - 0.053
     - 0.1%
   * - registers (flip-flops and synchronizers)
     - 20,396
     - 21.471
     - 0.438
     - 0.055
     - 21.964
     - 25.3%
   * - hold buffers
     - 6,751
     - 0.067
     - 0.021
     - 0.001
     - 0.089
     - 0.1%
   * - combinational logic
     - 58,050
     - 0.757
     - 1.548
     - 0.037
     - 2.343
     - 2.7%
   * - SRAM macros, clock pin (internal), estimate
     - 16
     - 50.577
     - -
     - -
     - 50.577
     - 58.3%
   * - SRAM macros, switching, estimate
     - -
     - -
     - 0.002
     - -
     - 0.002
     - 0.0%
   * - SRAM macros, leakage, estimate
     - -
     - -
     - -
     - 2.062
     - 2.062
     - 2.4%
   * - total
     - 85,999 and 209,240 taps and fillers
     - 75.915
     - 8.616
     - 2.160
     - 86.691
     - 100%
   * - SRAMs at 2 mW when active, the specification's count for IR analysis (not in the total)
     - 16
     - -
     - -
     - -
     - 32.000
     - -

The block has no latches. The SRAM views charge 1.345 pJ on each clock edge whatever the chip
enable, and the SRAM clocks are not gated, so each of the 16 macros draws 3.16 mW of clock-pin power
although its enable is active in at most 1.6% of the cycles. Register power is nearly all the
clock-pin power of the 16,163 registers that no clock gate covers.

SRAM enables
------------

Every macro's chip enable is ``ce_in``, an input of all four macro views, active high (the bench's
macro model writes and reads while ``ce_in`` is 1), so its static probability is its active share
and nothing is converted. Active cycles are that share of the 35,318 core cycles of the window, and
enable pulses are its rising edges.

.. list-table::
   :header-rows: 1

   * - instance
     - memory
     - enable active
     - active cycles
     - enable pulses
     - power, mW (estimate)
   * - ``u_correlator.g_task[0]``
     - open task
     - 1.611%
     - 569
     - 309
     - 3.291
   * - ``u_correlator.g_task[1]`` to ``[3]``, each
     - open task
     - 0.725%
     - 256
     - 1
     - 3.290
   * - ``u_correlator.g_lun_queue[0]``
     - LUN queue
     - 0.849%
     - 300
     - 45
     - 3.290
   * - ``u_correlator.g_lun_queue[1]``
     - LUN queue
     - 0.798%
     - 282
     - 27
     - 3.290
   * - ``u_correlator.g_lun_queue[2]`` to ``[7]``, each
     - LUN queue
     - 0.725%
     - 256
     - 1
     - 3.290
   * - ``u_correlator.u_rtt_time``
     - RTT history
     - 0.954%
     - 337
     - 82
     - 3.290
   * - ``u_correlator.u_rtt_window``
     - RTT history
     - 0.954%
     - 337
     - 82
     - 3.290
   * - ``u_trace_buffer.u_sram_high``
     - trace buffer
     - 1.008%
     - 356
     - 176
     - 3.291
   * - ``u_trace_buffer.u_sram_low``
     - trace buffer
     - 1.008%
     - 356
     - 176
     - 3.291

Each macro draws 3.161 mW of clock-pin power and 0.129 mW of leakage. Switching is at most 0.95 uW
(the trace buffer's read data). Nine of the 16 macros are enabled only for the clear of 256 cycles
after reset: this workload reaches one open-task macro and two LUN queue macros.

Clock gating
------------

Each register clock pin was traced back through buffers and inverters to a clock gate's output or
a clock port. All 20,396 reach a port, and 4,233 (20.8%) pass a clock gate on the way. The list of
every register with its clock port and clock gate is written by ``--registers``.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - behind a clock gate
     - clock ports
     - ungated registers, mW
     - gated registers, mW
   * - ``u_core_reset``
     - 2
     - 0
     - ``clk_core`` 2
     - 0.003
     - 0.000
   * - ``u_correlator``
     - 10,521
     - 3,721 (35.4%)
     - ``clk_core`` 10,521
     - 9.871
     - 0.016
   * - ``u_deskew_d2h``
     - 1,442
     - 0
     - ``clk_core`` 1,442
     - 2.438
     - 0.000
   * - ``u_deskew_h2d``
     - 1,442
     - 0
     - ``clk_core`` 1,442
     - 2.327
     - 0.000
   * - ``u_frame_d2h``
     - 799
     - 0
     - ``clk_core`` 799
     - 1.242
     - 0.000
   * - ``u_frame_h2d``
     - 799
     - 0
     - ``clk_core`` 799
     - 1.189
     - 0.000
   * - ``u_lane_d0``
     - 550
     - 0
     - ``rxclk_d0`` 526, ``clk_core`` 24
     - 0.256
     - 0.000
   * - ``u_lane_d1``
     - 550
     - 0
     - ``rxclk_d1`` 526, ``clk_core`` 24
     - 0.256
     - 0.000
   * - ``u_lane_h0``
     - 550
     - 0
     - ``rxclk_h0`` 526, ``clk_core`` 24
     - 0.251
     - 0.000
   * - ``u_lane_h1``
     - 550
     - 0
     - ``rxclk_h1`` 526, ``clk_core`` 24
     - 0.250
     - 0.000
   * - ``u_parser_d2h``
     - 248
     - 0
     - ``clk_core`` 248
     - 0.352
     - 0.000
   * - ``u_parser_h2d``
     - 248
     - 0
     - ``clk_core`` 248
     - 0.353
     - 0.000
   * - ``u_reg_bank``
     - 1,446
     - 0
     - ``clk_core`` 1,446
     - 2.150
     - 0.000
   * - ``u_reg_port``
     - 71
     - 0
     - ``clk_reg`` 71
     - 0.011
     - 0.000
   * - ``u_timestamp``
     - 96
     - 0
     - ``clk_core`` 96
     - 0.164
     - 0.000
   * - ``u_trace_buffer``
     - 1,082
     - 512 (47.3%)
     - ``clk_core`` 1,082
     - 0.830
     - 0.004
   * - total
     - 20,396
     - 4,233 (20.8%)
     - ``clk_core`` 18,221, each lane clock 526, ``clk_reg`` 71
     - 21.944
     - 0.020

The 79 gates cover the SRAM read registers, the window table's entries and the trace buffer's skid
registers. The gated registers draw 5 nW each on average against 1.36 uW for an ungated one, since
the busiest gate opens in under 0.5% of the core cycles of this workload.

By clock and by unit
--------------------

Registers, SRAMs and clock gates count to the clock port that their clock pin reaches. A clock
buffer counts to its own port, and to the units in proportion to the register and SRAM clock pins
below it. Logic, hold buffers included, counts to the clock and unit of the registers, SRAMs and
clock gates that it feeds, and is listed apart where it feeds several.

.. list-table::
   :header-rows: 1

   * - clock
     - clock tree, mW
     - registers, mW
     - SRAM, mW (estimate)
     - logic, mW
     - total, mW
     - share
   * - ``clk_core``
     - 9.361
     - 21.104
     - 52.641
     - 2.285
     - 85.392
     - 98.5%
   * - ``rxclk_h0``
     - 0.070
     - 0.210
     - 0
     - 0.031
     - 0.311
     - 0.4%
   * - ``rxclk_h1``
     - 0.070
     - 0.210
     - 0
     - 0.032
     - 0.311
     - 0.4%
   * - ``rxclk_d0``
     - 0.070
     - 0.215
     - 0
     - 0.039
     - 0.324
     - 0.4%
   * - ``rxclk_d1``
     - 0.072
     - 0.214
     - 0
     - 0.039
     - 0.325
     - 0.4%
   * - ``clk_reg``
     - 0.010
     - 0.011
     - 0
     - 0.000
     - 0.022
     - 0.0%
   * - logic feeding several clocks or only output ports
     - 0
     - 0
     - 0
     - 0.005
     - 0.005
     - 0.0%

.. list-table::
   :header-rows: 1

   * - unit
     - clock tree, mW
     - registers, mW
     - SRAM, mW (estimate)
     - logic, mW
     - total, mW
     - share
   * - ``u_correlator``
     - 5.148
     - 9.887
     - 46.060
     - 0.061
     - 61.156
     - 70.5%
   * - ``u_trace_buffer``
     - 0.415
     - 0.834
     - 6.582
     - 0.015
     - 7.846
     - 9.1%
   * - ``u_deskew_d2h``
     - 0.853
     - 2.438
     - 0
     - 0.879
     - 4.171
     - 4.8%
   * - ``u_deskew_h2d``
     - 0.815
     - 2.327
     - 0
     - 0.605
     - 3.747
     - 4.3%
   * - ``u_reg_bank``
     - 0.828
     - 2.150
     - 0
     - 0.012
     - 2.989
     - 3.4%
   * - ``u_frame_d2h``
     - 0.456
     - 1.242
     - 0
     - 0.397
     - 2.095
     - 2.4%
   * - ``u_frame_h2d``
     - 0.457
     - 1.189
     - 0
     - 0.232
     - 1.877
     - 2.2%
   * - ``u_parser_d2h``
     - 0.140
     - 0.352
     - 0
     - 0.002
     - 0.494
     - 0.6%
   * - ``u_parser_h2d``
     - 0.139
     - 0.353
     - 0
     - 0.002
     - 0.494
     - 0.6%
   * - ``u_lane_d0``, ``u_lane_d1``
     - 0.085, 0.086
     - 0.256, 0.256
     - 0
     - 0.044, 0.044
     - 0.385, 0.386
     - 0.4% each
   * - ``u_lane_h0``, ``u_lane_h1``
     - 0.084, 0.084
     - 0.251, 0.250
     - 0
     - 0.036, 0.037
     - 0.371, 0.371
     - 0.4% each
   * - ``u_timestamp``
     - 0.054
     - 0.164
     - 0
     - 0.014
     - 0.232
     - 0.3%
   * - ``u_reg_port``
     - 0.010
     - 0.011
     - 0
     - 0.000
     - 0.022
     - 0.0%
   * - ``u_core_reset``
     - 0.001
     - 0.003
     - 0
     - 0.000
     - 0.004
     - 0.0%
   * - logic feeding several units or only output ports
     - 0
     - 0
     - 0
     - 0.051
     - 0.051
     - 0.1%

The clock tree's share of a unit is an apportionment by clock pins, not a measurement. The
correlator carries 70.5% of the block, most of it in its 14 SRAMs' clock pins, and the ungated
registers of the two deskew stages, the two frame decoders and the register bank carry 9.3 mW.

Notes on the inputs
-------------------

The run's own figures give 118.7 mW in all and 84.6 mW for the SRAMs, and the run record of release
1.1 quotes them. They are the power table's 86.7 mW and 52.6 mW plus 32.0 mW, the 16 SRAMs at the
specification's 2 mW when active, added on top of the SRAM views' own power. The goal of the next
release should name which of the two totals it starts from.

Because the SRAM views draw their clock-pin power on every clock edge whatever the enable, a lower
enable rate would not show in these views. Only stopping an SRAM's clock while it is idle would, and
the SRAM clock pins are 58% of the table. The open-task table's clearing write on each response
(review row F5) is such an access that no port needs.

The ``workload`` run is the bench's line-rate run, but its own count gives 70.7% of the link host to
device and 93.1% device to host, and it uses few tags and LUNs, so the SRAM and correlator figures
belong to this traffic. The window includes the reset and the SRAM clear, about 0.9% of the core
cycles.

The script fails on bad input, with a message and exit status 2, and never prints a figure for
input that it could not read. In a scratch copy of the run folder it stopped on a missing
``power/instances.tsv``, on a power line whose total was ``nan``, on an activity line with a third
value, and on an activity file that lacked one macro's chip enable.
