Power figures of release 1.3
============================

These are the power figures of run ``release13``, the release run of release 1.3, beside those of run
``release12`` for release 1.2. The workload is the locked bench's unchanged ``workload`` run in both,
at the period of each release's sign-off: 0.769 ns in release 1.3 and 0.851 ns in release 1.2.

.. code-block:: text

   python3 scripts/power_figures.py build/signoff/ufs_tracer build/flow/8_final.v \
       --before RELEASE12_RUN RELEASE12_RUN_NETLIST

The first two arguments are the release run's sign-off folder and final netlist, and ``--before``
names release 1.2's. The script read both runs' per-instance power tables, power step scripts and
logs, activity annotations, drop results and reports, and held each run's totals to its report. Every
pin was annotated in both (396,033 and 367,906). The power step computes the typical corner in
``func``; nothing was read at SS or FF, in ``shift`` or from other bench runs. The SRAM views are
typical only, so every SRAM figure and the drop are estimates.

.. code-block:: text

   window: 35318 cycles of clk_core at 0.851 ns (30.06 us) (before),
           38481 cycles of clk_core at 0.769 ns (29.59 us) (after)
   the run's own total, with 2 mW for each SRAM   49.955   51.535   +1.579

Power by class
--------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2, mW
     - release 1.3, mW
     - difference, mW
   * - clock buffers and inverters
     - 5.864
     - 6.372
     - +0.509
   * - clock gates
     - 0.685
     - 0.831
     - +0.146
   * - registers
     - 6.555
     - 7.280
     - +0.726
   * - hold buffers
     - 0.107
     - 0.135
     - +0.028
   * - combinational logic
     - 2.246
     - 2.408
     - +0.162
   * - SRAM macros, views' own (estimate)
     - 2.499
     - 2.508
     - +0.009
   * - block's own total
     - 17.955
     - 19.535
     - +1.579
   * - sign-off power, with 2 mW for each SRAM
     - 49.955
     - 51.535
     - +1.579

The block's own power rises by 8.8% against a clock 10.7% faster. The workload runs about as long in
both, since the lanes set its traffic, so the core clock's edges grow by 9.0% (35,318 to 38,481
cycles) while the data that moves stays the same. Registers and the clock tree follow the edges, and
combinational logic, which toggles with the data, rises by 7.2%. The 288 more registers are the CRC
networks' data terms (320 bits, 160 in each frame decoder) less the 32 bits of the RTT window copy
that the end sum replaced. Clock gates are 532 against 523.

Leakage by threshold
--------------------

.. list-table::
   :header-rows: 1

   * - flavour
     - release 1.2 cells
     - release 1.2, mW
     - release 1.3 cells
     - release 1.3, mW
   * - LVT
     - 24,533 (27.0%)
     - 0.071
     - 25,651 (26.4%)
     - 0.073
   * - RVT
     - 64,543 (71.1%)
     - 0.007
     - 68,608 (70.6%)
     - 0.007
   * - SLVT
     - 1,689 (1.9%)
     - 0.019
     - 2,937 (3.0%)
     - 0.035
   * - SRAM macros (estimate)
     - 16
     - 2.062
     - 16
     - 2.062
   * - total
     -
     - 2.160
     - 
     - 2.177

The shares count standard cells only, taps and fillers aside. The 1,248 more SLVT cells add 0.015 mW
of leakage at TT, under a tenth of the plan's 1 to 2 mW, as the review of the plan expected. The
SRAM views' leakage is most of the total in both.

Static drop
-----------

.. list-table::
   :header-rows: 1

   * - rail
     - release 1.2
     - release 1.3
     - worst point in release 1.3
   * - VDD
     - 1.00% (7.01 mV)
     - 1.01% (7.08 mV)
     - LUN queue macro 4 (19.732, 95.856), as in release 1.2
   * - VSS
     - 0.99% (6.90 mV)
     - 1.73% (12.10 mV)
     - ``clkbuf_leaf_24_clk_core`` (39.798, 81.0)

The drop is sign-off's own, at its power and with the committed bump points, in both runs. The
average drop is about the same (1.64 mV against 1.54 mV on VSS). The worst VSS point of release 1.3
is local: a ``BUFx12f`` clock leaf buffer at the west end of a row segment that starts at the LUN
queue macros' east edge, where the voltage falls along the rail from 12.1 mV at the buffer to 9.7 mV
1.5 um east of it. Release 1.2 had its worst VSS point at a macro; its leaf buffers stood elsewhere.
The figure is within the 3% of the specification, and the integration notes give the share that it
leaves for the chip. No fix was tried.

Unchanged
---------

The SRAM clock pins still see exactly their enable's share of core edges (0.67% to 1.49%), and
register gating covers 74.5% of register clock pins (release 1.2: 74.1%). The register bank's ungated
counters draw 2.30 mW of registers (release 1.2: 2.1 mW) and stay open, as the README lists.
