Release 1.5: the respin's runs
==============================

Release 1.5 was built from synthesis with the flow of release 1.4 on the RTL of commit 51461d0 and
closed at 769 ps in its first full run. The runs below decided the function, the layout and the
sign-off figures; the release runs are recorded in ``release15.rst``.

Replay model and the locked bench
---------------------------------

Run ``model15`` ran the replay model (``make model-replay``, ``model-replay-resume``,
``model-variants``, one thread each). The rules as the specification states them fail with one
error: a stale last ``AFC`` ends a hold at once and adopt traces a replay a second time (S1). A
candidate rule set, a hold left on an ``AFC`` that returns to normal for N with frames 1 to 16 behind
dropped as replays, and a dropped control frame that ends a hold, passes at every size tried, and
both of its variants fail.

.. code-block:: text

   model-replay           Assertion failed: frame traced twice or out of link order   322 states
   model-replay-resume    10902 states, 34642 rules fired                              passes
   model-replay-old-afc   Assertion failed: untraced frame without a gap flag         1860 states
   model-replay-kept-afc  Assertion failed: untraced frame without a gap flag         1432 states

The candidate rule set was then built into the frame decoder and run on the locked bench (run
``bench15b``), and so was its first rule alone (run ``bench15c``). Both failed the same three runs:

.. code-block:: text

   FAIL  bench        17 of 20 items passed, 113 s
         fail run/test=peak: BENCH FAIL, after: peak: 20 of 48 CRC-error events dropped at the full queue
         fail run/test=errors: BENCH FAIL, after: errors: core period 0.7690 ns, seed 1
         fail run/test=lane_events: BENCH FAIL, after: 5384.164 ns ERROR lane_events: missing record: dir 0 kind 1 type 16 lun 00 tag 07 frame 26 upiu 26

The locked bench's reference model goes to adopt after a hold left on an ``AFC`` and expects a record
of the next good frame whatever its number, which the candidate drops as a replay. The locked bench
runs unchanged, so release 1.5 keeps the rules as stated, the model's failure stands as review row
R36, and its three counterexamples are cases of the control-frame bench that fail
(``make control_frames_model``).

Flow
----

Run ``flow15a`` (``make final views``, six threads on CPUs 4-9, 7 minutes) routed the new RTL with
no change to the flow or its settings. The 43 counter gates of the register bank and the 6 more
that synthesis inferred brought the gates from 532 to 581, and the tree builder balanced them with
release 1.4's settings.

.. code-block:: text

   cells 74298, registers 21020                      synthesis
   clk_core     setup wns     31.3  hold wns 13.1    placement
   clk_core   19057 sinks  insertion 337.2  late_skew 39.8   clock tree
   router_violations 0  overflow 0
   setup slow wns 22.0  hold fast wns 14.0           after the routed repair
   cells 101554  cell_area_um2 15918.5  utilization_pct 72.9

The bump points equal ``signoff/bumps.toml`` and the LEF equals release 1.4.1's, byte for byte
(``make check_bumps check_abstract``, with release 1.4.1 rebuilt from its commit, SHA-equal, in run
``rebuild141b``).

Sign-off run
------------

Run ``signoff15a`` was ``signoff run signoff/ufs_tracer.toml`` on that layout, six jobs on CPUs 4-9,
in 57 minutes. Every check passed but ``record``, whose figures were release 1.4.1's:

.. code-block:: text

   PASS  coverage     3 of 3 items passed
   PASS  bench        20 of 20 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   FAIL  record       15 of 17 items passed
         fail cell_area_um2: 15919, recorded as 15572 (within 311)
         fail power_mw: 49.896, recorded as 52.478 (within 1.05)

