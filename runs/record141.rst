Sign-off record of release 1.4.1
================================

Run ``record141`` was ``signoff run signoff/ufs_tracer_eco.toml --record`` on the layout of run
``eco141`` (release 1.4's final database in the tree, equal by SHA-256 to run ``release14``'s, and the
metal-only edit on it), with the patched RTL of ``eco/rtl.patch`` and its synthesis, eight jobs on
CPUs 0-7. It wrote the configuration's 15 figures to ``signoff.csv`` under ``ufs_tracer_eco``.

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  slack        45 of 45 items passed, 388 s
   PASS  bench        20 of 20 items passed, 952 s
   PASS  power        8 of 8 items passed, 1217 s
   PASS  ir           2 of 2 items passed, 1627 s
   PASS  drc          3 of 3 items passed, 1791 s
   PASS  mutants      2 of 2 items passed, 2224 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS ufs_tracer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``[frozen]`` found 0 changes in base layers, ports, pins, pin order, outline and clock tree, and 0 on
each of V5, M6, V6, M7, V7, M8, V8, M9 and V9. The goals read 0 cells added, removed, moved and
resized, 10 nets rerouted against the edit's 10, hold +13.8 ps, power 52.47 mW and the period
0.769 ns. The mutants were drawn afresh on the patched RTL: 26 of 30 caught (86.7%, bar 85%), 20 of 20
in control logic. The survivors are release 1.4's four: 10 (an RTT history write bit), 26 and 35 (carries
of the h2d counters) and 28 (a carry of the d2h header counter). Run ``mutants141`` ran the extra
benches on this draw: the counter bench of ``tests/mutants`` fails 28 at 123,392 headers ("d2h UPIU
headers released (0160h) reads 254464") and 35 at 384 resynchronizations, and the window-table bench
fails 10 on a tag's second RTT window. Survivor 26 needs 4,194,304 overflows and stays, as in
release 1.4. Coverage is 100% of lines and 471 of 473 branches, as in release 1.4. Release 1.4's
response-write mutant (row F5) has no code left to mutate.

Release 1.4 against 1.4.1
-------------------------

Release 1.4's figures are those of run ``release14``. Power is split by class with
``scripts/power_figures.py``, from both runs' per-instance tables:

.. code-block:: text

   python3 scripts/power_figures.py RECORD141_RUN build/eco/final.v --before RELEASE14_RUN RELEASE14_NETLIST

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.4.1
   * - setup, ``func``, SS / TT / FF
     - +20.3 / +107.2 / +153.1 ps
     - +20.3 / +107.2 / +153.1 ps
   * - hold, ``func``, SS / TT / FF
     - +32.9 / +21.2 / +13.8 ps
     - +32.9 / +21.2 / +13.8 ps
   * - setup, ``shift``, SS / TT / FF
     - +101.3 / +259.7 / +345.2 ps
     - +101.3 / +259.7 / +345.2 ps
   * - hold, ``shift``, SS / TT / FF
     - +32.9 / +21.2 / +13.8 ps
     - +32.9 / +21.2 / +13.8 ps
   * - worst path through a changed net, setup at SS / hold at FF (flow's extraction)
     - -
     - +78.4 ps (``_004175_``) / +28.8 ps (``net1313``)
   * - ``clk_core`` insertion and skew (own check, SS)
     - 327.5 ps, 56.3 ps
     - 327.5 ps, 56.3 ps
   * - lane clocks, insertion and skew
     - 84.4 to 85.9 ps, at most 4.4 ps
     - 84.4 to 85.9 ps, at most 4.4 ps
   * - ``clk_core`` port-register skew, sign-off
     - 17.4 ps
     - 17.4 ps
   * - static drop, VDD / VSS
     - 1.0101% / 0.9994%
     - 1.0101% / 0.9994%
   * - wire length
     - 751,485 um
     - 751,546 um

.. list-table::
   :header-rows: 1

   * - power class, mW
     - release 1.4
     - release 1.4.1
     - difference
   * - clock buffers and inverters
     - 7.004
     - 7.004
     - 0.000
   * - clock gates
     - 0.796
     - 0.796
     - 0.000
   * - registers
     - 7.290
     - 7.289
     - -0.000
   * - hold buffers
     - 0.130
     - 0.130
     - 0.000
   * - combinational logic
     - 2.415
     - 2.414
     - -0.001
   * - spare cells
     - 0.335
     - 0.335
     - 0.000
   * - SRAM macros, views' own (estimate)
     - 2.508
     - 2.505
     - -0.003
   * - block's own total
     - 20.478
     - 20.473
     - -0.005
   * - sign-off power, with 2 mW for each SRAM
     - 52.478
     - 52.473
     - -0.005

The saving is 5 uW in the workload. Open-task macro 0, which holds the workload's tags, is enabled in
537 of 38,481 core cycles against 573, so 36 fewer accesses, one for each response; its view's own
power falls from 0.182 to 0.179 mW, and the other three macros only see the reset sweep. Sign-off
counts each SRAM at 2 mW whatever its enable, so the drop does not move. The three used spares
switch now, 28 nW in all. Every SRAM figure rests on typical-only views and is an estimate.

Not run in ``record141``: the project's own checks, which ran on the same layout in run
``checks141``, and the antenna check, which the kit's technology LEF has no rules for.
