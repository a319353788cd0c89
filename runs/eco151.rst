Release 1.5.1: the metal-only edit of the hold rules
===================================================

Run ``eco151`` is the edit stage of ``make eco`` (``flow/eco_metal.tcl`` with the settings of
``flow/settings/eco_metal.tcl``) on release 1.5's final database, four threads. Eleven forms of the
edit were run by hand with the same steps before the one that ``make eco`` now runs. Each takes
about three minutes from the edit to the extracted, timed result.

The edit
--------

Each frame decoder takes 25 spare gates and one spare flop, 52 spares in all, with no tie cell. The
gates lie 1.7 to 28.9 um from the cells that they connect, the lost marks' flops 0.7 um from their
anchors, and no released gate is left without a load. The decoders take turns gate by gate, so that
neither takes all the nearest spares.

.. code-block:: text

   core reset: 18 nets high out of reset, from u_core_reset.held_n$_DFF_PN0_
   spares used: 52 for 2 decoders
     ...
     u_frame_h2d lost on spare_56_flop (DFFHQNx1_ASAP7_75t_L), 0.7 um from its anchors
     u_frame_d2h lost on spare_57_flop (DFFHQNx1_ASAP7_75t_L), 0.7 um from its anchors
   gates left unused: 0
   pins moved: 184
   nets whose pins changed: 94
   registers 22, failures 0                       (reset values of the registers read at QN)

The wiring added 82 branches, 1,607 um in all and 60.7 um at most, on M2 to M5 and V1 to V4. The cut
removed the wiring of 22 nets' removed pins, and the comparison with release 1.5's final DEF found
every other net, the supply wiring and every shape from V5 up unchanged.

.. code-block:: text

   nets_rerouted 94
   nets_touched 94
   router_violations 0
   overflow 0
   setup slow wns 1.9 tns 0.0 failing 0
   hold fast wns 14.0 tns 0.0 failing 0
   cells 101554  cell_area_um2 15918.5  utilization_pct 72.9

These are the flow's own figures with its extraction. The worst paths through the changed nets are
+1.9 ps of setup at SS (the ``d2h`` accepted verdict before its reset gate, through the hold's end
into the new OR2 of message bit 1) and +33.1 ps of hold at FF. The design's hold at FF is
release 1.5's. The sign-off run ``record151`` gives sign-off's figures.

Forms that failed
-----------------

.. list-table::
   :header-rows: 1

   * - form
     - result
     - cause and fix
   * - 15 gates a decoder at the registers' data inputs, free inputs tied to the clusters' tie nets
     - the router found no access point for an OAI22 input; with its free inputs doubled, 13 markers
       beside tie nets and an open tie-high net that extraction refused
     - the tie wiring that a spare keeps on M2 beside a moved input; no input is tied
   * - changed nets routed with every pin that they have
     - no access point for 9 kept load pins, shut in by their own held wiring
     - the branch starts at one kept pin, the net's driver, whose output pin the router reaches
   * - mode bit 1's released data input read by 5 new gates
     - setup -58.9 ps at SS: that input, the latest of the decoder, slowed by 38 ps with the load and
       then passed two more gates
     - the next mode rebuilt from the verdict and the registers, the released inputs read only by the
       last gate before each register
   * - the accepted verdict taken after its reset gate, one reset net for every reset input
     - setup -49.0 ps: the verdict's reset gate sits on a leaf of the reset tree that arrives at 665
       ps, and the chosen reset buffer, an INVx1, took six new inputs (268 ps slew)
     - the verdict before its reset gate, and reset nets from the tree's first six levels, each with
       at most one new input
   * - mode bit 0 as an AO32 after mode bit 1's data input
     - setup -46.4 ps
     - mode bit 0 from an OAI22 that reads mode bit 1 at its last stage
   * - the bad-frame event through four gates
     - setup -22.0 ps, 3 markers: that event passes its reset gate on a leaf of the tree
     - the bad-frame event enters at the last AO32 before the hold's end
   * - nets doubled on A1 and B1, or on A2 and B2, of an AO32
     - 11 markers (line-end rules on M2 between the strap and the next input)
     - a net takes two inputs of an AO32 only within one of its terms
   * - an AO32 beside a cluster's set-clear flop with different nets on B1 and B2
     - 8 markers against that flop's tie wiring
     - that AO32 takes only a gate whose B inputs share a net; this form gave 0 markers and +5.4 ps
   * - hold and normal decoded from both mode bits with AO32s (for the equivalence proof, see
       ``equiv.rst``)
     - setup -22.1 ps in ``d2h``, whose gates lay up to 21.7 um away since ``h2d`` took the nearest
       spares first; 7 markers at the other AO32 of a cluster, beside its XOR2
     - the decode as NOR2, NAND2 and an OAI22, the decoders taking turns, and both AO32s of a cluster
       kept for gates whose B inputs share a net

Checks seen to fail
-------------------

- The reset-value check with a register that is set on a core reset added to its list
  (``u_frame_h2d.frame_state[5]``): "eco_reset_values: 1 registers without a low data input in
  reset", exit 1.
- The checks of the cut, the splice, the comparison and ``make check_eco_edit`` are release 1.4.1's
  and were seen to fail then (run ``eco141``); ``check_eco_edit`` was seen to fail again on a missing
  and on a changed goal file.

Not checked by the stage: the router's rules outside 30 um of the changed pins (sign-off's DRC reads
the whole layout) and antenna rules, which the kit's technology LEF does not give.
