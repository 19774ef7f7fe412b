include = "signoff/prach.limits.toml"
design = "design.json"

# The gate-level run of the reset test on the final netlist, with its tree
# and hold buffers, takes over the 20 minutes of the default time-out
patience = 2

# Build folder of the layout: make signoff uses build/flow, trials name
# their own with -D build=...
[vars]
build = "build/flow"

[files]
synth = "$build/results/synth/prach.v"
def = "$build/results/final/prach.def"
gds = "$build/results/final/prach.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in after the floorplan and stitched after the first global placement"

# Byte address bits
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at byte addresses, and the interface specification has bits 1 and 0 ignored"

# Resets
# In test mode the reset synchronizers are bypassed, so that scan controls
# both resets directly.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and hands both resets to the tester"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted and released through its own three-flop reset synchronizer"

# Configuration and status handshakes of the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_request", "u_regs.clk_commit_ack", "u_regs.clk_config_valid", "u_regs.clk_status_request", "u_regs.status_ack"]
reason = "four-phase request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.committed", "u_regs.commit_load"]
reason = "held stable from commit request to acknowledge, and taken in clk only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.clk_status_word"]
reason = "held stable from status request to acknowledge, and taken in reg_clk only when the synchronized request rises"

# Static drop at the workload's power, fed by the SoC's bumps as the
# integration notes (Power) describe them. flow/power_sources.py wrote the
# points from the final DEF, three along each M9 strap under a bump.
[power]
mode = "func"

