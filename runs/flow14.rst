Spare cells of release 1.4
==========================

Runs ``flow14a`` to ``flow14f`` built release 1.3's RTL, constraints and settings with the spare
clusters of ``flow/spares.tcl``, through the final layout and the views, and each was judged by the
spare check, the spare trial and the abstract comparison with release 1.3. Every run routed with no
violation and no overflow, and every abstract was equal to release 1.3's. Run ``s14a`` was a whole
sign-off of the first layout.

.. list-table::
   :header-rows: 1

   * - run
     - clusters
     - cells
     - setup, SS
     - hold, FF
     - what it showed
   * - ``flow14a``
     - 96 full
     - 1,728
     - +15.4
     - +14.0
     - the spare check failed at up to 71 um in the strips and over the channels
   * - ``s14a``
     - 96 full
     - 1,728
     - +17.1
     - +13.4
     - sign-off of ``flow14a``: SIGNOFF PASS with nothing listed, record within 2%, 52.44 mW
   * - ``flow14b``
     - 96 full, 16 strip
     - 1,872
     - +15.4
     - +14.2
     - strips met; the trial found AO32 in most cones that the mix could not rebuild
   * - ``flow14c``
     - 96 full, 16 strip
     - 1,872
     - +16.2
     - +14.0
     - AO32 for AO22; the trial's fourth AO32 was 22 um away and missed by 2.1 ps
   * - ``flow14d``
     - 90 full, 16 strip
     - 1,854
     - +16.6
     - +14.2
     - two AO32; gate kinds 25.6 um away between the trace buffers and the open-task row, a
       ``clk_core`` flop 44 um away under the register port
   * - ``flow14e``
     - 108 full, 16 strip
     - 2,196
     - +20.3
     - +14.2
     - every bound of the spare check met; the trial met 769 ps
   * - ``flow14f``
     - 108 full, 16 strip
     - 2,196
     - +20.3
     - +14.2
     - ``flow14e`` with eight threads in place of seven: the same final DEF

Setup and hold are the flow's own figures after the routed repair, except for ``s14a``, which gives
sign-off's. Cells are the spare cells.

Strips
------

``flow14a`` placed 96 clusters, two in each lane region and 88 on the grid, none in the strips. The
spare check found 990 function cells in the strips, the LUN queue and open-task capture registers
among them, up to 71.1 um from a spare (``g_lun_queue[0].captured[29]`` at 2.3, 163.2 um), and cells
over the LUN channels counted as logic rows, 65.8 um from a spare (``rebuffer1233`` at 10.8,
164.0 um), since no macro stands above or below a channel. ``flow14b`` let each macro reach across
the channels beside it and put a small cluster of eight gates and a TIELO over each macro for every
16 um of its width, and a candidate place now steps away from a clock pin in 1 um steps, since the
LUN macros' 8.4 um width leaves room only at their far end.

The first reach of 14 um on each side also bridged the 28 um gap between the open-task pairs, where
rows stand, and made its top a strip. From ``flow14e`` on, a macro reaches only across a channel
narrower than 14 um, to the next macro beside it or to the core's edge.

Register port and reach
-----------------------

Up to ``flow14d`` the two grid clusters nearest the ``clk_reg`` pin took that clock, which left the
corner of the gap between the open-task pairs 44.0 um from a ``clk_core`` flop (``_096853_`` at
124.9, 162.9 um). The register port now has two clusters of its own under its pins. The wider full
cluster of ``flow14d`` (a second AO32) no longer fitted in the rows between the trace buffers and the
open-task row within 6 um of its grid points, clear of the trace buffers' clock pins, and 17 cells
there were 25.6 um from an inverter. A grid point may now move 8 um, which also finds rows beside
other macros: 98 clusters on the grid in place of 88.

.. code-block:: text

   pass full clusters: 108 complete outside the strips, at least 85
   pass strip clusters: 16 complete in the strips, at least 10
   pass INVx2_ASAP7_75t_R (g0) in the logic rows: 16.8 um from u_deskew_d2h.queue\[1\]\[14\]\[18\]$_DFFE_PP_
     at 245.6 1.8 to spare_24_g0, limit 25.0, 0 cells beyond it
   pass DFFASRHQNx1_ASAP7_75t_L (flop_set_clear) on clk_core in the logic rows: 17.0 um from _104302_ at 25.2
     73.3 to spare_52_flop_set_clear, limit 40.0, 0 cells beyond it
   pass INVx2_ASAP7_75t_R (g0) in the strips: 18.7 um from u_correlator.g_task\[3\].captured\[208\]$_DFF_P_
     at 242.5 163.5 to spare_123_g0, limit 25.0, 0 cells beyond it
   pass DFFASRHQNx1_ASAP7_75t_L (flop_set_clear) on clk_core in the strips: 71.0 um from rebuffer6791 at 3.5
     163.5 to spare_78_flop_set_clear, limit 75.0, 0 cells beyond it
   pass spare flop clocks: 216 of 216 reach their expected port through buffers and inverters only

These lines are from ``make spare_cells`` on the final layout of ``flow14e``, with long lines wrapped.

Timing
------

The clusters are fixed before the timing-driven placement, which puts the function's cells around
them, and the repair margins of release 1.3 closed every layout. Setup at SS went from +13.1 ps in
release 1.3 to +20.3 ps in ``flow14e`` on the flow's extraction, at the trace port's output
registers. The own clock-tree check reads ``clk_core`` skew of 56.3 ps at SS over every register,
the spare flops and the SRAM clock pins (release 1.3: 51.7 ps). The latest sink is
``spare_97_flop`` at 327.5 ps, and the latest other sink is 0.7 ps earlier, so the spares add
little to it. The rest comes from the new placement of the tree.

Not judged in these runs: the sign-off of ``flow14b`` to ``flow14e``, which the record and release
runs of the final layout give.
