# Release 1.4.1: the open-task table's write enable loses its response term. Names are the final
# netlist's, without the escapes of its brackets, and each pattern is braced so that its own escapes stay.
set eco(macros) {{u_correlator.g_task\[*\].u_sram.u_macro}}
set eco(enable_pins) {ce_in we_in}

# the write-enable cone ends at the update stage's registers, of which the response bit is cut
set eco(sources) {{u_correlator.stage_valid\[5\]*} {u_correlator.update_kind\[*\]*} u_correlator.update_open*}
set eco(response) {{u_correlator.update_kind\[1\]*}}

# Registers whose next state follows the write enable. Every other register keeps its function, so
# logic that it shares with the cone is built again from spares for it.
set eco(write_registers) {
  {u_correlator.task_ce\[*\]*} u_correlator.task_we* {u_correlator.task_address\[*\]*}
  u_correlator.task_write_valid* {u_correlator.task_write_data\[*\]*} {u_correlator.task_write_tag\[*\]*}
  u_correlator.task_bypass_late*
}

# A spare that gives each gate's function: master prefix, spare master prefix, pin map, and the spare's
# other inputs tied high (1) or low (0). An AO32 with A3 and B2 high is an AO21.
set eco(kinds) {
  INV   INVx2_  {A A} {}
  BUF   BUFx2_  {A A} {}
  AND2  AND2x2_ {A A B B} {}
  OR2   OR2x2_  {A A B B} {}
  NAND2 NAND2x2_ {A A B B} {}
  NOR2  NOR2x2_ {A A B B} {}
  XOR2  XOR2x2_ {A A B B} {}
  XNOR2 XNOR2x2_ {A A B B} {}
  AO21  AO32x1_ {A1 A1 A2 A2 B B1} {A3 1 B2 1}
  AO22  AO32x1_ {A1 A1 A2 A2 B1 B1 B2 B2} {A3 1}
  AO32  AO32x1_ {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2} {}
  AND3  AO32x1_ {A A1 B A2 C A3} {B1 0 B2 0}
  OAI21 OAI22x1_ {A1 A1 A2 A2 B B1} {B2 0}
  OAI22 OAI22x1_ {A1 A1 A2 A2 B1 B1 B2 B2} {}
}

# the scratch session holds every other wire within this distance of a changed pin, in um
set eco(window) 30.0

# the changed branches stay below the held masks
set eco(layers) M2-M5
