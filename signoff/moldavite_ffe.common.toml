[[mode]]
name = "func"
sdc = ["constraints/moldavite_ffe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moldavite_ffe/shift.sdc"]

[[macro]]
name = "ffe_tile"
lef = "$tile_views/ffe_tile.lef"
gds = "$tile_views/ffe_tile.gds"
lib = { slow = "$tile_views/ffe_tile_slow.lib", typical = "$tile_views/ffe_tile_typical.lib", fast = "$tile_views/ffe_tile_fast.lib" }
report = "build/signoff-tile-full/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by placement"

# UNREAD INPUTS
# The control port takes word-aligned byte addresses, and its widest register holds
# 11 bits.
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]",
  "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]",
  "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
  "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "bits 1 and 0 of the byte address and bits 31 to 11 of the write data are ignored, as the interface states"

# POWER
# The top is fed at its bumps, each rail's about 50 um apart over its M9 straps, at five
# points along each strap under a 16 um pad, 40 bumps a rail. The points are written by
# scripts/bump_sources.py from the top's grid.
[power]
sources.VDD = [
  ["M9", 10.280, 17.000],
  ["M9", 10.280, 21.000],
  ["M9", 10.280, 25.000],
  ["M9", 10.280, 29.000],
  ["M9", 10.280, 33.000],
  ["M9", 10.280, 67.000],
  ["M9", 10.280, 71.000],
  ["M9", 10.280, 75.000],
  ["M9", 10.280, 79.000],
  ["M9", 10.280, 83.000],
  ["M9", 10.280, 117.000],
  ["M9", 10.280, 121.000],
  ["M9", 10.280, 125.000],
  ["M9", 10.280, 129.000],
  ["M9", 10.280, 133.000],
  ["M9", 10.280, 167.000],
  ["M9", 10.280, 171.000],
  ["M9", 10.280, 175.000],
  ["M9", 10.280, 179.000],
  ["M9", 10.280, 183.000],
  ["M9", 10.280, 217.000],
  ["M9", 10.280, 221.000],
  ["M9", 10.280, 225.000],
  ["M9", 10.280, 229.000],
  ["M9", 10.280, 233.000],
  ["M9", 10.280, 267.000],
  ["M9", 10.280, 271.000],
  ["M9", 10.280, 275.000],
  ["M9", 10.280, 279.000],
  ["M9", 10.280, 283.000],
  ["M9", 10.280, 317.000],
  ["M9", 10.280, 321.000],
  ["M9", 10.280, 325.000],
  ["M9", 10.280, 329.000],
  ["M9", 10.280, 333.000],
  ["M9", 10.280, 367.000],
  ["M9", 10.280, 371.000],
  ["M9", 10.280, 375.000],
  ["M9", 10.280, 379.000],
  ["M9", 10.280, 383.000],
  ["M9", 53.480, 17.000],
  ["M9", 53.480, 21.000],
  ["M9", 53.480, 25.000],
  ["M9", 53.480, 29.000],
  ["M9", 53.480, 33.000],
  ["M9", 53.480, 67.000],
  ["M9", 53.480, 71.000],
  ["M9", 53.480, 75.000],
  ["M9", 53.480, 79.000],
  ["M9", 53.480, 83.000],
  ["M9", 53.480, 117.000],
  ["M9", 53.480, 121.000],
  ["M9", 53.480, 125.000],
  ["M9", 53.480, 129.000],
  ["M9", 53.480, 133.000],
  ["M9", 53.480, 167.000],
  ["M9", 53.480, 171.000],
  ["M9", 53.480, 175.000],
  ["M9", 53.480, 179.000],
  ["M9", 53.480, 183.000],
  ["M9", 53.480, 217.000],
  ["M9", 53.480, 221.000],
  ["M9", 53.480, 225.000],
  ["M9", 53.480, 229.000],
  ["M9", 53.480, 233.000],
  ["M9", 53.480, 267.000],
  ["M9", 53.480, 271.000],
  ["M9", 53.480, 275.000],
  ["M9", 53.480, 279.000],
  ["M9", 53.480, 283.000],
  ["M9", 53.480, 317.000],
  ["M9", 53.480, 321.000],
  ["M9", 53.480, 325.000],
  ["M9", 53.480, 329.000],
  ["M9", 53.480, 333.000],
  ["M9", 53.480, 367.000],
  ["M9", 53.480, 371.000],
  ["M9", 53.480, 375.000],
  ["M9", 53.480, 379.000],
  ["M9", 53.480, 383.000],
  ["M9", 96.680, 17.000],
  ["M9", 96.680, 21.000],
  ["M9", 96.680, 25.000],
  ["M9", 96.680, 29.000],
  ["M9", 96.680, 33.000],
  ["M9", 96.680, 67.000],
  ["M9", 96.680, 71.000],
  ["M9", 96.680, 75.000],
  ["M9", 96.680, 79.000],
  ["M9", 96.680, 83.000],
  ["M9", 96.680, 117.000],
  ["M9", 96.680, 121.000],
  ["M9", 96.680, 125.000],
  ["M9", 96.680, 129.000],
  ["M9", 96.680, 133.000],
  ["M9", 96.680, 167.000],
  ["M9", 96.680, 171.000],
  ["M9", 96.680, 175.000],
  ["M9", 96.680, 179.000],
  ["M9", 96.680, 183.000],
  ["M9", 96.680, 217.000],
  ["M9", 96.680, 221.000],
  ["M9", 96.680, 225.000],
  ["M9", 96.680, 229.000],
  ["M9", 96.680, 233.000],
  ["M9", 96.680, 267.000],
  ["M9", 96.680, 271.000],
  ["M9", 96.680, 275.000],
  ["M9", 96.680, 279.000],
  ["M9", 96.680, 283.000],
  ["M9", 96.680, 317.000],
  ["M9", 96.680, 321.000],
  ["M9", 96.680, 325.000],
  ["M9", 96.680, 329.000],
  ["M9", 96.680, 333.000],
  ["M9", 96.680, 367.000],
  ["M9", 96.680, 371.000],
  ["M9", 96.680, 375.000],
  ["M9", 96.680, 379.000],
  ["M9", 96.680, 383.000],
  ["M9", 139.880, 17.000],
  ["M9", 139.880, 21.000],
  ["M9", 139.880, 25.000],
  ["M9", 139.880, 29.000],
  ["M9", 139.880, 33.000],
  ["M9", 139.880, 67.000],
  ["M9", 139.880, 71.000],
  ["M9", 139.880, 75.000],
  ["M9", 139.880, 79.000],
  ["M9", 139.880, 83.000],
  ["M9", 139.880, 117.000],
  ["M9", 139.880, 121.000],
  ["M9", 139.880, 125.000],
  ["M9", 139.880, 129.000],
  ["M9", 139.880, 133.000],
  ["M9", 139.880, 167.000],
  ["M9", 139.880, 171.000],
  ["M9", 139.880, 175.000],
  ["M9", 139.880, 179.000],
  ["M9", 139.880, 183.000],
  ["M9", 139.880, 217.000],
  ["M9", 139.880, 221.000],
  ["M9", 139.880, 225.000],
  ["M9", 139.880, 229.000],
  ["M9", 139.880, 233.000],
  ["M9", 139.880, 267.000],
  ["M9", 139.880, 271.000],
  ["M9", 139.880, 275.000],
  ["M9", 139.880, 279.000],
  ["M9", 139.880, 283.000],
  ["M9", 139.880, 317.000],
  ["M9", 139.880, 321.000],
  ["M9", 139.880, 325.000],
  ["M9", 139.880, 329.000],
  ["M9", 139.880, 333.000],
  ["M9", 139.880, 367.000],
  ["M9", 139.880, 371.000],
  ["M9", 139.880, 375.000],
  ["M9", 139.880, 379.000],
  ["M9", 139.880, 383.000],
  ["M9", 183.080, 17.000],
  ["M9", 183.080, 21.000],
  ["M9", 183.080, 25.000],
  ["M9", 183.080, 29.000],
  ["M9", 183.080, 33.000],
  ["M9", 183.080, 67.000],
  ["M9", 183.080, 71.000],
  ["M9", 183.080, 75.000],
  ["M9", 183.080, 79.000],
  ["M9", 183.080, 83.000],
  ["M9", 183.080, 117.000],
  ["M9", 183.080, 121.000],
  ["M9", 183.080, 125.000],
  ["M9", 183.080, 129.000],
  ["M9", 183.080, 133.000],
  ["M9", 183.080, 167.000],
  ["M9", 183.080, 171.000],
  ["M9", 183.080, 175.000],
  ["M9", 183.080, 179.000],
  ["M9", 183.080, 183.000],
  ["M9", 183.080, 217.000],
  ["M9", 183.080, 221.000],
  ["M9", 183.080, 225.000],
  ["M9", 183.080, 229.000],
  ["M9", 183.080, 233.000],
  ["M9", 183.080, 267.000],
  ["M9", 183.080, 271.000],
  ["M9", 183.080, 275.000],
  ["M9", 183.080, 279.000],
  ["M9", 183.080, 283.000],
  ["M9", 183.080, 317.000],
  ["M9", 183.080, 321.000],
  ["M9", 183.080, 325.000],
  ["M9", 183.080, 329.000],
  ["M9", 183.080, 333.000],
  ["M9", 183.080, 367.000],
  ["M9", 183.080, 371.000],
  ["M9", 183.080, 375.000],
  ["M9", 183.080, 379.000],
  ["M9", 183.080, 383.000],
]
sources.VSS = [
  ["M9", 7.080, 42.000],
  ["M9", 7.080, 46.000],
  ["M9", 7.080, 50.000],
  ["M9", 7.080, 54.000],
  ["M9", 7.080, 58.000],
  ["M9", 7.080, 92.000],
  ["M9", 7.080, 96.000],
  ["M9", 7.080, 100.000],
  ["M9", 7.080, 104.000],
  ["M9", 7.080, 108.000],
  ["M9", 7.080, 142.000],
  ["M9", 7.080, 146.000],
  ["M9", 7.080, 150.000],
  ["M9", 7.080, 154.000],
  ["M9", 7.080, 158.000],
  ["M9", 7.080, 192.000],
  ["M9", 7.080, 196.000],
  ["M9", 7.080, 200.000],
  ["M9", 7.080, 204.000],
  ["M9", 7.080, 208.000],
  ["M9", 7.080, 242.000],
  ["M9", 7.080, 246.000],
  ["M9", 7.080, 250.000],
  ["M9", 7.080, 254.000],
  ["M9", 7.080, 258.000],
  ["M9", 7.080, 292.000],
  ["M9", 7.080, 296.000],
  ["M9", 7.080, 300.000],
  ["M9", 7.080, 304.000],
  ["M9", 7.080, 308.000],
  ["M9", 7.080, 342.000],
  ["M9", 7.080, 346.000],
  ["M9", 7.080, 350.000],
  ["M9", 7.080, 354.000],
  ["M9", 7.080, 358.000],
  ["M9", 7.080, 392.000],
  ["M9", 7.080, 396.000],
  ["M9", 7.080, 400.000],
  ["M9", 50.280, 42.000],
  ["M9", 50.280, 46.000],
  ["M9", 50.280, 50.000],
  ["M9", 50.280, 54.000],
  ["M9", 50.280, 58.000],
  ["M9", 50.280, 92.000],
  ["M9", 50.280, 96.000],
  ["M9", 50.280, 100.000],
  ["M9", 50.280, 104.000],
  ["M9", 50.280, 108.000],
  ["M9", 50.280, 142.000],
  ["M9", 50.280, 146.000],
  ["M9", 50.280, 150.000],
  ["M9", 50.280, 154.000],
  ["M9", 50.280, 158.000],
  ["M9", 50.280, 192.000],
  ["M9", 50.280, 196.000],
  ["M9", 50.280, 200.000],
  ["M9", 50.280, 204.000],
  ["M9", 50.280, 208.000],
  ["M9", 50.280, 242.000],
  ["M9", 50.280, 246.000],
  ["M9", 50.280, 250.000],
  ["M9", 50.280, 254.000],
  ["M9", 50.280, 258.000],
  ["M9", 50.280, 292.000],
  ["M9", 50.280, 296.000],
  ["M9", 50.280, 300.000],
  ["M9", 50.280, 304.000],
  ["M9", 50.280, 308.000],
  ["M9", 50.280, 342.000],
  ["M9", 50.280, 346.000],
  ["M9", 50.280, 350.000],
  ["M9", 50.280, 354.000],
  ["M9", 50.280, 358.000],
  ["M9", 50.280, 392.000],
  ["M9", 50.280, 396.000],
  ["M9", 50.280, 400.000],
  ["M9", 93.480, 42.000],
  ["M9", 93.480, 46.000],
  ["M9", 93.480, 50.000],
  ["M9", 93.480, 54.000],
  ["M9", 93.480, 58.000],
  ["M9", 93.480, 92.000],
  ["M9", 93.480, 96.000],
  ["M9", 93.480, 100.000],
  ["M9", 93.480, 104.000],
  ["M9", 93.480, 108.000],
  ["M9", 93.480, 142.000],
  ["M9", 93.480, 146.000],
  ["M9", 93.480, 150.000],
  ["M9", 93.480, 154.000],
  ["M9", 93.480, 158.000],
  ["M9", 93.480, 192.000],
  ["M9", 93.480, 196.000],
  ["M9", 93.480, 200.000],
  ["M9", 93.480, 204.000],
  ["M9", 93.480, 208.000],
  ["M9", 93.480, 242.000],
  ["M9", 93.480, 246.000],
  ["M9", 93.480, 250.000],
  ["M9", 93.480, 254.000],
  ["M9", 93.480, 258.000],
  ["M9", 93.480, 292.000],
  ["M9", 93.480, 296.000],
  ["M9", 93.480, 300.000],
  ["M9", 93.480, 304.000],
  ["M9", 93.480, 308.000],
  ["M9", 93.480, 342.000],
  ["M9", 93.480, 346.000],
  ["M9", 93.480, 350.000],
  ["M9", 93.480, 354.000],
  ["M9", 93.480, 358.000],
  ["M9", 93.480, 392.000],
  ["M9", 93.480, 396.000],
  ["M9", 93.480, 400.000],
  ["M9", 136.680, 42.000],
  ["M9", 136.680, 46.000],
  ["M9", 136.680, 50.000],
  ["M9", 136.680, 54.000],
  ["M9", 136.680, 58.000],
  ["M9", 136.680, 92.000],
  ["M9", 136.680, 96.000],
  ["M9", 136.680, 100.000],
  ["M9", 136.680, 104.000],
  ["M9", 136.680, 108.000],
  ["M9", 136.680, 142.000],
  ["M9", 136.680, 146.000],
  ["M9", 136.680, 150.000],
  ["M9", 136.680, 154.000],
  ["M9", 136.680, 158.000],
  ["M9", 136.680, 192.000],
  ["M9", 136.680, 196.000],
  ["M9", 136.680, 200.000],
  ["M9", 136.680, 204.000],
  ["M9", 136.680, 208.000],
  ["M9", 136.680, 242.000],
  ["M9", 136.680, 246.000],
  ["M9", 136.680, 250.000],
  ["M9", 136.680, 254.000],
  ["M9", 136.680, 258.000],
  ["M9", 136.680, 292.000],
  ["M9", 136.680, 296.000],
  ["M9", 136.680, 300.000],
  ["M9", 136.680, 304.000],
  ["M9", 136.680, 308.000],
  ["M9", 136.680, 342.000],
  ["M9", 136.680, 346.000],
  ["M9", 136.680, 350.000],
  ["M9", 136.680, 354.000],
  ["M9", 136.680, 358.000],
  ["M9", 136.680, 392.000],
  ["M9", 136.680, 396.000],
  ["M9", 136.680, 400.000],
  ["M9", 179.880, 42.000],
  ["M9", 179.880, 46.000],
  ["M9", 179.880, 50.000],
  ["M9", 179.880, 54.000],
  ["M9", 179.880, 58.000],
  ["M9", 179.880, 92.000],
  ["M9", 179.880, 96.000],
  ["M9", 179.880, 100.000],
  ["M9", 179.880, 104.000],
  ["M9", 179.880, 108.000],
  ["M9", 179.880, 142.000],
  ["M9", 179.880, 146.000],
  ["M9", 179.880, 150.000],
  ["M9", 179.880, 154.000],
  ["M9", 179.880, 158.000],
  ["M9", 179.880, 192.000],
  ["M9", 179.880, 196.000],
  ["M9", 179.880, 200.000],
  ["M9", 179.880, 204.000],
  ["M9", 179.880, 208.000],
  ["M9", 179.880, 242.000],
  ["M9", 179.880, 246.000],
  ["M9", 179.880, 250.000],
  ["M9", 179.880, 254.000],
  ["M9", 179.880, 258.000],
  ["M9", 179.880, 292.000],
  ["M9", 179.880, 296.000],
  ["M9", 179.880, 300.000],
  ["M9", 179.880, 304.000],
  ["M9", 179.880, 308.000],
  ["M9", 179.880, 342.000],
  ["M9", 179.880, 346.000],
  ["M9", 179.880, 350.000],
  ["M9", 179.880, 354.000],
  ["M9", 179.880, 358.000],
  ["M9", 179.880, 392.000],
  ["M9", 179.880, 396.000],
  ["M9", 179.880, 400.000],
]