Mutants of the new draw: 27 of 30 caught (90%) and 19 of 20 in control logic (95%). The survivors
are 5 (a carry of the ``h2d`` lane 0 overflow counter), 10 (an RTT history write bit, caught by
``tests/window``), 35 (the reset of the trace buffer's written event) and 97 (one index of the
``d2h`` counters' clear decode); ``tests/mutants`` records their tests. Coverage is 1,438 of 1,440
lines and 482 of 484 branches: the locked bench never ends a burst while a control frame waits for
its CRC pair (``rtl/frame_decoder.sv`` lines 252 and 253), which the control-frame bench does, and
one correlator branch stays unreached as before.

Hold at FF is +10.7 ps, from ``scan_in[7]`` to the first flop of its chain, against the goal of
10 ps, and +12.2 ps on the next scan hop; release 1.4.1 had +13.8 ps. The flow read 14.0 ps on the
same path, so the flow's repair margin at ports is 3 ps short of sign-off's reading here. Nothing
was repaired after the run, so the margin is listed as thin.

Own checks
----------

Runs ``checks15a`` and ``checks15b`` ran every own check on the layout of ``flow15a``: Gray buses,
clock trees, SLVT share, layers, spare cells, scan shift, the four-state reset, timing at 851 ps, the
window-table and open-task write benches on the RTL and the final netlist, and the control-frame
bench (``control_frames_check``). All passed.

Release 1.4.1 against 1.5
-------------------------

Release 1.4.1's figures are those of run ``release141`` and ``runs/record141.rst``; release 1.5's
are those of ``signoff15a`` and ``checks15a``. Power is split by class with
``scripts/power_figures.py build/signoff/s15a build/flow/8_final.v``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4.1
     - release 1.5
   * - setup, ``func``, SS / TT / FF
     - +20.3 / +107.2 / +153.1 ps
     - +33.2 / +117.5 / +159.0 ps
   * - hold, ``func``, SS / TT / FF
     - +32.9 / +21.2 / +13.8 ps
     - +36.2 / +21.5 / +10.7 ps
   * - setup, ``shift``, SS / TT / FF
     - +101.3 / +259.7 / +345.2 ps
     - +127.2 / +279.2 / +357.9 ps
   * - hold, ``shift``, SS / TT / FF
     - +32.9 / +21.2 / +13.8 ps
     - +36.2 / +21.5 / +10.7 ps
   * - setup and hold at 851 ps, SS / FF (own check)
     - +87.4 ps / +14.2 ps
     - +107.6 ps / +14.0 ps
   * - ``clk_core`` insertion and skew (own check, SS)
     - 327.5 ps, 56.3 ps
     - 327.9 ps, 47.1 ps
   * - lane clocks, insertion and skew
     - 84.4 to 85.9 ps, at most 4.4 ps
     - 85.0 to 86.4 ps, at most 5.3 ps
   * - ``clk_core`` port-register skew, sign-off, SS
     - 17.4 ps
     - 7.1 ps
   * - Gray buses, launch and spread, SS / FF
     - 168.7 and 64.3 ps / 83.7 and 28.5 ps
     - 179.0 and 80.3 ps / 95.0 and 41.2 ps
   * - static drop, VDD / VSS
     - 1.0101% / 0.9994%
     - 0.9959% / 0.9869%
   * - synthesized cells, placed cells
     - 72,971, 98,909
     - 74,282, 101,554
   * - cell area, utilization
     - 15,572 um2, 72.3%
     - 15,919 um2, 72.9%
   * - clock gates
     - 532
     - 581
   * - SLVT share
     - 3.1%
     - 3.5%
   * - wire length
     - 751,546 um
     - 755,174 um

.. list-table::
   :header-rows: 1

   * - power class, mW
     - release 1.4.1
     - release 1.5
     - difference
   * - clock buffers and inverters
     - 7.004
     - 6.204
     - -0.800
   * - clock gates
     - 0.796
     - 0.882
     - +0.086
   * - registers
     - 7.289
     - 5.373
     - -1.916
   * - hold buffers
     - 0.130
     - 0.134
     - +0.004
   * - combinational logic
     - 2.414
     - 2.463
     - +0.049
   * - spare cells
     - 0.335
     - 0.335
     - 0.000
   * - SRAM macros, views' own (estimate)
     - 2.505
     - 2.504
     - -0.001
   * - block's own total
     - 20.473
     - 17.896
     - -2.577
   * - sign-off power, with 2 mW for each SRAM
     - 52.473
     - 49.896
     - -2.577

The counter gates save 2.6 mW: the register bank's registers take 0.212 mW (1,516 registers, 1,408
of them gated) against about 2.3 mW before, and the clock tree below the closed gates stops as well.
The new logic (64 control CRC flops and the compare in each decoder, the burst-end flag, two
counters) adds about 0.05 mW of logic. Every SRAM figure and the drop rest on typical-only views and
are estimates.

Not run here: the antenna check, which the kit's technology LEF has no rules for.
