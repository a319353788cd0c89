Equivalence of the routed netlist
=================================

Runs ``equiv1`` to ``equiv3``, on the netlist of the ECO stage (``route3``).

A single proof of the routed netlist against the RTL, with scan held off, every clock listed and the
crossing rule off, did not finish. Without a reset it stopped after 15 minutes with 322 registers of
the reference unpaired. With the six resets named and synthesis's inner stages as hints it ran out
of its hour's budget with 128 compare points undecided.

.. list-table::
   :header-rows: 1

   * - proof
     - golden
     - candidate
     - verdict
     - time
   * - ``equiv1``
     - RTL
     - routed netlist
     - inconclusive, no relation found between the registers
     - 15 min
   * - ``equiv2``
     - RTL, resets named, stage hints
     - routed netlist
     - inconclusive, budget of 3,600 s spent
     - 60 min
   * - ``equiv3``, first proof
     - RTL, resets named, stage hints
     - synthesized netlist
     - equivalent
     - 31 s
   * - ``equiv3``, second proof
     - synthesized netlist
     - routed netlist
     - equivalent
     - 6 s

The hints describe synthesis's own steps, so they guide the proof of the netlist that synthesis
wrote; layout's repairs then rebuild cones of logic that they do not cover. ``make equiv`` now runs the
two proofs in turn, which together give the routed netlist's equivalence with the RTL, in about three
minutes with the reference written. Synthesis writes its inner stages with each netlist.

Release 1.5.1
-------------

Runs ``equiv151a`` to ``equiv151c`` prove release 1.5.1's final netlist against the patched RTL with
``make equiv_eco`` (eight threads), in the same two proofs. The first proof, the patched RTL against
its synthesis, is equivalent in each. The second, that synthesis against the ECO's final netlist,
needed two changes.

.. list-table::
   :header-rows: 1

   * - proof
     - change
     - verdict
   * - ``equiv151a``
     - the lost mark held as itself in the RTL, the spare flop holding its inverse
     - inconclusive after 594 s: "registers without partner (none found): golden
       u_frame_h2d.afc_lost, candidate spare_56_flop" and the same for ``d2h``
   * - ``equiv151b``
     - the mark held as its inverse in the RTL too, as the spare flop holds it; the proof's copy names
       each spare flop after its register
     - inconclusive after 675 s: "u_frame_d2h.gap_pending differs under a pairing that names do not
       give", with no run from reset that reaches a difference. The edit decoded hold from mode bit 1
       alone and normal from bit 0 alone, so the unused mode code 3 gave a hold, which the released
       logic does not; the induction reaches code 3
   * - ``equiv151c``
     - hold and normal decoded from both mode bits
     - equivalent, in 14 s (the first proof in 50 s); run ``equiv151d`` proved the final edit, whose
       decode is built from NOR2, NAND2 and an OAI22, equivalent in the same times

With free registers the checker pairs registers by the relations that it can find, and a flop whose
name and polarity differ from the register it stands for got no partner. A search over moved
registers alone (``search: moved``) does not apply, since the flop is no register of the golden moved
over. The copy that the proof reads differs from the ECO's netlist in the two flops' names alone.

A single proof of the ECO's final netlist (with the flops named) against the patched RTL, with the
stage hints of the first proof, was tried once (run ``equiv151e``, seven threads): inconclusive after
1,341 s of search, with 979 registers left without a partner, as release 1.0's single proof was. The
two proofs stand.

``make equiv_eco_release`` proves the ECO's final netlist different from release 1.5's synthesis,
with registers paired by name. Release 1.5 has no register for the lost marks, and with the two spare
flops in place the proof ended undecided on registers without a partner. The proof's copy takes
them out and ties the marks to 'not lost', and the proof then ends with a proven difference at
exactly the ten registers that the edit rewires:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)
   points that differ: 10
   [('u_frame_h2d.mode', 2), ('u_frame_d2h.mode', 2), ('u_frame_h2d.message', 2),
    ('u_frame_d2h.message', 2), ('u_frame_d2h.gap_pending', 1), ('u_frame_h2d.gap_pending', 1)]

The target fails when a point differs outside the two frame decoders, as a report with an added
correlator register showed.


Release 1.6
-----------

Run ``equiv16a`` proved the routed netlist of ``flow16a`` equal to release 1.6's RTL (``make equiv``,
three threads): the RTL against its synthesis and that synthesis against the routed netlist, both
equivalent with registers free, in under two minutes together. CI's run ``ci16`` gave the same two
verdicts on its own flow. The metal-only proofs of release 1.5.1 (``equiv_eco``,
``equiv_eco_release``) run only at its commit.
