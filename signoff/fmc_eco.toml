include = "signoff/fmc_eco.limits.toml"
design = "design.json"

# The ECO's build folder and the routed base that it starts from
[vars]
build = "build/fmc_eco"
base = "build/fmc"

# Equivalence is proved against the frozen base netlist.
[files]
synth = "$base/final.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# The base's clock tree, logic, ports, pins and outline stay. Placement is not kept, because the
# ECO may move up to 2% of the cells, which the goals count.
[frozen]
start = "$base/final.odb"
keep = ["clock_tree", "logic", "ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["eco/fmc_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/fmc_eco_shift.sdc"]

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
stage = "synthesis"
reason = "the reference netlist is the base's final netlist, which already holds the scan flops and chains"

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

# Bumps: 16 um pads in eight columns, each rail every 50 um in its own column, with both rails'
# columns reaching the north and south edges. Each pad feeds the two M9 straps of its rail under it.
[power]
sources.VDD = [
  ["M9", 16.160, 25.0], ["M9", 24.160, 25.0], ["M9", 112.160, 25.0], ["M9", 120.160, 25.0],
  ["M9", 88.160, 50.0], ["M9", 96.160, 50.0], ["M9", 184.160, 50.0], ["M9", 192.160, 50.0],
  ["M9", 16.160, 75.0], ["M9", 24.160, 75.0], ["M9", 112.160, 75.0], ["M9", 120.160, 75.0],
  ["M9", 88.160, 100.0], ["M9", 96.160, 100.0], ["M9", 184.160, 100.0], ["M9", 192.160, 100.0],
  ["M9", 16.160, 125.0], ["M9", 24.160, 125.0], ["M9", 112.160, 125.0], ["M9", 120.160, 125.0],
  ["M9", 88.160, 150.0], ["M9", 96.160, 150.0], ["M9", 184.160, 150.0], ["M9", 192.160, 150.0],
  ["M9", 16.160, 175.0], ["M9", 24.160, 175.0], ["M9", 112.160, 175.0], ["M9", 120.160, 175.0],
  ["M9", 88.160, 200.0], ["M9", 96.160, 200.0], ["M9", 184.160, 200.0], ["M9", 192.160, 200.0],
  ["M9", 16.160, 225.0], ["M9", 24.160, 225.0], ["M9", 112.160, 225.0], ["M9", 120.160, 225.0],
  ["M9", 88.160, 250.0], ["M9", 96.160, 250.0], ["M9", 184.160, 250.0], ["M9", 192.160, 250.0],
  ["M9", 16.160, 275.0], ["M9", 24.160, 275.0], ["M9", 112.160, 275.0], ["M9", 120.160, 275.0],
]
sources.VSS = [
  ["M9", 60.160, 25.0], ["M9", 68.160, 25.0], ["M9", 156.160, 25.0], ["M9", 164.160, 25.0],
  ["M9", 36.160, 50.0], ["M9", 44.160, 50.0], ["M9", 132.160, 50.0], ["M9", 140.160, 50.0],
  ["M9", 60.160, 75.0], ["M9", 68.160, 75.0], ["M9", 156.160, 75.0], ["M9", 164.160, 75.0],
  ["M9", 36.160, 100.0], ["M9", 44.160, 100.0], ["M9", 132.160, 100.0], ["M9", 140.160, 100.0],
  ["M9", 60.160, 125.0], ["M9", 68.160, 125.0], ["M9", 156.160, 125.0], ["M9", 164.160, 125.0],
  ["M9", 36.160, 150.0], ["M9", 44.160, 150.0], ["M9", 132.160, 150.0], ["M9", 140.160, 150.0],
  ["M9", 60.160, 175.0], ["M9", 68.160, 175.0], ["M9", 156.160, 175.0], ["M9", 164.160, 175.0],
  ["M9", 36.160, 200.0], ["M9", 44.160, 200.0], ["M9", 132.160, 200.0], ["M9", 140.160, 200.0],
  ["M9", 60.160, 225.0], ["M9", 68.160, 225.0], ["M9", 156.160, 225.0], ["M9", 164.160, 225.0],
  ["M9", 36.160, 250.0], ["M9", 44.160, 250.0], ["M9", 132.160, 250.0], ["M9", 140.160, 250.0],
  ["M9", 60.160, 275.0], ["M9", 68.160, 275.0], ["M9", 156.160, 275.0], ["M9", 164.160, 275.0],
]
