# Spare cells for metal-only changes. A cluster holds the gates below, one plain flop, one flop with
# asynchronous set and clear, and its two tie cells. Inverters, buffers, NAND2 and NOR2 come in pairs
# at x2, one of each SLVT, because a metal-only fix can neither resize a cell nor change its
# threshold. The AND-OR is an AO32, which is an AO22 with one input tied high, since the spare trial
# found AO32 in most cones that the mix could not rebuild, and there are two, because the trial's cone
# used four side by side as a bus select. The second comes last, so that the other roles keep their
# numbers.
set spare(gates) {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
  NAND2x2_ASAP7_75t_R NAND2x2_ASAP7_75t_SL
  NOR2x2_ASAP7_75t_R NOR2x2_ASAP7_75t_SL
  AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
  AO32x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
  AO32x1_ASAP7_75t_R
}
set spare(flop) DFFHQNx1_ASAP7_75t_L
set spare(flop_set_clear) DFFASRHQNx1_ASAP7_75t_L
set spare(tie_low) TIELOx1_ASAP7_75t_L
set spare(tie_high) TIEHIx1_ASAP7_75t_L

# a flop's set and clear, tied inactive
set spare(inactive_high) {SETN RESETN}

# grid over the logic rows, in um
set spare(pitch) 16.0

# free sites between a cluster and the cells or taps beside it, so that the fix's wires reach its pins
set spare(padding) 1

# Rows in a gap narrower than this between macros, or between a macro and the core's edge, form a
# strip: over the north macro row, between the LUN queue macros and above their columns. A macro
# reaches across a channel beside it narrower than 14 um, the narrowest span that keeps rows, to the
# next macro or the core's edge, so that rows over the channels belong to the strip they cross.
set spare(strip_height) 5.0
set spare(strip_bridge) 14.0

# Strips get small clusters of these gates (roles g0 to g7) and a TIELO, one over each macro for
# every pitch of its width, where they keep the clearance from the clock pins.
set spare(strip_gates) 8

# no cluster this near an SRAM clock pin, whose rows the clock tree stage keeps for the macro's gate
set spare(pin_clearance) 6.0

# how far a grid point may move to find two free rows
set spare(search) 8.0

# clusters of their own, with flops on the region's clock: each lane region, and the register port
# under its pins, this far below the core's top edge in um
set spare(lane_clusters) 2
set spare(register_clusters) 2
set spare(register_clock) clk_reg
set spare(register_ports) {^(reg_|clk_reg$)}
set spare(register_depth) 4.0

# Bounds of the spare check, from every function cell in the logic rows: each gate kind within 25 um,
# each flop kind on the cell's own clock within 40 um. From a cell in the strips, the strip clusters'
# gate kinds within 25 um, and every other kind within 75 um, the distance from the corner over LUN
# column 0 to the nearest full cluster in the logic rows.
set spare(gate_reach) 25.0
set spare(flop_reach) 40.0
set spare(strip_reach) 25.0
set spare(strip_far_reach) 75.0
set spare(min_clusters) 85
set spare(min_strip_clusters) 10
