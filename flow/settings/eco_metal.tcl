# Release 1.5.1: the frame decoders' hold rules. A hold that ends on an AFC goes to normal instead of
# adopt, a clear from the other direction ends a hold, and a new state bit marks the last AFC lost.
# Names are the final netlist's, without the escapes of their brackets.
set eco(decoders) {u_frame_h2d u_frame_d2h}

# the decoder's registers that the edit reads or rewires, by the name that the edit uses
set eco(registers) {
  mode1 {mode\[1\]$*}
  mode0 {mode\[0\]$*}
  message1 {message\[1\]$*}
  message0 {message\[0\]$*}
  gap_pending {gap_pending$*}
  accepted {accepted_event$*}
  bad {crc_valid$*}
  error {s3_error$*}
  abort {s3_abort$*}
  cleared {afc_cleared$*}
  seen {afc_seen$*}
}

# Every register above is a scan flop that holds its next state and gives its inverse at QN. Each
# clears on a core reset, so flow/eco_reset_values.py checks after the edit that its data input in
# the released netlist is low in reset, which would not hold for a register that synthesis stored
# inverted.

# The core reset as the decoders take it: the output of the reset synchronizer's last flop with the
# test-mode term, and the buffers after it. Its leaves arrive about 150 ps after its sixth level.
set eco(reset_register) {u_core_reset.held_n$*}
set eco(reset_levels) 6

# The edit, in the order in which spares are chosen, so that the gates before the registers take the
# nearest ones. Each gate has a name, the spare master's prefix and its pins. A source is a gate of
# the edit, D:name or Q:name for a register's data input or its inverted output, U:name for a data
# input before its reset gate, or reset. The next mode is a hold when a frame is accepted with a
# framing error, or else in hold or in normal with a framing error (framed), or in normal on a bad
# frame (bad_hold), whose verdict comes last through its reset gate (to_hold). The hold ends (release) when it
# is the next mode, out of reset and without an abort (live), on a clear or on a lost mark when it
# begins. Mode 0 is then set, and so it is when the next mode is a hold that the released logic
# leaves on an AFC, which it shows by clearing the data input of mode 1; otherwise mode 0 follows
# the released logic. Mode 1 is read at the last gate alone, since it arrives last. Hold and normal
# are decoded from both mode bits, so that the unused code 3 gives no hold, as in the released logic:
# the equivalence proof reaches that code in its induction.
# Inputs that a
# function leaves free are doubled rather than tied, since the tie wiring that a spare keeps on M2
# beside a moved input shuts its access points or crowds the new branch, and a NOR2 with its inputs
# joined serves as an inverter. A net takes two inputs of an AO32 only where both lie in one of its
# terms: A1 and B1 side by side, or inputs of the two terms, left the router's rules unmet beside them.
set eco(gates) {
  mode1         AND2x2_ASAP7_75t_R   {A D:mode1 B release_n}
  gap_pending   OR2x2_ASAP7_75t_R    {A D:gap_pending B release}
  message1      OR2x2_ASAP7_75t_R    {A D:message1 B release}
  message0      AND2x2_ASAP7_75t_R   {A D:message0 B release_n}
  mode0         OAI22x1_ASAP7_75t_R  {A1 kept_n A2 kept_n B1 to_hold_n B2 D:mode1}
  kept_n        NOR2x2_ASAP7_75t_SL  {A D:mode0 B release}
  release       INVx2_ASAP7_75t_SL   {A release_n}
  release_n     NAND2x2_ASAP7_75t_SL {A to_hold B ends}
  to_hold_n     NAND2x2_ASAP7_75t_   {A to_hold B live}
  to_hold       AO32x1_ASAP7_75t_R   {A1 bad_hold A2 D:bad A3 Q:mode1 B1 framed B2 framed}
  framed        OAI22x1_ASAP7_75t_R  {A1 waiting A2 Q:error B1 U:accepted B2 holding_n}
  bad_hold      NOR2x2_ASAP7_75t_SL  {A U:accepted B Q:mode0}
  waiting       INVx2_ASAP7_75t_SL   {A U:accepted}
  holding_n     NOR2x2_ASAP7_75t_    {A in_hold B normal_error}
  in_hold       NOR2x2_ASAP7_75t_    {A Q:mode1 B normal}
  normal_error  NOR2x2_ASAP7_75t_    {A in_normal_n B Q:error}
  in_normal_n   NAND2x2_ASAP7_75t_   {A normal B Q:mode1}
  normal        NOR2x2_ASAP7_75t_    {A Q:mode0 B Q:mode0}
  ends          AO32x1_ASAP7_75t_R   {A1 live A2 Q:mode1 A3 lost B1 cleared_live B2 cleared_live}
  cleared_live  NOR2x2_ASAP7_75t_    {A Q:cleared B live_n}
  live          INVx2_ASAP7_75t_     {A live_n}
  live_n        NAND2x2_ASAP7_75t_   {A Q:abort B reset}
  cleared       NOR2x2_ASAP7_75t_    {A Q:cleared B Q:cleared}
  lost          DFFHQNx1_ASAP7_75t_L {D lost_next}
  lost_set      AO32x1_ASAP7_75t_R   {A1 lost A2 Q:seen A3 Q:seen B1 cleared B2 cleared}
  lost_next     NAND2x2_ASAP7_75t_   {A reset B lost_set}
}

# Each AO32 of a cluster has its B2 input within the line-end rules of its right neighbour's tie
# wiring on M2 (the set-clear flop, the XOR2), so it takes only a gate whose B inputs share one net.
set eco(crowded) {spare_*_g10 spare_*_g14}

# The spare flop holds the inverse of the lost mark, so that QN gives the mark. A core reset sets
# the flop, since it can take no reset of its own. The verdict of a frame before its reset gate
# arrives well before the reset tree's leaves, so the hold's end is gated by reset only once (live).

# the register of the patched RTL that each flop of the edit stands for, for the equivalence proof
set eco(flops) {lost afc_trusted}

# the registers whose data input moves to a gate of the edit
set eco(targets) {mode1 mode1 mode0 mode0 message1 message1 message0 message0 gap_pending gap_pending}

# the scratch session holds every other wire within this distance of a changed pin, in um
set eco(window) 30.0

# the changed branches stay below the held masks
set eco(layers) M2-M5