# CROSSINGS
# Each ffe_sync takes one level from the other domain: the request and acknowledge of
# the four handshakes, the sticky core-reset flag, the capture busy status and the
# synchronized core reset, which the control side reads as a status.
[[crossing]]
scheme = "synchroniser"
from = ["u_commit_handshake.request_q", "u_capture_handshake.request_q", "u_clear_handshake.request_q",
  "u_read_handshake.request_q", "u_commit_handshake.ack_q", "u_capture_handshake.ack_q",
  "u_clear_handshake.ack_q", "u_read_handshake.ack_q", "core_reset_flag", "u_capture.busy",
  "u_core_reset_sync.stage[1]"]
reason = "levels of the four-phase handshakes and core status, each into a two-stage ffe_sync of the other domain"

# The shadow set is written before the commit request rises and held until its
# acknowledge returns. The core loads it into the digit selects and the staged
# thresholds and levels only in the cycle that its synchronized request takes the
# commit.
[[crossing]]
scheme = "qualified"
from = ["u_regs.g_coeff[*].coeff_q", "u_regs.g_threshold[*].threshold_q", "u_regs.g_level[*].level_q"]
reason = "shadow set held through the commit handshake, sampled on the synchronized commit request"

# The read address and SRAM select are held from the read request until its
# acknowledge, and the core latches them when its synchronized request takes the read.
[[crossing]]
scheme = "qualified"
from = ["u_regs.capture_read_address", "u_regs.capture_read_ram"]
reason = "read address and SRAM select held through the read handshake, latched on the synchronized read request"

# The read word stays in the core's holding register until the next read, and the
# control side loads it only after it sees the synchronized acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_capture.read_data"]
to = ["u_regs.capture_data_q"]
reason = "read holding register held until the next read, loaded on the synchronized read acknowledge"

# RESETS
# Both resets are asserted asynchronously at the pins and released through
# ffe_reset_sync. In shift mode scan_mode holds both synchronized resets released, so
# the pins reach no flop while a chain shifts.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, released through ffe_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode holds both synchronized resets released in shift mode"

# RELEASE 1.1 POWER GOALS
# Power on the workload run at TT, with the SRAMs counted as in release 1.0 (their
# Liberty power plus the 5 mW a macro that the IR analysis plans for).
[[goal]]
figure = "power_mw"
max = 141.0

# The top's own cells are recorded here and held to 17.0 mW by the power breakdown
# (make power-breakdown-top), which also counts the hold buffers.
[[goal]]
figure = "own_cells_power_mw"
value = "power_mw - macro_power_mw"

[[goal]]
figure = "clock_power_mw"
max = 5.5
