# the block's own settings and goals, kept apart from the configuration's design and files

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports at 40% of their chain's clock, as the constraints give them
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# in shift the functional ports keep their functional budgets
[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 1.37]

[[timing.port]]
name = "trace_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# clock sources drive harder than the data ports' neighbours
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rxclk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement"

# register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word-addressed and no register has a writable bit above 13; the port keeps the 32-bit bus of the specification"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_d0.read_gray", "u_lane_d0.toggle_count[1]", "u_lane_d0.write_gray", "u_lane_d1.read_gray", "u_lane_d1.toggle_count[1]", "u_lane_d1.write_gray", "u_lane_h0.read_gray", "u_lane_h0.toggle_count[1]", "u_lane_h0.write_gray", "u_lane_h1.read_gray", "u_lane_h1.toggle_count[1]", "u_lane_h1.write_gray", "u_reg_bank.hs_ack", "u_reg_port.hs_req", "u_timestamp.stamp_gray_d0", "u_timestamp.stamp_gray_d1", "u_timestamp.stamp_gray_h0", "u_timestamp.stamp_gray_h1"]
reason = "Gray write and read pointers of the elastic buffers, the lane clock toggle, the register handshake and the Gray timestamp copies, each bit into its own sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_lane_h0.entries", "u_lane_h1.entries", "u_lane_d0.entries", "u_lane_d1.entries"]
reason = "elastic-buffer entries, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hs_write", "u_reg_port.hs_addr", "u_reg_port.hs_wdata"]
reason = "register request fields, held while the request is raised and read once its synchronized edge arrives"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.hs_rdata"]
reason = "register read data, held while the acknowledge is raised and read once its synchronized edge arrives"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n", "rst_h0_n", "rst_h1_n", "rst_d0_n", "rst_d1_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into reset_sync in every clock that it clears"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n", "rst_h0_n", "rst_h1_n", "rst_d0_n", "rst_d1_n"]
modes = ["shift"]
reason = "in shift scan_mode holds every synchronized reset inactive, and a reset port reaches only the asynchronous clear of its synchronizer flops"

# The static drop is fed at the chip's bumps on M9: a 16 um pad every 25 um along a column over each
# space between M7 bands, the rails alternating, fed on each strap of its rail under the pad at three
# points (the specification's Power section derives the pitch). The final stage writes the points into
# signoff/bumps.toml, and make signoff stops when the committed copy differs.
[power]
mode = "func"

# every hold path keeps 10 ps at every corner, because flat timing at the top reads hold inside a
# block some picoseconds worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Release 1.2's clock gates take the SRAM clock pins and most register clock pins off the running
# clock, and its budget puts the block's own power in the workload at 22 to 27 mW beside the 32 mW
# that the 16 SRAMs count at 2 mW each (the specification's section Release 1.2).
[[goal]]
figure = "power_mw"
max = 60

# Release 1.3 is the 1.3 GHz speed grade of the same function: clk_core at 769 ps in the functional
# constraints and in every bench run (the specification's section Release 1.3).
[[goal]]
figure = "period_clk_core_ns"
max = 0.769
