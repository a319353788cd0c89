Whole sign-off against the record and the outline goal
======================================================

Run ``signoff_full5``: ``make signoff`` in a fresh clone of commit 9c60a45, without ``--record``, so
that the ``record`` check compared the run with ``runs/signoff.csv`` and the ``goals`` check judged
the die area against the outline of the RTL freeze (at most 40,900 um2). The run removed the build
folder, rebuilt every stage from synthesis to the GDS and the views, found the committed bump points
equal to the ones that the final stage wrote, ran the sign-off command on 6 threads and then the
project's own checks, in 48 minutes. Nothing else used the build folder. Verdict: SIGNOFF PASS, and
every own check passed.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1004 s
   PASS  ir           2 of 2 items passed, 1381 s
   PASS  drc          3 of 3 items passed, 1960 s
   PASS  clocks       40 of 40 items passed, 2106 s
   PASS  mutants      2 of 2 items passed, 2286 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ufs_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gray_bus SS: all passed
   gray_bus FF: all passed
   clock_tree FF shift: all passed
   scan_shift: all chains passed
   xprop_reset: no control output unknown

The layout differs from that of ``signoff_full4`` by the 130 buffers that now give port paths their
hold margin (below), and every recorded figure stayed within the record's bounds.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_full4``
     - ``signoff_full5``
   * - setup, ``func``, SS / TT / FF
     - +45.7 / +180.5 / +228.8 ps
     - +44.6 / +179.9 / +228.0 ps
   * - setup, ``shift``, SS / TT / FF
     - +86.2 / +243.1 / +331.3 ps
     - +89.7 / +245.2 / +332.5 ps
   * - hold, SS / TT / FF, both modes
     - +20.3 / +11.0 / +6.1 ps
     - +21.4 / +11.5 / +5.8 ps
   * - worst hold at FF on an input port path, an output port path, an SRAM input
     - +6.0 / +20.6 / +13.2 ps
     - +12.3 / +22.3 / +5.7 ps
   * - ``clk_core`` mean latency and skew (sign-off), skew (own check, SS)
     - 255 ps, 48.6 ps, 51.4 ps
     - 255 ps, 48.8 ps, 51.9 ps
   * - power, static drop (VDD)
     - 118.8 mW, 2.46% (17.2 mV)
     - 118.8 mW, 2.46% (17.2 mV)
   * - placed cells, cell area, utilization
     - 84,868, 14,248 um2, 69.0%
     - 84,509, 14,221 um2, 68.9%
   * - die area
     - 40,894 um2
     - 40,894 um2

The worst paths
---------------

Setup in ``func`` at SS, +44.6 ps, runs from the core time counter ``u_timestamp.now[1]`` to
``u_deskew_d2h.waited[0][14]``, the age of a burst marker that the deskew compares with its 40-cycle
wait. Synthesis built the 16-bit subtraction as a ripple of 14 ``FAx1`` carry stages, 631 ps of the
path, and the launching register is clocked 38 ps after the capturing one. The carry chain limits it.

