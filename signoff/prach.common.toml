# Modes, memories, scan, crossings and power of the prach level, shared by
# the release and its ECO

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
  ["M9", 4.860, 14.230], ["M9", 4.860, 20.230], ["M9", 4.860, 26.230], ["M9", 7.560, 14.230],
  ["M9", 7.560, 20.230], ["M9", 7.560, 26.230], ["M9", 10.260, 14.230], ["M9", 10.260, 20.230],
  ["M9", 10.260, 26.230], ["M9", 12.960, 14.230], ["M9", 12.960, 20.230], ["M9", 12.960, 26.230],
  ["M9", 15.660, 14.230], ["M9", 15.660, 20.230], ["M9", 15.660, 26.230], ["M9", 53.460, 14.230],
  ["M9", 53.460, 20.230], ["M9", 53.460, 26.230], ["M9", 56.160, 14.230], ["M9", 56.160, 20.230],
  ["M9", 56.160, 26.230], ["M9", 58.860, 14.230], ["M9", 58.860, 20.230], ["M9", 58.860, 26.230],
  ["M9", 61.560, 14.230], ["M9", 61.560, 20.230], ["M9", 61.560, 26.230], ["M9", 64.260, 14.230],
  ["M9", 64.260, 20.230], ["M9", 64.260, 26.230], ["M9", 66.960, 14.230], ["M9", 66.960, 20.230],
  ["M9", 66.960, 26.230], ["M9", 102.060, 14.230], ["M9", 102.060, 20.230], ["M9", 102.060, 26.230],
  ["M9", 104.760, 14.230], ["M9", 104.760, 20.230], ["M9", 104.760, 26.230], ["M9", 107.460, 14.230],
  ["M9", 107.460, 20.230], ["M9", 107.460, 26.230], ["M9", 110.160, 14.230], ["M9", 110.160, 20.230],
  ["M9", 110.160, 26.230], ["M9", 112.860, 14.230], ["M9", 112.860, 20.230], ["M9", 112.860, 26.230],
  ["M9", 115.560, 14.230], ["M9", 115.560, 20.230], ["M9", 115.560, 26.230], ["M9", 153.360, 14.230],
  ["M9", 153.360, 20.230], ["M9", 153.360, 26.230], ["M9", 156.060, 14.230], ["M9", 156.060, 20.230],
  ["M9", 156.060, 26.230], ["M9", 158.760, 14.230], ["M9", 158.760, 20.230], ["M9", 158.760, 26.230],
  ["M9", 161.460, 14.230], ["M9", 161.460, 20.230], ["M9", 161.460, 26.230], ["M9", 164.160, 14.230],
  ["M9", 164.160, 20.230], ["M9", 164.160, 26.230], ["M9", 166.860, 14.230], ["M9", 166.860, 20.230],
  ["M9", 166.860, 26.230], ["M9", 201.960, 14.230], ["M9", 201.960, 20.230], ["M9", 201.960, 26.230],
  ["M9", 204.660, 14.230], ["M9", 204.660, 20.230], ["M9", 204.660, 26.230], ["M9", 207.360, 14.230],
  ["M9", 207.360, 20.230], ["M9", 207.360, 26.230], ["M9", 210.060, 14.230], ["M9", 210.060, 20.230],
  ["M9", 210.060, 26.230], ["M9", 212.760, 14.230], ["M9", 212.760, 20.230], ["M9", 212.760, 26.230],
  ["M9", 215.460, 14.230], ["M9", 215.460, 20.230], ["M9", 215.460, 26.230], ["M9", 253.260, 14.230],
  ["M9", 253.260, 20.230], ["M9", 253.260, 26.230], ["M9", 255.960, 14.230], ["M9", 255.960, 20.230],
  ["M9", 255.960, 26.230], ["M9", 258.660, 14.230], ["M9", 258.660, 20.230], ["M9", 258.660, 26.230],
  ["M9", 261.360, 14.230], ["M9", 261.360, 20.230], ["M9", 261.360, 26.230], ["M9", 264.060, 14.230],
  ["M9", 264.060, 20.230], ["M9", 264.060, 26.230], ["M9", 266.760, 14.230], ["M9", 266.760, 20.230],
  ["M9", 266.760, 26.230], ["M9", 304.560, 14.230], ["M9", 304.560, 20.230], ["M9", 304.560, 26.230],
  ["M9", 307.260, 14.230], ["M9", 307.260, 20.230], ["M9", 307.260, 26.230], ["M9", 309.960, 14.230],
  ["M9", 309.960, 20.230], ["M9", 309.960, 26.230], ["M9", 312.660, 14.230], ["M9", 312.660, 20.230],
  ["M9", 312.660, 26.230], ["M9", 315.360, 14.230], ["M9", 315.360, 20.230], ["M9", 315.360, 26.230],
  ["M9", 4.860, 64.230], ["M9", 4.860, 70.230], ["M9", 4.860, 76.230], ["M9", 7.560, 64.230],
  ["M9", 7.560, 70.230], ["M9", 7.560, 76.230], ["M9", 10.260, 64.230], ["M9", 10.260, 70.230],
  ["M9", 10.260, 76.230], ["M9", 12.960, 64.230], ["M9", 12.960, 70.230], ["M9", 12.960, 76.230],
  ["M9", 15.660, 64.230], ["M9", 15.660, 70.230], ["M9", 15.660, 76.230], ["M9", 53.460, 64.230],
  ["M9", 53.460, 70.230], ["M9", 53.460, 76.230], ["M9", 56.160, 64.230], ["M9", 56.160, 70.230],
  ["M9", 56.160, 76.230], ["M9", 58.860, 64.230], ["M9", 58.860, 70.230], ["M9", 58.860, 76.230],
  ["M9", 61.560, 64.230], ["M9", 61.560, 70.230], ["M9", 61.560, 76.230], ["M9", 64.260, 64.230],
  ["M9", 64.260, 70.230], ["M9", 64.260, 76.230], ["M9", 66.960, 64.230], ["M9", 66.960, 70.230],
  ["M9", 66.960, 76.230], ["M9", 102.060, 64.230], ["M9", 102.060, 70.230], ["M9", 102.060, 76.230],
  ["M9", 104.760, 64.230], ["M9", 104.760, 70.230], ["M9", 104.760, 76.230], ["M9", 107.460, 64.230],
  ["M9", 107.460, 70.230], ["M9", 107.460, 76.230], ["M9", 110.160, 64.230], ["M9", 110.160, 70.230],
  ["M9", 110.160, 76.230], ["M9", 112.860, 64.230], ["M9", 112.860, 70.230], ["M9", 112.860, 76.230],
  ["M9", 115.560, 64.230], ["M9", 115.560, 70.230], ["M9", 115.560, 76.230], ["M9", 153.360, 64.230],
  ["M9", 153.360, 70.230], ["M9", 153.360, 76.230], ["M9", 156.060, 64.230], ["M9", 156.060, 70.230],
  ["M9", 156.060, 76.230], ["M9", 158.760, 64.230], ["M9", 158.760, 70.230], ["M9", 158.760, 76.230],
  ["M9", 161.460, 64.230], ["M9", 161.460, 70.230], ["M9", 161.460, 76.230], ["M9", 164.160, 64.230],
  ["M9", 164.160, 70.230], ["M9", 164.160, 76.230], ["M9", 166.860, 64.230], ["M9", 166.860, 70.230],
  ["M9", 166.860, 76.230], ["M9", 201.960, 64.230], ["M9", 201.960, 70.230], ["M9", 201.960, 76.230],
  ["M9", 204.660, 64.230], ["M9", 204.660, 70.230], ["M9", 204.660, 76.230], ["M9", 207.360, 64.230],
  ["M9", 207.360, 70.230], ["M9", 207.360, 76.230], ["M9", 210.060, 64.230], ["M9", 210.060, 70.230],
  ["M9", 210.060, 76.230], ["M9", 212.760, 64.230], ["M9", 212.760, 70.230], ["M9", 212.760, 76.230],
  ["M9", 215.460, 64.230], ["M9", 215.460, 70.230], ["M9", 215.460, 76.230], ["M9", 253.260, 64.230],
  ["M9", 253.260, 70.230], ["M9", 253.260, 76.230], ["M9", 255.960, 64.230], ["M9", 255.960, 70.230],
  ["M9", 255.960, 76.230], ["M9", 258.660, 64.230], ["M9", 258.660, 70.230], ["M9", 258.660, 76.230],
  ["M9", 261.360, 64.230], ["M9", 261.360, 70.230], ["M9", 261.360, 76.230], ["M9", 264.060, 64.230],
  ["M9", 264.060, 70.230], ["M9", 264.060, 76.230], ["M9", 266.760, 64.230], ["M9", 266.760, 70.230],
  ["M9", 266.760, 76.230], ["M9", 304.560, 64.230], ["M9", 304.560, 70.230], ["M9", 304.560, 76.230],
  ["M9", 307.260, 64.230], ["M9", 307.260, 70.230], ["M9", 307.260, 76.230], ["M9", 309.960, 64.230],
  ["M9", 309.960, 70.230], ["M9", 309.960, 76.230], ["M9", 312.660, 64.230], ["M9", 312.660, 70.230],
  ["M9", 312.660, 76.230], ["M9", 315.360, 64.230], ["M9", 315.360, 70.230], ["M9", 315.360, 76.230],
  ["M9", 4.860, 114.230], ["M9", 4.860, 120.230], ["M9", 4.860, 126.230], ["M9", 7.560, 114.230],
  ["M9", 7.560, 120.230], ["M9", 7.560, 126.230], ["M9", 10.260, 114.230], ["M9", 10.260, 120.230],
  ["M9", 10.260, 126.230], ["M9", 12.960, 114.230], ["M9", 12.960, 120.230], ["M9", 12.960, 126.230],
  ["M9", 15.660, 114.230], ["M9", 15.660, 120.230], ["M9", 15.660, 126.230], ["M9", 53.460, 114.230],
  ["M9", 53.460, 120.230], ["M9", 53.460, 126.230], ["M9", 56.160, 114.230], ["M9", 56.160, 120.230],
  ["M9", 56.160, 126.230], ["M9", 58.860, 114.230], ["M9", 58.860, 120.230], ["M9", 58.860, 126.230],
  ["M9", 61.560, 114.230], ["M9", 61.560, 120.230], ["M9", 61.560, 126.230], ["M9", 64.260, 114.230],
  ["M9", 64.260, 120.230], ["M9", 64.260, 126.230], ["M9", 66.960, 114.230], ["M9", 66.960, 120.230],
  ["M9", 66.960, 126.230], ["M9", 102.060, 114.230], ["M9", 102.060, 120.230], ["M9", 102.060, 126.230],
  ["M9", 104.760, 114.230], ["M9", 104.760, 120.230], ["M9", 104.760, 126.230], ["M9", 107.460, 114.230],
  ["M9", 107.460, 120.230], ["M9", 107.460, 126.230], ["M9", 110.160, 114.230], ["M9", 110.160, 120.230],
  ["M9", 110.160, 126.230], ["M9", 112.860, 114.230], ["M9", 112.860, 120.230], ["M9", 112.860, 126.230],
  ["M9", 115.560, 114.230], ["M9", 115.560, 120.230], ["M9", 115.560, 126.230], ["M9", 153.360, 114.230],
  ["M9", 153.360, 120.230], ["M9", 153.360, 126.230], ["M9", 156.060, 114.230], ["M9", 156.060, 120.230],
  ["M9", 156.060, 126.230], ["M9", 158.760, 114.230], ["M9", 158.760, 120.230], ["M9", 158.760, 126.230],
  ["M9", 161.460, 114.230], ["M9", 161.460, 120.230], ["M9", 161.460, 126.230], ["M9", 164.160, 114.230],
  ["M9", 164.160, 120.230], ["M9", 164.160, 126.230], ["M9", 166.860, 114.230], ["M9", 166.860, 120.230],
  ["M9", 166.860, 126.230], ["M9", 201.960, 114.230], ["M9", 201.960, 120.230], ["M9", 201.960, 126.230],
  ["M9", 204.660, 114.230], ["M9", 204.660, 120.230], ["M9", 204.660, 126.230], ["M9", 207.360, 114.230],
  ["M9", 207.360, 120.230], ["M9", 207.360, 126.230], ["M9", 210.060, 114.230], ["M9", 210.060, 120.230],
  ["M9", 210.060, 126.230], ["M9", 212.760, 114.230], ["M9", 212.760, 120.230], ["M9", 212.760, 126.230],
  ["M9", 215.460, 114.230], ["M9", 215.460, 120.230], ["M9", 215.460, 126.230], ["M9", 253.260, 114.230],
  ["M9", 253.260, 120.230], ["M9", 253.260, 126.230], ["M9", 255.960, 114.230], ["M9", 255.960, 120.230],
  ["M9", 255.960, 126.230], ["M9", 258.660, 114.230], ["M9", 258.660, 120.230], ["M9", 258.660, 126.230],
  ["M9", 261.360, 114.230], ["M9", 261.360, 120.230], ["M9", 261.360, 126.230], ["M9", 264.060, 114.230],
  ["M9", 264.060, 120.230], ["M9", 264.060, 126.230], ["M9", 266.760, 114.230], ["M9", 266.760, 120.230],
  ["M9", 266.760, 126.230], ["M9", 304.560, 114.230], ["M9", 304.560, 120.230], ["M9", 304.560, 126.230],
  ["M9", 307.260, 114.230], ["M9", 307.260, 120.230], ["M9", 307.260, 126.230], ["M9", 309.960, 114.230],
  ["M9", 309.960, 120.230], ["M9", 309.960, 126.230], ["M9", 312.660, 114.230], ["M9", 312.660, 120.230],
  ["M9", 312.660, 126.230], ["M9", 315.360, 114.230], ["M9", 315.360, 120.230], ["M9", 315.360, 126.230],
  ["M9", 4.860, 164.230], ["M9", 4.860, 170.230], ["M9", 4.860, 176.230], ["M9", 7.560, 164.230],
  ["M9", 7.560, 170.230], ["M9", 7.560, 176.230], ["M9", 10.260, 164.230], ["M9", 10.260, 170.230],
  ["M9", 10.260, 176.230], ["M9", 12.960, 164.230], ["M9", 12.960, 170.230], ["M9", 12.960, 176.230],
  ["M9", 15.660, 164.230], ["M9", 15.660, 170.230], ["M9", 15.660, 176.230], ["M9", 53.460, 164.230],
  ["M9", 53.460, 170.230], ["M9", 53.460, 176.230], ["M9", 56.160, 164.230], ["M9", 56.160, 170.230],
  ["M9", 56.160, 176.230], ["M9", 58.860, 164.230], ["M9", 58.860, 170.230], ["M9", 58.860, 176.230],
  ["M9", 61.560, 164.230], ["M9", 61.560, 170.230], ["M9", 61.560, 176.230], ["M9", 64.260, 164.230],
  ["M9", 64.260, 170.230], ["M9", 64.260, 176.230], ["M9", 66.960, 164.230], ["M9", 66.960, 170.230],
  ["M9", 66.960, 176.230], ["M9", 102.060, 164.230], ["M9", 102.060, 170.230], ["M9", 102.060, 176.230],
  ["M9", 104.760, 164.230], ["M9", 104.760, 170.230], ["M9", 104.760, 176.230], ["M9", 107.460, 164.230],
  ["M9", 107.460, 170.230], ["M9", 107.460, 176.230], ["M9", 110.160, 164.230], ["M9", 110.160, 170.230],
  ["M9", 110.160, 176.230], ["M9", 112.860, 164.230], ["M9", 112.860, 170.230], ["M9", 112.860, 176.230],
  ["M9", 115.560, 164.230], ["M9", 115.560, 170.230], ["M9", 115.560, 176.230], ["M9", 153.360, 164.230],
  ["M9", 153.360, 170.230], ["M9", 153.360, 176.230], ["M9", 156.060, 164.230], ["M9", 156.060, 170.230],
  ["M9", 156.060, 176.230], ["M9", 158.760, 164.230], ["M9", 158.760, 170.230], ["M9", 158.760, 176.230],
  ["M9", 161.460, 164.230], ["M9", 161.460, 170.230], ["M9", 161.460, 176.230], ["M9", 164.160, 164.230],
  ["M9", 164.160, 170.230], ["M9", 164.160, 176.230], ["M9", 166.860, 164.230], ["M9", 166.860, 170.230],
  ["M9", 166.860, 176.230], ["M9", 201.960, 164.230], ["M9", 201.960, 170.230], ["M9", 201.960, 176.230],
  ["M9", 204.660, 164.230], ["M9", 204.660, 170.230], ["M9", 204.660, 176.230], ["M9", 207.360, 164.230],
  ["M9", 207.360, 170.230], ["M9", 207.360, 176.230], ["M9", 210.060, 164.230], ["M9", 210.060, 170.230],
  ["M9", 210.060, 176.230], ["M9", 212.760, 164.230], ["M9", 212.760, 170.230], ["M9", 212.760, 176.230],
  ["M9", 215.460, 164.230], ["M9", 215.460, 170.230], ["M9", 215.460, 176.230], ["M9", 253.260, 164.230],
  ["M9", 253.260, 170.230], ["M9", 253.260, 176.230], ["M9", 255.960, 164.230], ["M9", 255.960, 170.230],
  ["M9", 255.960, 176.230], ["M9", 258.660, 164.230], ["M9", 258.660, 170.230], ["M9", 258.660, 176.230],
  ["M9", 261.360, 164.230], ["M9", 261.360, 170.230], ["M9", 261.360, 176.230], ["M9", 264.060, 164.230],
  ["M9", 264.060, 170.230], ["M9", 264.060, 176.230], ["M9", 266.760, 164.230], ["M9", 266.760, 170.230],
  ["M9", 266.760, 176.230], ["M9", 304.560, 164.230], ["M9", 304.560, 170.230], ["M9", 304.560, 176.230],
  ["M9", 307.260, 164.230], ["M9", 307.260, 170.230], ["M9", 307.260, 176.230], ["M9", 309.960, 164.230],
  ["M9", 309.960, 170.230], ["M9", 309.960, 176.230], ["M9", 312.660, 164.230], ["M9", 312.660, 170.230],
  ["M9", 312.660, 176.230], ["M9", 315.360, 164.230], ["M9", 315.360, 170.230], ["M9", 315.360, 176.230],
]
VSS = [
  ["M9", 27.810, 39.230], ["M9", 27.810, 45.230], ["M9", 27.810, 51.230], ["M9", 30.510, 39.230],
  ["M9", 30.510, 45.230], ["M9", 30.510, 51.230], ["M9", 33.210, 39.230], ["M9", 33.210, 45.230],
  ["M9", 33.210, 51.230], ["M9", 35.910, 39.230], ["M9", 35.910, 45.230], ["M9", 35.910, 51.230],
  ["M9", 38.610, 39.230], ["M9", 38.610, 45.230], ["M9", 38.610, 51.230], ["M9", 41.310, 39.230],
  ["M9", 41.310, 45.230], ["M9", 41.310, 51.230], ["M9", 79.110, 39.230], ["M9", 79.110, 45.230],
  ["M9", 79.110, 51.230], ["M9", 81.810, 39.230], ["M9", 81.810, 45.230], ["M9", 81.810, 51.230],
  ["M9", 84.510, 39.230], ["M9", 84.510, 45.230], ["M9", 84.510, 51.230], ["M9", 87.210, 39.230],
  ["M9", 87.210, 45.230], ["M9", 87.210, 51.230], ["M9", 89.910, 39.230], ["M9", 89.910, 45.230],
  ["M9", 89.910, 51.230], ["M9", 92.610, 39.230], ["M9", 92.610, 45.230], ["M9", 92.610, 51.230],
  ["M9", 127.710, 39.230], ["M9", 127.710, 45.230], ["M9", 127.710, 51.230], ["M9", 130.410, 39.230],
  ["M9", 130.410, 45.230], ["M9", 130.410, 51.230], ["M9", 133.110, 39.230], ["M9", 133.110, 45.230],
  ["M9", 133.110, 51.230], ["M9", 135.810, 39.230], ["M9", 135.810, 45.230], ["M9", 135.810, 51.230],
  ["M9", 138.510, 39.230], ["M9", 138.510, 45.230], ["M9", 138.510, 51.230], ["M9", 141.210, 39.230],
  ["M9", 141.210, 45.230], ["M9", 141.210, 51.230], ["M9", 179.010, 39.230], ["M9", 179.010, 45.230],
  ["M9", 179.010, 51.230], ["M9", 181.710, 39.230], ["M9", 181.710, 45.230], ["M9", 181.710, 51.230],
  ["M9", 184.410, 39.230], ["M9", 184.410, 45.230], ["M9", 184.410, 51.230], ["M9", 187.110, 39.230],
  ["M9", 187.110, 45.230], ["M9", 187.110, 51.230], ["M9", 189.810, 39.230], ["M9", 189.810, 45.230],
  ["M9", 189.810, 51.230], ["M9", 192.510, 39.230], ["M9", 192.510, 45.230], ["M9", 192.510, 51.230],
  ["M9", 227.610, 39.230], ["M9", 227.610, 45.230], ["M9", 227.610, 51.230], ["M9", 230.310, 39.230],
  ["M9", 230.310, 45.230], ["M9", 230.310, 51.230], ["M9", 233.010, 39.230], ["M9", 233.010, 45.230],
  ["M9", 233.010, 51.230], ["M9", 235.710, 39.230], ["M9", 235.710, 45.230], ["M9", 235.710, 51.230],
  ["M9", 238.410, 39.230], ["M9", 238.410, 45.230], ["M9", 238.410, 51.230], ["M9", 241.110, 39.230],
  ["M9", 241.110, 45.230], ["M9", 241.110, 51.230], ["M9", 278.910, 39.230], ["M9", 278.910, 45.230],
  ["M9", 278.910, 51.230], ["M9", 281.610, 39.230], ["M9", 281.610, 45.230], ["M9", 281.610, 51.230],
  ["M9", 284.310, 39.230], ["M9", 284.310, 45.230], ["M9", 284.310, 51.230], ["M9", 287.010, 39.230],
  ["M9", 287.010, 45.230], ["M9", 287.010, 51.230], ["M9", 289.710, 39.230], ["M9", 289.710, 45.230],
  ["M9", 289.710, 51.230], ["M9", 292.410, 39.230], ["M9", 292.410, 45.230], ["M9", 292.410, 51.230],
  ["M9", 327.510, 39.230], ["M9", 327.510, 45.230], ["M9", 327.510, 51.230], ["M9", 330.210, 39.230],
  ["M9", 330.210, 45.230], ["M9", 330.210, 51.230], ["M9", 332.910, 39.230], ["M9", 332.910, 45.230],
  ["M9", 332.910, 51.230], ["M9", 335.610, 39.230], ["M9", 335.610, 45.230], ["M9", 335.610, 51.230],
  ["M9", 338.310, 39.230], ["M9", 338.310, 45.230], ["M9", 338.310, 51.230], ["M9", 341.010, 39.230],
  ["M9", 341.010, 45.230], ["M9", 341.010, 51.230], ["M9", 27.810, 89.230], ["M9", 27.810, 95.230],
  ["M9", 27.810, 101.230], ["M9", 30.510, 89.230], ["M9", 30.510, 95.230], ["M9", 30.510, 101.230],
  ["M9", 33.210, 89.230], ["M9", 33.210, 95.230], ["M9", 33.210, 101.230], ["M9", 35.910, 89.230],
  ["M9", 35.910, 95.230], ["M9", 35.910, 101.230], ["M9", 38.610, 89.230], ["M9", 38.610, 95.230],
  ["M9", 38.610, 101.230], ["M9", 41.310, 89.230], ["M9", 41.310, 95.230], ["M9", 41.310, 101.230],
  ["M9", 79.110, 89.230], ["M9", 79.110, 95.230], ["M9", 79.110, 101.230], ["M9", 81.810, 89.230],
  ["M9", 81.810, 95.230], ["M9", 81.810, 101.230], ["M9", 84.510, 89.230], ["M9", 84.510, 95.230],
  ["M9", 84.510, 101.230], ["M9", 87.210, 89.230], ["M9", 87.210, 95.230], ["M9", 87.210, 101.230],
  ["M9", 89.910, 89.230], ["M9", 89.910, 95.230], ["M9", 89.910, 101.230], ["M9", 92.610, 89.230],
  ["M9", 92.610, 95.230], ["M9", 92.610, 101.230], ["M9", 127.710, 89.230], ["M9", 127.710, 95.230],
  ["M9", 127.710, 101.230], ["M9", 130.410, 89.230], ["M9", 130.410, 95.230], ["M9", 130.410, 101.230],
  ["M9", 133.110, 89.230], ["M9", 133.110, 95.230], ["M9", 133.110, 101.230], ["M9", 135.810, 89.230],
  ["M9", 135.810, 95.230], ["M9", 135.810, 101.230], ["M9", 138.510, 89.230], ["M9", 138.510, 95.230],
  ["M9", 138.510, 101.230], ["M9", 141.210, 89.230], ["M9", 141.210, 95.230], ["M9", 141.210, 101.230],
  ["M9", 179.010, 89.230], ["M9", 179.010, 95.230], ["M9", 179.010, 101.230], ["M9", 181.710, 89.230],
  ["M9", 181.710, 95.230], ["M9", 181.710, 101.230], ["M9", 184.410, 89.230], ["M9", 184.410, 95.230],
  ["M9", 184.410, 101.230], ["M9", 187.110, 89.230], ["M9", 187.110, 95.230], ["M9", 187.110, 101.230],
  ["M9", 189.810, 89.230], ["M9", 189.810, 95.230], ["M9", 189.810, 101.230], ["M9", 192.510, 89.230],
  ["M9", 192.510, 95.230], ["M9", 192.510, 101.230], ["M9", 227.610, 89.230], ["M9", 227.610, 95.230],
  ["M9", 227.610, 101.230], ["M9", 230.310, 89.230], ["M9", 230.310, 95.230], ["M9", 230.310, 101.230],
  ["M9", 233.010, 89.230], ["M9", 233.010, 95.230], ["M9", 233.010, 101.230], ["M9", 235.710, 89.230],
  ["M9", 235.710, 95.230], ["M9", 235.710, 101.230], ["M9", 238.410, 89.230], ["M9", 238.410, 95.230],
  ["M9", 238.410, 101.230], ["M9", 241.110, 89.230], ["M9", 241.110, 95.230], ["M9", 241.110, 101.230],
  ["M9", 278.910, 89.230], ["M9", 278.910, 95.230], ["M9", 278.910, 101.230], ["M9", 281.610, 89.230],
  ["M9", 281.610, 95.230], ["M9", 281.610, 101.230], ["M9", 284.310, 89.230], ["M9", 284.310, 95.230],
  ["M9", 284.310, 101.230], ["M9", 287.010, 89.230], ["M9", 287.010, 95.230], ["M9", 287.010, 101.230],
  ["M9", 289.710, 89.230], ["M9", 289.710, 95.230], ["M9", 289.710, 101.230], ["M9", 292.410, 89.230],
  ["M9", 292.410, 95.230], ["M9", 292.410, 101.230], ["M9", 327.510, 89.230], ["M9", 327.510, 95.230],
  ["M9", 327.510, 101.230], ["M9", 330.210, 89.230], ["M9", 330.210, 95.230], ["M9", 330.210, 101.230],
  ["M9", 332.910, 89.230], ["M9", 332.910, 95.230], ["M9", 332.910, 101.230], ["M9", 335.610, 89.230],
  ["M9", 335.610, 95.230], ["M9", 335.610, 101.230], ["M9", 338.310, 89.230], ["M9", 338.310, 95.230],
  ["M9", 338.310, 101.230], ["M9", 341.010, 89.230], ["M9", 341.010, 95.230], ["M9", 341.010, 101.230],
  ["M9", 27.810, 139.230], ["M9", 27.810, 145.230], ["M9", 27.810, 151.230], ["M9", 30.510, 139.230],
  ["M9", 30.510, 145.230], ["M9", 30.510, 151.230], ["M9", 33.210, 139.230], ["M9", 33.210, 145.230],
  ["M9", 33.210, 151.230], ["M9", 35.910, 139.230], ["M9", 35.910, 145.230], ["M9", 35.910, 151.230],
  ["M9", 38.610, 139.230], ["M9", 38.610, 145.230], ["M9", 38.610, 151.230], ["M9", 41.310, 139.230],
  ["M9", 41.310, 145.230], ["M9", 41.310, 151.230], ["M9", 79.110, 139.230], ["M9", 79.110, 145.230],
  ["M9", 79.110, 151.230], ["M9", 81.810, 139.230], ["M9", 81.810, 145.230], ["M9", 81.810, 151.230],
  ["M9", 84.510, 139.230], ["M9", 84.510, 145.230], ["M9", 84.510, 151.230], ["M9", 87.210, 139.230],
  ["M9", 87.210, 145.230], ["M9", 87.210, 151.230], ["M9", 89.910, 139.230], ["M9", 89.910, 145.230],
  ["M9", 89.910, 151.230], ["M9", 92.610, 139.230], ["M9", 92.610, 145.230], ["M9", 92.610, 151.230],
  ["M9", 127.710, 139.230], ["M9", 127.710, 145.230], ["M9", 127.710, 151.230], ["M9", 130.410, 139.230],
  ["M9", 130.410, 145.230], ["M9", 130.410, 151.230], ["M9", 133.110, 139.230], ["M9", 133.110, 145.230],
  ["M9", 133.110, 151.230], ["M9", 135.810, 139.230], ["M9", 135.810, 145.230], ["M9", 135.810, 151.230],
  ["M9", 138.510, 139.230], ["M9", 138.510, 145.230], ["M9", 138.510, 151.230], ["M9", 141.210, 139.230],
  ["M9", 141.210, 145.230], ["M9", 141.210, 151.230], ["M9", 179.010, 139.230], ["M9", 179.010, 145.230],
  ["M9", 179.010, 151.230], ["M9", 181.710, 139.230], ["M9", 181.710, 145.230], ["M9", 181.710, 151.230],
  ["M9", 184.410, 139.230], ["M9", 184.410, 145.230], ["M9", 184.410, 151.230], ["M9", 187.110, 139.230],
  ["M9", 187.110, 145.230], ["M9", 187.110, 151.230], ["M9", 189.810, 139.230], ["M9", 189.810, 145.230],
  ["M9", 189.810, 151.230], ["M9", 192.510, 139.230], ["M9", 192.510, 145.230], ["M9", 192.510, 151.230],
  ["M9", 227.610, 139.230], ["M9", 227.610, 145.230], ["M9", 227.610, 151.230], ["M9", 230.310, 139.230],
  ["M9", 230.310, 145.230], ["M9", 230.310, 151.230], ["M9", 233.010, 139.230], ["M9", 233.010, 145.230],
  ["M9", 233.010, 151.230], ["M9", 235.710, 139.230], ["M9", 235.710, 145.230], ["M9", 235.710, 151.230],
  ["M9", 238.410, 139.230], ["M9", 238.410, 145.230], ["M9", 238.410, 151.230], ["M9", 241.110, 139.230],
  ["M9", 241.110, 145.230], ["M9", 241.110, 151.230], ["M9", 278.910, 139.230], ["M9", 278.910, 145.230],
  ["M9", 278.910, 151.230], ["M9", 281.610, 139.230], ["M9", 281.610, 145.230], ["M9", 281.610, 151.230],
  ["M9", 284.310, 139.230], ["M9", 284.310, 145.230], ["M9", 284.310, 151.230], ["M9", 287.010, 139.230],
  ["M9", 287.010, 145.230], ["M9", 287.010, 151.230], ["M9", 289.710, 139.230], ["M9", 289.710, 145.230],
  ["M9", 289.710, 151.230], ["M9", 292.410, 139.230], ["M9", 292.410, 145.230], ["M9", 292.410, 151.230],
  ["M9", 327.510, 139.230], ["M9", 327.510, 145.230], ["M9", 327.510, 151.230], ["M9", 330.210, 139.230],
  ["M9", 330.210, 145.230], ["M9", 330.210, 151.230], ["M9", 332.910, 139.230], ["M9", 332.910, 145.230],
  ["M9", 332.910, 151.230], ["M9", 335.610, 139.230], ["M9", 335.610, 145.230], ["M9", 335.610, 151.230],
  ["M9", 338.310, 139.230], ["M9", 338.310, 145.230], ["M9", 338.310, 151.230], ["M9", 341.010, 139.230],
  ["M9", 341.010, 145.230], ["M9", 341.010, 151.230], ["M9", 27.810, 189.230], ["M9", 27.810, 195.230],
  ["M9", 27.810, 201.230], ["M9", 30.510, 189.230], ["M9", 30.510, 195.230], ["M9", 30.510, 201.230],
  ["M9", 33.210, 189.230], ["M9", 33.210, 195.230], ["M9", 33.210, 201.230], ["M9", 35.910, 189.230],
  ["M9", 35.910, 195.230], ["M9", 35.910, 201.230], ["M9", 38.610, 189.230], ["M9", 38.610, 195.230],
  ["M9", 38.610, 201.230], ["M9", 41.310, 189.230], ["M9", 41.310, 195.230], ["M9", 41.310, 201.230],
  ["M9", 79.110, 189.230], ["M9", 79.110, 195.230], ["M9", 79.110, 201.230], ["M9", 81.810, 189.230],
  ["M9", 81.810, 195.230], ["M9", 81.810, 201.230], ["M9", 84.510, 189.230], ["M9", 84.510, 195.230],
  ["M9", 84.510, 201.230], ["M9", 87.210, 189.230], ["M9", 87.210, 195.230], ["M9", 87.210, 201.230],
  ["M9", 89.910, 189.230], ["M9", 89.910, 195.230], ["M9", 89.910, 201.230], ["M9", 92.610, 189.230],
  ["M9", 92.610, 195.230], ["M9", 92.610, 201.230], ["M9", 127.710, 189.230], ["M9", 127.710, 195.230],
  ["M9", 127.710, 201.230], ["M9", 130.410, 189.230], ["M9", 130.410, 195.230], ["M9", 130.410, 201.230],
  ["M9", 133.110, 189.230], ["M9", 133.110, 195.230], ["M9", 133.110, 201.230], ["M9", 135.810, 189.230],
  ["M9", 135.810, 195.230], ["M9", 135.810, 201.230], ["M9", 138.510, 189.230], ["M9", 138.510, 195.230],
  ["M9", 138.510, 201.230], ["M9", 141.210, 189.230], ["M9", 141.210, 195.230], ["M9", 141.210, 201.230],
  ["M9", 179.010, 189.230], ["M9", 179.010, 195.230], ["M9", 179.010, 201.230], ["M9", 181.710, 189.230],
  ["M9", 181.710, 195.230], ["M9", 181.710, 201.230], ["M9", 184.410, 189.230], ["M9", 184.410, 195.230],
  ["M9", 184.410, 201.230], ["M9", 187.110, 189.230], ["M9", 187.110, 195.230], ["M9", 187.110, 201.230],
  ["M9", 189.810, 189.230], ["M9", 189.810, 195.230], ["M9", 189.810, 201.230], ["M9", 192.510, 189.230],
  ["M9", 192.510, 195.230], ["M9", 192.510, 201.230], ["M9", 227.610, 189.230], ["M9", 227.610, 195.230],
  ["M9", 227.610, 201.230], ["M9", 230.310, 189.230], ["M9", 230.310, 195.230], ["M9", 230.310, 201.230],
  ["M9", 233.010, 189.230], ["M9", 233.010, 195.230], ["M9", 233.010, 201.230], ["M9", 235.710, 189.230],
  ["M9", 235.710, 195.230], ["M9", 235.710, 201.230], ["M9", 238.410, 189.230], ["M9", 238.410, 195.230],
  ["M9", 238.410, 201.230], ["M9", 241.110, 189.230], ["M9", 241.110, 195.230], ["M9", 241.110, 201.230],
  ["M9", 278.910, 189.230], ["M9", 278.910, 195.230], ["M9", 278.910, 201.230], ["M9", 281.610, 189.230],
  ["M9", 281.610, 195.230], ["M9", 281.610, 201.230], ["M9", 284.310, 189.230], ["M9", 284.310, 195.230],
  ["M9", 284.310, 201.230], ["M9", 287.010, 189.230], ["M9", 287.010, 195.230], ["M9", 287.010, 201.230],
  ["M9", 289.710, 189.230], ["M9", 289.710, 195.230], ["M9", 289.710, 201.230], ["M9", 292.410, 189.230],
  ["M9", 292.410, 195.230], ["M9", 292.410, 201.230], ["M9", 327.510, 189.230], ["M9", 327.510, 195.230],
  ["M9", 327.510, 201.230], ["M9", 330.210, 189.230], ["M9", 330.210, 195.230], ["M9", 330.210, 201.230],
  ["M9", 332.910, 189.230], ["M9", 332.910, 195.230], ["M9", 332.910, 201.230], ["M9", 335.610, 189.230],
  ["M9", 335.610, 195.230], ["M9", 335.610, 201.230], ["M9", 338.310, 189.230], ["M9", 338.310, 195.230],
  ["M9", 338.310, 201.230], ["M9", 341.010, 189.230], ["M9", 341.010, 195.230], ["M9", 341.010, 201.230],
]
