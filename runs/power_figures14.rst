Power figures of release 1.4
============================

These are the power figures of run ``record14``, the sign-off run with ``--record`` of release 1.4's
layout, beside those of run ``release13`` for release 1.3. The workload is the locked bench's
unchanged ``workload`` run in both, at 0.769 ns.

.. code-block:: text

   python3 scripts/power_figures.py build/signoff/ufs_tracer build/flow/8_final.v \
       --before RELEASE13_RUN RELEASE13_RUN_NETLIST

The script read both runs' per-instance power tables, power step scripts and logs, activity
annotations, drop results and reports, held each run's internal, switching and leakage totals to its
report, and checked that each netlist's layout is the one that its run read. Every pin was annotated
in both (399,528 and 396,033). The power step computes the typical corner in ``func``; nothing was
read at SS or FF or in ``shift``. The SRAM views are typical only, so every SRAM figure and the drop
are estimates.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3, mW
     - release 1.4, mW
     - difference, mW
   * - clock buffers and inverters
     - 6.372
     - 7.004
     - +0.632
   * - clock gates
     - 0.831
     - 0.796
     - -0.035
   * - registers
     - 7.280
     - 7.290
     - +0.009
   * - hold buffers
     - 0.135
     - 0.130
     - -0.006
   * - combinational logic
     - 2.408
     - 2.415
     - +0.007
   * - spare cells
     - 0
     - 0.335
     - +0.335
   * - SRAM macros, views' own (estimate)
     - 2.508
     - 2.508
     - 0
   * - block's own total
     - 19.535
     - 20.478
     - +0.943
   * - sign-off power, with 2 mW for each SRAM
     - 51.535
     - 52.478
     - +0.943

The class of spare cells holds every instance named ``spare_<cluster>_<role>``, so the classes still
add up to the run's total. Its 0.335 mW are almost all the clock pins of the 216 spare flops
(0.328 mW). The 1,748 spare gates leak 6.6 uW, 6.0 uW of it in the 496 SLVT spares, and the 232 tie
cells nothing worth counting. No spare input but a clock toggles in the workload, and no spare output
is connected.

The clock tree has 87 more buffers and inverters and draws 0.632 mW more. The unit table puts
0.220 mW of the tree on the spare flops' clock pins, by the share of clock pins below each cell, and
the rest comes with the new placement. With that share the spares cost about 0.56 mW, against the
plan's 0.4 mW, and sign-off power stays 7.5 mW under the goal of 60 mW.

Static drop
-----------

.. list-table::
   :header-rows: 1

   * - rail
     - release 1.3
     - release 1.4
     - worst point in release 1.4
   * - VDD
     - 1.011% (7.08 mV)
     - 1.010% (7.07 mV)
     - LUN queue macro 4, as before
   * - VSS
     - 1.728% (12.10 mV)
     - 0.999% (7.00 mV)
     - ``clkbuf_3_0_0_clk_core`` at 40.3, 85.3 um

Release 1.3's VSS hot spot at the clock leaf buffer ``clkbuf_leaf_24_clk_core``, at the end of a row
segment beside the LUN queue macros, is gone, since the tree was built anew around the fixed
clusters. No change was made for it, so the figure rests on this placement.