.. code-block:: text

   0.2721 ^ u_timestamp.now[1]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
   0.3686 v u_timestamp.now[1]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
   0.4161 ^ _075160_/CON (FAx1_ASAP7_75t_L)
   ...       13 more FAx1 carry stages
   0.9997 ^ u_deskew_d2h.waited[0][14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   0.0446   slack (MET)

Setup in ``shift`` at SS, +89.7 ps, is not a path of the 5 ns shift clock but the 600 ps bound of a
crossing: lane d1's elastic-buffer entry ``entries[0][53]`` through the read multiplexer, whose
select net fans out to 23 loads, to ``u_deskew_d2h.in_first[1][16]`` in the core. The bound limits
it, and 483 ps of logic and wire lie inside it.

.. code-block:: text

   0.0000 ^ u_lane_d1.entries[0][53]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.3131 ^ rebuffer11351/Y (INVx3_ASAP7_75t_L)       fanout 23
   0.4829 ^ u_deskew_d2h.in_first[1][16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   0.6000   max_delay
   0.0897   slack (MET)

Hold at FF, +5.8 ps, lies inside the block at an SRAM pin: ``u_correlator.task_write_data[117]`` to
``wd_in[117]`` of the open-task macro ``g_task[0]``. It neither starts nor ends at a port. The macro's
clock buffer hangs on a level-five net of the tree, so the macro is clocked 59 ps after the launching
register, and the macro's typical view asks 50 ps of hold, which the 112 ps of data path just covers.
The late SRAM clock and the typical view's hold time limit it, and the figure is an estimate.

.. code-block:: text

   0.1392 ^ u_correlator.task_write_data[117]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   0.2513 v u_correlator.g_task[0].u_sram.u_macro/wd_in[117] (fakeram7_64x256)
   0.1982 ^ u_correlator.g_task[0].u_sram.u_macro/clk (fakeram7_64x256)
   0.0500   library hold time
   0.0058   slack (MET)

The worst Gray bus bit at SS is bit 0 of lane h1's write pointer, 190.7 ps from launch to its first
synchronizer, and the same bus has the widest spread, 82.9 ps. At FF the slowest bit is again lane
h1's write pointer bit 0 at 95.6 ps, and the widest spread is lane d1's write pointer at 39.3 ps. The
launching register and its synchronizer stand side by side in the lane region, so the wire is short.
Bit 0's net also feeds four gates of the write-side logic, where bit 2's feeds one, and the
asynchronous-clear flop that launches it has the smallest drive. The load on bit 0 sets both the
delay and the spread.

.. code-block:: text

   bus                     bit launch                              delay   late   early
   u_lane_h1.g_write_sync    0 u_lane_h1.write_gray[0]$_DFFE_PP0P_  190.7  273.9   222.3
   u_lane_h1.g_write_sync    2 u_lane_h1.write_gray[2]$_DFFE_PP0P_  115.8  199.1   156.5
   pass u_lane_h1.g_write_sync write pointer: bit-to-bit spread 82.9 ps, limit 100

The ``clk_core`` skew of the own check at SS, 51.9 ps, is set by ``u_lun_slots.busy[1587]``, the
latest register, and ``u_deskew_d2h.queue[1][2][4]``, the earliest. The latest hangs below the
level-five net ``clknet_5_11``, which also drives the clock buffers of seven SRAMs (six LUN queue
macros and one open-task macro) hung on it after the tree was built. Its 13 loads slow its edge, and a
single-fanout buffer adds one level more below it. The earliest sits on a leaf buffer with four loads,
which switches in 16 ps where the full leaf beside it (45 loads) takes 46 ps. The SRAM buffers on level-five nets limit the skew. The tree
stage left 46.5 ps on the placement's wire estimates, and routing added 5.4 ps, as the specification's
Clocks and modes section states.

Hold on port paths
------------------

Before this run the worst hold at FF, +6.1 ps in sign-off, was on lane input ports, 33 of which kept
less than 10 ps in the flow's own timing. The route stage now pads every port path under 14 ps on the
global routes with a buffer beside its register, which took 130 buffers, 128 on lane data and valid inputs and two on
the first flops of lane scan chains. Setup of these paths has most of a lane period, so the buffers cost nothing there. In the
flow's timing after the final stage:

.. list-table::
   :header-rows: 1

   * - kind of path, FF
     - worst before
     - under 10 ps before
     - worst after
     - under 10 ps after
   * - from input ports
     - +6.0 ps
     - 33
     - +12.5 ps
     - 0
   * - to output ports
     - +20.6 ps
     - 0
     - +19.4 ps
     - 0
   * - to SRAM inputs
     - +13.2 ps
     - 0
     - +9.5 ps
     - 1
   * - all
     - +6.0 ps
     - 35
     - +6.7 ps
     - 88

Read with sign-off's FF parasitics, the worst input port path keeps +12.3 ps and the worst output
port path +22.3 ps. Five SRAM inputs keep less than 10 ps (worst +5.7 ps), and 129 endpoints in all.
These are inside the block, where the top reads them only through the timing model. They are left as
they are, and listed as a thin margin.

SRAM power and the drop
-----------------------

Sign-off's 118.8 mW contain 84.6 mW in the 16 SRAMs, 5.29 mW each. Of that, 3.16 mW is the internal
power that each macro's Liberty view gives its clock pin (1.345 pJ on each edge, at 1.175 GHz,
whatever the activity), 0.13 mW its leakage, and 2 mW the specification's figure for an active SRAM,
which the limits add as ``macro_mw``. The static drop of 2.46% is therefore computed with each SRAM
drawing 2.6 times the specification's 2 mW, and the worst point lies on a LUN queue macro
(``g_lun_queue[4]``, at 19.7, 95.9 um). Both parts rest on the typical-only views and are estimates.

What was not run
----------------

The run did not time the block flat inside a top, since the block is the only level. Hold at the
chip therefore rests on the margins above and on the timing model.