[power.sources]
VDD = [
  ["M9", 6.210, 14.230], ["M9", 6.210, 20.230], ["M9", 6.210, 26.230], ["M9", 11.610, 14.230],
  ["M9", 11.610, 20.230], ["M9", 11.610, 26.230], ["M9", 17.010, 14.230], ["M9", 17.010, 20.230],
  ["M9", 17.010, 26.230], ["M9", 54.810, 14.230], ["M9", 54.810, 20.230], ["M9", 54.810, 26.230],
  ["M9", 60.210, 14.230], ["M9", 60.210, 20.230], ["M9", 60.210, 26.230], ["M9", 65.610, 14.230],
  ["M9", 65.610, 20.230], ["M9", 65.610, 26.230], ["M9", 103.410, 14.230], ["M9", 103.410, 20.230],
  ["M9", 103.410, 26.230], ["M9", 108.810, 14.230], ["M9", 108.810, 20.230], ["M9", 108.810, 26.230],
  ["M9", 114.210, 14.230], ["M9", 114.210, 20.230], ["M9", 114.210, 26.230], ["M9", 152.010, 14.230],
  ["M9", 152.010, 20.230], ["M9", 152.010, 26.230], ["M9", 157.410, 14.230], ["M9", 157.410, 20.230],
  ["M9", 157.410, 26.230], ["M9", 162.810, 14.230], ["M9", 162.810, 20.230], ["M9", 162.810, 26.230],
  ["M9", 206.010, 14.230], ["M9", 206.010, 20.230], ["M9", 206.010, 26.230], ["M9", 211.410, 14.230],
  ["M9", 211.410, 20.230], ["M9", 211.410, 26.230], ["M9", 216.810, 14.230], ["M9", 216.810, 20.230],
  ["M9", 216.810, 26.230], ["M9", 254.610, 14.230], ["M9", 254.610, 20.230], ["M9", 254.610, 26.230],
  ["M9", 260.010, 14.230], ["M9", 260.010, 20.230], ["M9", 260.010, 26.230], ["M9", 265.410, 14.230],
  ["M9", 265.410, 20.230], ["M9", 265.410, 26.230], ["M9", 303.210, 14.230], ["M9", 303.210, 20.230],
  ["M9", 303.210, 26.230], ["M9", 308.610, 14.230], ["M9", 308.610, 20.230], ["M9", 308.610, 26.230],
  ["M9", 314.010, 14.230], ["M9", 314.010, 20.230], ["M9", 314.010, 26.230], ["M9", 6.210, 64.230],
  ["M9", 6.210, 70.230], ["M9", 6.210, 76.230], ["M9", 11.610, 64.230], ["M9", 11.610, 70.230],
  ["M9", 11.610, 76.230], ["M9", 17.010, 64.230], ["M9", 17.010, 70.230], ["M9", 17.010, 76.230],
  ["M9", 54.810, 64.230], ["M9", 54.810, 70.230], ["M9", 54.810, 76.230], ["M9", 60.210, 64.230],
  ["M9", 60.210, 70.230], ["M9", 60.210, 76.230], ["M9", 65.610, 64.230], ["M9", 65.610, 70.230],
  ["M9", 65.610, 76.230], ["M9", 103.410, 64.230], ["M9", 103.410, 70.230], ["M9", 103.410, 76.230],
  ["M9", 108.810, 64.230], ["M9", 108.810, 70.230], ["M9", 108.810, 76.230], ["M9", 114.210, 64.230],
  ["M9", 114.210, 70.230], ["M9", 114.210, 76.230], ["M9", 152.010, 64.230], ["M9", 152.010, 70.230],
  ["M9", 152.010, 76.230], ["M9", 157.410, 64.230], ["M9", 157.410, 70.230], ["M9", 157.410, 76.230],
  ["M9", 162.810, 64.230], ["M9", 162.810, 70.230], ["M9", 162.810, 76.230], ["M9", 206.010, 64.230],
  ["M9", 206.010, 70.230], ["M9", 206.010, 76.230], ["M9", 211.410, 64.230], ["M9", 211.410, 70.230],
  ["M9", 211.410, 76.230], ["M9", 216.810, 64.230], ["M9", 216.810, 70.230], ["M9", 216.810, 76.230],
  ["M9", 254.610, 64.230], ["M9", 254.610, 70.230], ["M9", 254.610, 76.230], ["M9", 260.010, 64.230],
  ["M9", 260.010, 70.230], ["M9", 260.010, 76.230], ["M9", 265.410, 64.230], ["M9", 265.410, 70.230],
  ["M9", 265.410, 76.230], ["M9", 303.210, 64.230], ["M9", 303.210, 70.230], ["M9", 303.210, 76.230],
  ["M9", 308.610, 64.230], ["M9", 308.610, 70.230], ["M9", 308.610, 76.230], ["M9", 314.010, 64.230],
  ["M9", 314.010, 70.230], ["M9", 314.010, 76.230], ["M9", 6.210, 114.230], ["M9", 6.210, 120.230],
  ["M9", 6.210, 126.230], ["M9", 11.610, 114.230], ["M9", 11.610, 120.230], ["M9", 11.610, 126.230],
  ["M9", 17.010, 114.230], ["M9", 17.010, 120.230], ["M9", 17.010, 126.230], ["M9", 54.810, 114.230],
  ["M9", 54.810, 120.230], ["M9", 54.810, 126.230], ["M9", 60.210, 114.230], ["M9", 60.210, 120.230],
  ["M9", 60.210, 126.230], ["M9", 65.610, 114.230], ["M9", 65.610, 120.230], ["M9", 65.610, 126.230],
  ["M9", 103.410, 114.230], ["M9", 103.410, 120.230], ["M9", 103.410, 126.230], ["M9", 108.810, 114.230],
  ["M9", 108.810, 120.230], ["M9", 108.810, 126.230], ["M9", 114.210, 114.230], ["M9", 114.210, 120.230],
  ["M9", 114.210, 126.230], ["M9", 152.010, 114.230], ["M9", 152.010, 120.230], ["M9", 152.010, 126.230],
  ["M9", 157.410, 114.230], ["M9", 157.410, 120.230], ["M9", 157.410, 126.230], ["M9", 162.810, 114.230],
  ["M9", 162.810, 120.230], ["M9", 162.810, 126.230], ["M9", 206.010, 114.230], ["M9", 206.010, 120.230],
  ["M9", 206.010, 126.230], ["M9", 211.410, 114.230], ["M9", 211.410, 120.230], ["M9", 211.410, 126.230],
  ["M9", 216.810, 114.230], ["M9", 216.810, 120.230], ["M9", 216.810, 126.230], ["M9", 254.610, 114.230],
  ["M9", 254.610, 120.230], ["M9", 254.610, 126.230], ["M9", 260.010, 114.230], ["M9", 260.010, 120.230],
  ["M9", 260.010, 126.230], ["M9", 265.410, 114.230], ["M9", 265.410, 120.230], ["M9", 265.410, 126.230],
  ["M9", 303.210, 114.230], ["M9", 303.210, 120.230], ["M9", 303.210, 126.230], ["M9", 308.610, 114.230],
  ["M9", 308.610, 120.230], ["M9", 308.610, 126.230], ["M9", 314.010, 114.230], ["M9", 314.010, 120.230],
  ["M9", 314.010, 126.230], ["M9", 6.210, 164.230], ["M9", 6.210, 170.230], ["M9", 6.210, 176.230],
  ["M9", 11.610, 164.230], ["M9", 11.610, 170.230], ["M9", 11.610, 176.230], ["M9", 17.010, 164.230],
  ["M9", 17.010, 170.230], ["M9", 17.010, 176.230], ["M9", 54.810, 164.230], ["M9", 54.810, 170.230],
  ["M9", 54.810, 176.230], ["M9", 60.210, 164.230], ["M9", 60.210, 170.230], ["M9", 60.210, 176.230],
  ["M9", 65.610, 164.230], ["M9", 65.610, 170.230], ["M9", 65.610, 176.230], ["M9", 103.410, 164.230],
  ["M9", 103.410, 170.230], ["M9", 103.410, 176.230], ["M9", 108.810, 164.230], ["M9", 108.810, 170.230],
  ["M9", 108.810, 176.230], ["M9", 114.210, 164.230], ["M9", 114.210, 170.230], ["M9", 114.210, 176.230],
  ["M9", 152.010, 164.230], ["M9", 152.010, 170.230], ["M9", 152.010, 176.230], ["M9", 157.410, 164.230],
  ["M9", 157.410, 170.230], ["M9", 157.410, 176.230], ["M9", 162.810, 164.230], ["M9", 162.810, 170.230],
  ["M9", 162.810, 176.230], ["M9", 206.010, 164.230], ["M9", 206.010, 170.230], ["M9", 206.010, 176.230],
  ["M9", 211.410, 164.230], ["M9", 211.410, 170.230], ["M9", 211.410, 176.230], ["M9", 216.810, 164.230],
  ["M9", 216.810, 170.230], ["M9", 216.810, 176.230], ["M9", 254.610, 164.230], ["M9", 254.610, 170.230],
  ["M9", 254.610, 176.230], ["M9", 260.010, 164.230], ["M9", 260.010, 170.230], ["M9", 260.010, 176.230],
  ["M9", 265.410, 164.230], ["M9", 265.410, 170.230], ["M9", 265.410, 176.230], ["M9", 303.210, 164.230],
  ["M9", 303.210, 170.230], ["M9", 303.210, 176.230], ["M9", 308.610, 164.230], ["M9", 308.610, 170.230],
  ["M9", 308.610, 176.230], ["M9", 314.010, 164.230], ["M9", 314.010, 170.230], ["M9", 314.010, 176.230],
]
VSS = [
  ["M9", 30.510, 39.230], ["M9", 30.510, 45.230], ["M9", 30.510, 51.230], ["M9", 35.910, 39.230],
  ["M9", 35.910, 45.230], ["M9", 35.910, 51.230], ["M9", 41.310, 39.230], ["M9", 41.310, 45.230],
  ["M9", 41.310, 51.230], ["M9", 79.110, 39.230], ["M9", 79.110, 45.230], ["M9", 79.110, 51.230],
  ["M9", 84.510, 39.230], ["M9", 84.510, 45.230], ["M9", 84.510, 51.230], ["M9", 89.910, 39.230],
  ["M9", 89.910, 45.230], ["M9", 89.910, 51.230], ["M9", 127.710, 39.230], ["M9", 127.710, 45.230],
  ["M9", 127.710, 51.230], ["M9", 133.110, 39.230], ["M9", 133.110, 45.230], ["M9", 133.110, 51.230],
  ["M9", 138.510, 39.230], ["M9", 138.510, 45.230], ["M9", 138.510, 51.230], ["M9", 181.710, 39.230],
  ["M9", 181.710, 45.230], ["M9", 181.710, 51.230], ["M9", 187.110, 39.230], ["M9", 187.110, 45.230],
  ["M9", 187.110, 51.230], ["M9", 192.510, 39.230], ["M9", 192.510, 45.230], ["M9", 192.510, 51.230],
  ["M9", 230.310, 39.230], ["M9", 230.310, 45.230], ["M9", 230.310, 51.230], ["M9", 235.710, 39.230],
  ["M9", 235.710, 45.230], ["M9", 235.710, 51.230], ["M9", 241.110, 39.230], ["M9", 241.110, 45.230],
  ["M9", 241.110, 51.230], ["M9", 278.910, 39.230], ["M9", 278.910, 45.230], ["M9", 278.910, 51.230],
  ["M9", 284.310, 39.230], ["M9", 284.310, 45.230], ["M9", 284.310, 51.230], ["M9", 289.710, 39.230],
  ["M9", 289.710, 45.230], ["M9", 289.710, 51.230], ["M9", 327.510, 39.230], ["M9", 327.510, 45.230],
  ["M9", 327.510, 51.230], ["M9", 332.910, 39.230], ["M9", 332.910, 45.230], ["M9", 332.910, 51.230],
  ["M9", 338.310, 39.230], ["M9", 338.310, 45.230], ["M9", 338.310, 51.230], ["M9", 30.510, 89.230],
  ["M9", 30.510, 95.230], ["M9", 30.510, 101.230], ["M9", 35.910, 89.230], ["M9", 35.910, 95.230],
  ["M9", 35.910, 101.230], ["M9", 41.310, 89.230], ["M9", 41.310, 95.230], ["M9", 41.310, 101.230],
  ["M9", 79.110, 89.230], ["M9", 79.110, 95.230], ["M9", 79.110, 101.230], ["M9", 84.510, 89.230],
  ["M9", 84.510, 95.230], ["M9", 84.510, 101.230], ["M9", 89.910, 89.230], ["M9", 89.910, 95.230],
  ["M9", 89.910, 101.230], ["M9", 127.710, 89.230], ["M9", 127.710, 95.230], ["M9", 127.710, 101.230],
  ["M9", 133.110, 89.230], ["M9", 133.110, 95.230], ["M9", 133.110, 101.230], ["M9", 138.510, 89.230],
  ["M9", 138.510, 95.230], ["M9", 138.510, 101.230], ["M9", 181.710, 89.230], ["M9", 181.710, 95.230],
  ["M9", 181.710, 101.230], ["M9", 187.110, 89.230], ["M9", 187.110, 95.230], ["M9", 187.110, 101.230],
  ["M9", 192.510, 89.230], ["M9", 192.510, 95.230], ["M9", 192.510, 101.230], ["M9", 230.310, 89.230],
  ["M9", 230.310, 95.230], ["M9", 230.310, 101.230], ["M9", 235.710, 89.230], ["M9", 235.710, 95.230],
  ["M9", 235.710, 101.230], ["M9", 241.110, 89.230], ["M9", 241.110, 95.230], ["M9", 241.110, 101.230],
  ["M9", 278.910, 89.230], ["M9", 278.910, 95.230], ["M9", 278.910, 101.230], ["M9", 284.310, 89.230],
  ["M9", 284.310, 95.230], ["M9", 284.310, 101.230], ["M9", 289.710, 89.230], ["M9", 289.710, 95.230],
  ["M9", 289.710, 101.230], ["M9", 327.510, 89.230], ["M9", 327.510, 95.230], ["M9", 327.510, 101.230],
  ["M9", 332.910, 89.230], ["M9", 332.910, 95.230], ["M9", 332.910, 101.230], ["M9", 338.310, 89.230],
  ["M9", 338.310, 95.230], ["M9", 338.310, 101.230], ["M9", 30.510, 139.230], ["M9", 30.510, 145.230],
  ["M9", 30.510, 151.230], ["M9", 35.910, 139.230], ["M9", 35.910, 145.230], ["M9", 35.910, 151.230],
  ["M9", 41.310, 139.230], ["M9", 41.310, 145.230], ["M9", 41.310, 151.230], ["M9", 79.110, 139.230],
  ["M9", 79.110, 145.230], ["M9", 79.110, 151.230], ["M9", 84.510, 139.230], ["M9", 84.510, 145.230],
  ["M9", 84.510, 151.230], ["M9", 89.910, 139.230], ["M9", 89.910, 145.230], ["M9", 89.910, 151.230],
  ["M9", 127.710, 139.230], ["M9", 127.710, 145.230], ["M9", 127.710, 151.230], ["M9", 133.110, 139.230],
  ["M9", 133.110, 145.230], ["M9", 133.110, 151.230], ["M9", 138.510, 139.230], ["M9", 138.510, 145.230],
  ["M9", 138.510, 151.230], ["M9", 181.710, 139.230], ["M9", 181.710, 145.230], ["M9", 181.710, 151.230],
  ["M9", 187.110, 139.230], ["M9", 187.110, 145.230], ["M9", 187.110, 151.230], ["M9", 192.510, 139.230],
  ["M9", 192.510, 145.230], ["M9", 192.510, 151.230], ["M9", 230.310, 139.230], ["M9", 230.310, 145.230],
  ["M9", 230.310, 151.230], ["M9", 235.710, 139.230], ["M9", 235.710, 145.230], ["M9", 235.710, 151.230],
  ["M9", 241.110, 139.230], ["M9", 241.110, 145.230], ["M9", 241.110, 151.230], ["M9", 278.910, 139.230],
  ["M9", 278.910, 145.230], ["M9", 278.910, 151.230], ["M9", 284.310, 139.230], ["M9", 284.310, 145.230],
  ["M9", 284.310, 151.230], ["M9", 289.710, 139.230], ["M9", 289.710, 145.230], ["M9", 289.710, 151.230],
  ["M9", 327.510, 139.230], ["M9", 327.510, 145.230], ["M9", 327.510, 151.230], ["M9", 332.910, 139.230],
  ["M9", 332.910, 145.230], ["M9", 332.910, 151.230], ["M9", 338.310, 139.230], ["M9", 338.310, 145.230],
  ["M9", 338.310, 151.230], ["M9", 30.510, 189.230], ["M9", 30.510, 195.230], ["M9", 30.510, 201.230],
  ["M9", 35.910, 189.230], ["M9", 35.910, 195.230], ["M9", 35.910, 201.230], ["M9", 41.310, 189.230],
  ["M9", 41.310, 195.230], ["M9", 41.310, 201.230], ["M9", 79.110, 189.230], ["M9", 79.110, 195.230],
  ["M9", 79.110, 201.230], ["M9", 84.510, 189.230], ["M9", 84.510, 195.230], ["M9", 84.510, 201.230],
  ["M9", 89.910, 189.230], ["M9", 89.910, 195.230], ["M9", 89.910, 201.230], ["M9", 127.710, 189.230],
  ["M9", 127.710, 195.230], ["M9", 127.710, 201.230], ["M9", 133.110, 189.230], ["M9", 133.110, 195.230],
  ["M9", 133.110, 201.230], ["M9", 138.510, 189.230], ["M9", 138.510, 195.230], ["M9", 138.510, 201.230],
  ["M9", 181.710, 189.230], ["M9", 181.710, 195.230], ["M9", 181.710, 201.230], ["M9", 187.110, 189.230],
  ["M9", 187.110, 195.230], ["M9", 187.110, 201.230], ["M9", 192.510, 189.230], ["M9", 192.510, 195.230],
  ["M9", 192.510, 201.230], ["M9", 230.310, 189.230], ["M9", 230.310, 195.230], ["M9", 230.310, 201.230],
  ["M9", 235.710, 189.230], ["M9", 235.710, 195.230], ["M9", 235.710, 201.230], ["M9", 241.110, 189.230],
  ["M9", 241.110, 195.230], ["M9", 241.110, 201.230], ["M9", 278.910, 189.230], ["M9", 278.910, 195.230],
  ["M9", 278.910, 201.230], ["M9", 284.310, 189.230], ["M9", 284.310, 195.230], ["M9", 284.310, 201.230],
  ["M9", 289.710, 189.230], ["M9", 289.710, 195.230], ["M9", 289.710, 201.230], ["M9", 327.510, 189.230],
  ["M9", 327.510, 195.230], ["M9", 327.510, 201.230], ["M9", 332.910, 189.230], ["M9", 332.910, 195.230],
  ["M9", 332.910, 201.230], ["M9", 338.310, 189.230], ["M9", 338.310, 195.230], ["M9", 338.310, 201.230],
]
