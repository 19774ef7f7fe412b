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

# Static drop at the workload's power, fed by bumps of 16 um on a 50 um grid
# for each net, VSS staggered by half a pitch. flow/power_sources.py writes
# the points, three along each M9 strap under a bump.
[power]
mode = "func"

[power.sources]
VDD = [
  ["M9", 17.010, 19.000], ["M9", 17.010, 25.000], ["M9", 17.010, 31.000], ["M9", 22.410, 19.000],
  ["M9", 22.410, 25.000], ["M9", 22.410, 31.000], ["M9", 27.810, 19.000], ["M9", 27.810, 25.000],
  ["M9", 27.810, 31.000], ["M9", 71.010, 19.000], ["M9", 71.010, 25.000], ["M9", 71.010, 31.000],
  ["M9", 76.410, 19.000], ["M9", 76.410, 25.000], ["M9", 76.410, 31.000], ["M9", 81.810, 19.000],
  ["M9", 81.810, 25.000], ["M9", 81.810, 31.000], ["M9", 119.610, 19.000], ["M9", 119.610, 25.000],
  ["M9", 119.610, 31.000], ["M9", 125.010, 19.000], ["M9", 125.010, 25.000], ["M9", 125.010, 31.000],
  ["M9", 130.410, 19.000], ["M9", 130.410, 25.000], ["M9", 130.410, 31.000], ["M9", 168.210, 19.000],
  ["M9", 168.210, 25.000], ["M9", 168.210, 31.000], ["M9", 173.610, 19.000], ["M9", 173.610, 25.000],
  ["M9", 173.610, 31.000], ["M9", 179.010, 19.000], ["M9", 179.010, 25.000], ["M9", 179.010, 31.000],
  ["M9", 222.210, 19.000], ["M9", 222.210, 25.000], ["M9", 222.210, 31.000], ["M9", 227.610, 19.000],
  ["M9", 227.610, 25.000], ["M9", 227.610, 31.000], ["M9", 270.810, 19.000], ["M9", 270.810, 25.000],
  ["M9", 270.810, 31.000], ["M9", 276.210, 19.000], ["M9", 276.210, 25.000], ["M9", 276.210, 31.000],
  ["M9", 281.610, 19.000], ["M9", 281.610, 25.000], ["M9", 281.610, 31.000], ["M9", 319.410, 19.000],
  ["M9", 319.410, 25.000], ["M9", 319.410, 31.000], ["M9", 324.810, 19.000], ["M9", 324.810, 25.000],
  ["M9", 324.810, 31.000], ["M9", 330.210, 19.000], ["M9", 330.210, 25.000], ["M9", 330.210, 31.000],
  ["M9", 17.010, 69.000], ["M9", 17.010, 75.000], ["M9", 17.010, 81.000], ["M9", 22.410, 69.000],
  ["M9", 22.410, 75.000], ["M9", 22.410, 81.000], ["M9", 27.810, 69.000], ["M9", 27.810, 75.000],
  ["M9", 27.810, 81.000], ["M9", 71.010, 69.000], ["M9", 71.010, 75.000], ["M9", 71.010, 81.000],
  ["M9", 76.410, 69.000], ["M9", 76.410, 75.000], ["M9", 76.410, 81.000], ["M9", 81.810, 69.000],
  ["M9", 81.810, 75.000], ["M9", 81.810, 81.000], ["M9", 119.610, 69.000], ["M9", 119.610, 75.000],
  ["M9", 119.610, 81.000], ["M9", 125.010, 69.000], ["M9", 125.010, 75.000], ["M9", 125.010, 81.000],
  ["M9", 130.410, 69.000], ["M9", 130.410, 75.000], ["M9", 130.410, 81.000], ["M9", 168.210, 69.000],
  ["M9", 168.210, 75.000], ["M9", 168.210, 81.000], ["M9", 173.610, 69.000], ["M9", 173.610, 75.000],
  ["M9", 173.610, 81.000], ["M9", 179.010, 69.000], ["M9", 179.010, 75.000], ["M9", 179.010, 81.000],
  ["M9", 222.210, 69.000], ["M9", 222.210, 75.000], ["M9", 222.210, 81.000], ["M9", 227.610, 69.000],
  ["M9", 227.610, 75.000], ["M9", 227.610, 81.000], ["M9", 270.810, 69.000], ["M9", 270.810, 75.000],
  ["M9", 270.810, 81.000], ["M9", 276.210, 69.000], ["M9", 276.210, 75.000], ["M9", 276.210, 81.000],
  ["M9", 281.610, 69.000], ["M9", 281.610, 75.000], ["M9", 281.610, 81.000], ["M9", 319.410, 69.000],
  ["M9", 319.410, 75.000], ["M9", 319.410, 81.000], ["M9", 324.810, 69.000], ["M9", 324.810, 75.000],
  ["M9", 324.810, 81.000], ["M9", 330.210, 69.000], ["M9", 330.210, 75.000], ["M9", 330.210, 81.000],
  ["M9", 17.010, 119.000], ["M9", 17.010, 125.000], ["M9", 17.010, 131.000], ["M9", 22.410, 119.000],
  ["M9", 22.410, 125.000], ["M9", 22.410, 131.000], ["M9", 27.810, 119.000], ["M9", 27.810, 125.000],
  ["M9", 27.810, 131.000], ["M9", 71.010, 119.000], ["M9", 71.010, 125.000], ["M9", 71.010, 131.000],
  ["M9", 76.410, 119.000], ["M9", 76.410, 125.000], ["M9", 76.410, 131.000], ["M9", 81.810, 119.000],
  ["M9", 81.810, 125.000], ["M9", 81.810, 131.000], ["M9", 119.610, 119.000], ["M9", 119.610, 125.000],
  ["M9", 119.610, 131.000], ["M9", 125.010, 119.000], ["M9", 125.010, 125.000], ["M9", 125.010, 131.000],
  ["M9", 130.410, 119.000], ["M9", 130.410, 125.000], ["M9", 130.410, 131.000], ["M9", 168.210, 119.000],
  ["M9", 168.210, 125.000], ["M9", 168.210, 131.000], ["M9", 173.610, 119.000], ["M9", 173.610, 125.000],
  ["M9", 173.610, 131.000], ["M9", 179.010, 119.000], ["M9", 179.010, 125.000], ["M9", 179.010, 131.000],
  ["M9", 222.210, 119.000], ["M9", 222.210, 125.000], ["M9", 222.210, 131.000], ["M9", 227.610, 119.000],
  ["M9", 227.610, 125.000], ["M9", 227.610, 131.000], ["M9", 270.810, 119.000], ["M9", 270.810, 125.000],
  ["M9", 270.810, 131.000], ["M9", 276.210, 119.000], ["M9", 276.210, 125.000], ["M9", 276.210, 131.000],
  ["M9", 281.610, 119.000], ["M9", 281.610, 125.000], ["M9", 281.610, 131.000], ["M9", 319.410, 119.000],
  ["M9", 319.410, 125.000], ["M9", 319.410, 131.000], ["M9", 324.810, 119.000], ["M9", 324.810, 125.000],
  ["M9", 324.810, 131.000], ["M9", 330.210, 119.000], ["M9", 330.210, 125.000], ["M9", 330.210, 131.000],
  ["M9", 17.010, 169.000], ["M9", 17.010, 175.000], ["M9", 17.010, 181.000], ["M9", 22.410, 169.000],
  ["M9", 22.410, 175.000], ["M9", 22.410, 181.000], ["M9", 27.810, 169.000], ["M9", 27.810, 175.000],
  ["M9", 27.810, 181.000], ["M9", 71.010, 169.000], ["M9", 71.010, 175.000], ["M9", 71.010, 181.000],
  ["M9", 76.410, 169.000], ["M9", 76.410, 175.000], ["M9", 76.410, 181.000], ["M9", 81.810, 169.000],
  ["M9", 81.810, 175.000], ["M9", 81.810, 181.000], ["M9", 119.610, 169.000], ["M9", 119.610, 175.000],
  ["M9", 119.610, 181.000], ["M9", 125.010, 169.000], ["M9", 125.010, 175.000], ["M9", 125.010, 181.000],
  ["M9", 130.410, 169.000], ["M9", 130.410, 175.000], ["M9", 130.410, 181.000], ["M9", 168.210, 169.000],
  ["M9", 168.210, 175.000], ["M9", 168.210, 181.000], ["M9", 173.610, 169.000], ["M9", 173.610, 175.000],
  ["M9", 173.610, 181.000], ["M9", 179.010, 169.000], ["M9", 179.010, 175.000], ["M9", 179.010, 181.000],
  ["M9", 222.210, 169.000], ["M9", 222.210, 175.000], ["M9", 222.210, 181.000], ["M9", 227.610, 169.000],
  ["M9", 227.610, 175.000], ["M9", 227.610, 181.000], ["M9", 270.810, 169.000], ["M9", 270.810, 175.000],
  ["M9", 270.810, 181.000], ["M9", 276.210, 169.000], ["M9", 276.210, 175.000], ["M9", 276.210, 181.000],
  ["M9", 281.610, 169.000], ["M9", 281.610, 175.000], ["M9", 281.610, 181.000], ["M9", 319.410, 169.000],
  ["M9", 319.410, 175.000], ["M9", 319.410, 181.000], ["M9", 324.810, 169.000], ["M9", 324.810, 175.000],
  ["M9", 324.810, 181.000], ["M9", 330.210, 169.000], ["M9", 330.210, 175.000], ["M9", 330.210, 181.000],
]
VSS = [
  ["M9", 46.710, 44.000], ["M9", 46.710, 50.000], ["M9", 46.710, 56.000], ["M9", 52.110, 44.000],
  ["M9", 52.110, 50.000], ["M9", 52.110, 56.000], ["M9", 57.510, 44.000], ["M9", 57.510, 50.000],
  ["M9", 57.510, 56.000], ["M9", 95.310, 44.000], ["M9", 95.310, 50.000], ["M9", 95.310, 56.000],
  ["M9", 100.710, 44.000], ["M9", 100.710, 50.000], ["M9", 100.710, 56.000], ["M9", 106.110, 44.000],
  ["M9", 106.110, 50.000], ["M9", 106.110, 56.000], ["M9", 143.910, 44.000], ["M9", 143.910, 50.000],
  ["M9", 143.910, 56.000], ["M9", 149.310, 44.000], ["M9", 149.310, 50.000], ["M9", 149.310, 56.000],
  ["M9", 154.710, 44.000], ["M9", 154.710, 50.000], ["M9", 154.710, 56.000], ["M9", 192.510, 44.000],
  ["M9", 192.510, 50.000], ["M9", 192.510, 56.000], ["M9", 197.910, 44.000], ["M9", 197.910, 50.000],
  ["M9", 197.910, 56.000], ["M9", 203.310, 44.000], ["M9", 203.310, 50.000], ["M9", 203.310, 56.000],
  ["M9", 246.510, 44.000], ["M9", 246.510, 50.000], ["M9", 246.510, 56.000], ["M9", 251.910, 44.000],
  ["M9", 251.910, 50.000], ["M9", 251.910, 56.000], ["M9", 257.310, 44.000], ["M9", 257.310, 50.000],
  ["M9", 257.310, 56.000], ["M9", 295.110, 44.000], ["M9", 295.110, 50.000], ["M9", 295.110, 56.000],
  ["M9", 300.510, 44.000], ["M9", 300.510, 50.000], ["M9", 300.510, 56.000], ["M9", 305.910, 44.000],
  ["M9", 305.910, 50.000], ["M9", 305.910, 56.000], ["M9", 46.710, 94.000], ["M9", 46.710, 100.000],
  ["M9", 46.710, 106.000], ["M9", 52.110, 94.000], ["M9", 52.110, 100.000], ["M9", 52.110, 106.000],
  ["M9", 57.510, 94.000], ["M9", 57.510, 100.000], ["M9", 57.510, 106.000], ["M9", 95.310, 94.000],
  ["M9", 95.310, 100.000], ["M9", 95.310, 106.000], ["M9", 100.710, 94.000], ["M9", 100.710, 100.000],
  ["M9", 100.710, 106.000], ["M9", 106.110, 94.000], ["M9", 106.110, 100.000], ["M9", 106.110, 106.000],
  ["M9", 143.910, 94.000], ["M9", 143.910, 100.000], ["M9", 143.910, 106.000], ["M9", 149.310, 94.000],
  ["M9", 149.310, 100.000], ["M9", 149.310, 106.000], ["M9", 154.710, 94.000], ["M9", 154.710, 100.000],
  ["M9", 154.710, 106.000], ["M9", 192.510, 94.000], ["M9", 192.510, 100.000], ["M9", 192.510, 106.000],
  ["M9", 197.910, 94.000], ["M9", 197.910, 100.000], ["M9", 197.910, 106.000], ["M9", 203.310, 94.000],
  ["M9", 203.310, 100.000], ["M9", 203.310, 106.000], ["M9", 246.510, 94.000], ["M9", 246.510, 100.000],
  ["M9", 246.510, 106.000], ["M9", 251.910, 94.000], ["M9", 251.910, 100.000], ["M9", 251.910, 106.000],
  ["M9", 257.310, 94.000], ["M9", 257.310, 100.000], ["M9", 257.310, 106.000], ["M9", 295.110, 94.000],
  ["M9", 295.110, 100.000], ["M9", 295.110, 106.000], ["M9", 300.510, 94.000], ["M9", 300.510, 100.000],
  ["M9", 300.510, 106.000], ["M9", 305.910, 94.000], ["M9", 305.910, 100.000], ["M9", 305.910, 106.000],
  ["M9", 46.710, 144.000], ["M9", 46.710, 150.000], ["M9", 46.710, 156.000], ["M9", 52.110, 144.000],
  ["M9", 52.110, 150.000], ["M9", 52.110, 156.000], ["M9", 57.510, 144.000], ["M9", 57.510, 150.000],
  ["M9", 57.510, 156.000], ["M9", 95.310, 144.000], ["M9", 95.310, 150.000], ["M9", 95.310, 156.000],
  ["M9", 100.710, 144.000], ["M9", 100.710, 150.000], ["M9", 100.710, 156.000], ["M9", 106.110, 144.000],
  ["M9", 106.110, 150.000], ["M9", 106.110, 156.000], ["M9", 143.910, 144.000], ["M9", 143.910, 150.000],
  ["M9", 143.910, 156.000], ["M9", 149.310, 144.000], ["M9", 149.310, 150.000], ["M9", 149.310, 156.000],
  ["M9", 154.710, 144.000], ["M9", 154.710, 150.000], ["M9", 154.710, 156.000], ["M9", 192.510, 144.000],
  ["M9", 192.510, 150.000], ["M9", 192.510, 156.000], ["M9", 197.910, 144.000], ["M9", 197.910, 150.000],
  ["M9", 197.910, 156.000], ["M9", 203.310, 144.000], ["M9", 203.310, 150.000], ["M9", 203.310, 156.000],
  ["M9", 246.510, 144.000], ["M9", 246.510, 150.000], ["M9", 246.510, 156.000], ["M9", 251.910, 144.000],
  ["M9", 251.910, 150.000], ["M9", 251.910, 156.000], ["M9", 257.310, 144.000], ["M9", 257.310, 150.000],
  ["M9", 257.310, 156.000], ["M9", 295.110, 144.000], ["M9", 295.110, 150.000], ["M9", 295.110, 156.000],
  ["M9", 300.510, 144.000], ["M9", 300.510, 150.000], ["M9", 300.510, 156.000], ["M9", 305.910, 144.000],
  ["M9", 305.910, 150.000], ["M9", 305.910, 156.000], ["M9", 46.710, 194.000], ["M9", 46.710, 200.000],
  ["M9", 46.710, 206.000], ["M9", 52.110, 194.000], ["M9", 52.110, 200.000], ["M9", 52.110, 206.000],
  ["M9", 57.510, 194.000], ["M9", 57.510, 200.000], ["M9", 57.510, 206.000], ["M9", 95.310, 194.000],
  ["M9", 95.310, 200.000], ["M9", 95.310, 206.000], ["M9", 100.710, 194.000], ["M9", 100.710, 200.000],
  ["M9", 100.710, 206.000], ["M9", 106.110, 194.000], ["M9", 106.110, 200.000], ["M9", 106.110, 206.000],
  ["M9", 143.910, 194.000], ["M9", 143.910, 200.000], ["M9", 143.910, 206.000], ["M9", 149.310, 194.000],
  ["M9", 149.310, 200.000], ["M9", 149.310, 206.000], ["M9", 154.710, 194.000], ["M9", 154.710, 200.000],
  ["M9", 154.710, 206.000], ["M9", 192.510, 194.000], ["M9", 192.510, 200.000], ["M9", 192.510, 206.000],
  ["M9", 197.910, 194.000], ["M9", 197.910, 200.000], ["M9", 197.910, 206.000], ["M9", 203.310, 194.000],
  ["M9", 203.310, 200.000], ["M9", 203.310, 206.000], ["M9", 246.510, 194.000], ["M9", 246.510, 200.000],
  ["M9", 246.510, 206.000], ["M9", 251.910, 194.000], ["M9", 251.910, 200.000], ["M9", 251.910, 206.000],
  ["M9", 257.310, 194.000], ["M9", 257.310, 200.000], ["M9", 257.310, 206.000], ["M9", 295.110, 194.000],
  ["M9", 295.110, 200.000], ["M9", 295.110, 206.000], ["M9", 300.510, 194.000], ["M9", 300.510, 200.000],
  ["M9", 300.510, 206.000], ["M9", 305.910, 194.000], ["M9", 305.910, 200.000], ["M9", 305.910, 206.000],
]
