include = "signoff/fmc.limits.toml"
design = "design.json"

# The build folder of the layout to judge (signoff run ... -D build=build/other)
[vars]
build = "build/fmc"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["flow/fmc/fmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fmc/fmc_shift.sdc"]

# SRAMs
# The kit ships no model for the two fakeram7 macros.
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macro/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macro/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains are stitched after placement"

# The clock gates open on scan_en, and every reset is synchronous behind its synchronizer, so
# test mode needs no control in this revision. scan_mode stays a port for the chip's test
# controller.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "test-mode input with no function in this revision: clock gates open on scan_en and resets are synchronous"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_ready", "u_reset.core_ready_in_mgmt", "u_reset.mgmt_ready", "u_reset.mgmt_ready_in_core"]
reason = "each synchronized reset is passed to the other domain and back as an acknowledge, through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_drn.u_message_fifo.read_gray", "u_drn.u_message_fifo.u_write_sync.d", "u_drn.u_record_fifo.read_gray", "u_drn.u_record_fifo.u_write_sync.d", "u_ring.u_command_fifo.read_gray", "u_ring.u_command_fifo.u_write_sync.d"]
reason = "Gray-coded FIFO pointers; synthesis names each write pointer register after the synchronizer input that it drives"

[[crossing]]
scheme = "qualified"
from = ["u_drn.u_record_fifo.g_entry[*].entry_data", "u_drn.u_message_fifo.g_entry[*].entry_data", "u_ring.u_command_fifo.g_entry[*].entry_data"]
reason = "FIFO entries, read only once the synchronized write pointer has passed them"

# Bumps: each rail every 50 um, fed on the M9 straps under its 16 um pad
[power]
sources.VDD = [
  ["M9", 24.160, 25.0], ["M9", 32.160, 25.0], ["M9", 72.160, 25.0], ["M9", 80.160, 25.0],
  ["M9", 120.160, 25.0], ["M9", 128.160, 25.0], ["M9", 168.160, 25.0], ["M9", 176.160, 25.0],
  ["M9", 24.160, 75.0], ["M9", 32.160, 75.0], ["M9", 72.160, 75.0], ["M9", 80.160, 75.0],
  ["M9", 120.160, 75.0], ["M9", 128.160, 75.0], ["M9", 168.160, 75.0], ["M9", 176.160, 75.0],
  ["M9", 24.160, 125.0], ["M9", 32.160, 125.0], ["M9", 72.160, 125.0], ["M9", 80.160, 125.0],
  ["M9", 120.160, 125.0], ["M9", 128.160, 125.0], ["M9", 168.160, 125.0], ["M9", 176.160, 125.0],
  ["M9", 24.160, 175.0], ["M9", 32.160, 175.0], ["M9", 72.160, 175.0], ["M9", 80.160, 175.0],
  ["M9", 120.160, 175.0], ["M9", 128.160, 175.0], ["M9", 168.160, 175.0], ["M9", 176.160, 175.0],
  ["M9", 24.160, 225.0], ["M9", 32.160, 225.0], ["M9", 72.160, 225.0], ["M9", 80.160, 225.0],
  ["M9", 120.160, 225.0], ["M9", 128.160, 225.0], ["M9", 168.160, 225.0], ["M9", 176.160, 225.0],
  ["M9", 24.160, 275.0], ["M9", 32.160, 275.0], ["M9", 72.160, 275.0], ["M9", 80.160, 275.0],
  ["M9", 120.160, 275.0], ["M9", 128.160, 275.0], ["M9", 168.160, 275.0], ["M9", 176.160, 275.0],
]
sources.VSS = [
  ["M9", 44.160, 50.0], ["M9", 52.160, 50.0], ["M9", 92.160, 50.0], ["M9", 100.160, 50.0],
  ["M9", 148.160, 50.0], ["M9", 156.160, 50.0], ["M9", 196.160, 50.0], ["M9", 204.160, 50.0],
  ["M9", 44.160, 100.0], ["M9", 52.160, 100.0], ["M9", 92.160, 100.0], ["M9", 100.160, 100.0],
  ["M9", 148.160, 100.0], ["M9", 156.160, 100.0], ["M9", 196.160, 100.0], ["M9", 204.160, 100.0],
  ["M9", 44.160, 150.0], ["M9", 52.160, 150.0], ["M9", 92.160, 150.0], ["M9", 100.160, 150.0],
  ["M9", 148.160, 150.0], ["M9", 156.160, 150.0], ["M9", 196.160, 150.0], ["M9", 204.160, 150.0],
  ["M9", 44.160, 200.0], ["M9", 52.160, 200.0], ["M9", 92.160, 200.0], ["M9", 100.160, 200.0],
  ["M9", 148.160, 200.0], ["M9", 156.160, 200.0], ["M9", 196.160, 200.0], ["M9", 204.160, 200.0],
  ["M9", 44.160, 250.0], ["M9", 52.160, 250.0], ["M9", 92.160, 250.0], ["M9", 100.160, 250.0],
  ["M9", 148.160, 250.0], ["M9", 156.160, 250.0], ["M9", 196.160, 250.0], ["M9", 204.160, 250.0],
]
