# Floorplan: the outline frozen at RTL freeze, 62% of release 1.0's first synthesized cells and macros
# at 3:2, in rows and sites of the core. Later releases keep it, so that the chip's floorplan and bump
# points stay.
set floorplan(rows) 604
set floorplan(sites) 4543
set floorplan(core_space) 1.08
set floorplan(pins) flow/pins.cfg

# floorplan: macros by role, found by master
set macro(halo) 1.0
set macro(row_min_width) 14.0

# M4 track pitch, the grid of macros that keep a row above them
set macro(y_grid) 0.048
set macro(open_task) fakeram7_64x256
set macro(lun_queue) fakeram7_256x32
set macro(rtt) fakeram_256x64
set macro(trace) fakeram_256x128

# open-task row under the north edge, two pairs with a shared pin channel each; the eastern pair stands
# off the east edge so that its channel does not meet the trace buffers' channel at one mouth
set north(channel) 13.0
set north(gap_to_lun) 6.0
set north(gap_to_east) 14.0

# LUN queue columns on the west edge, pins towards the centre
set lun(per_column) 3
set lun(channel) 6.0
set lun(gap) 2.0

# trace buffer pair below the north row, a strip for the output stage at the east edge
set trace(channel) 13.0
set trace(east_strip) 16.0
set trace(gap_to_north) 8.0

# RTT pair east of centre, above the device-to-host front ends
set rtt(channel) 10.0
set rtt(centre_x) 0.60
set rtt(bottom) 44.0

# south band for the lane front ends, kept free of macros
set south(band) 22.0

# cells fill a region to this share before placement; its height follows
set floorplan(region_fill) 0.60

# placement regions in the south band: a lane's front-end registers and its timestamp copy, under the
# pins of the named port's group. The registers hold the Gray buses' launch and first synchronizer
# stages; the logic between them is free. The trace output stage needs no region: its flops sit in
# the strip east of the trace buffers, beside their pins.
set region(lane_h0) {{u_lane_h0.* u_timestamp.stamp_gray_h0*} rxclk_h0}
set region(lane_h1) {{u_lane_h1.* u_timestamp.stamp_gray_h1*} rxclk_h1}
set region(lane_d0) {{u_lane_d0.* u_timestamp.stamp_gray_d0*} rxclk_d0}
set region(lane_d1) {{u_lane_d1.* u_timestamp.stamp_gray_d1*} rxclk_d1}

# M7 bands reserved for the top's DRAM bus: a third of the tracks, evenly spread, north to south
set m7(bands) 6
set m7(share) [expr {1.0 / 3.0}]
