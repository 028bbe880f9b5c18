# Claytonia-DDC sign-off configuration of the 1.25 GHz speed grade
include = "signoff/ddc_fast.limits.toml"
name = "ddc_fast"
design = "$fast/src/design.json"

# The grade's folder, overridable for a rehearsal (-D fast=...)
[vars]
fast = "build/fast"

[files]
synth = "$fast/synth.v"
odb = "$fast/final.odb"
gds = "$fast/final.gds"

# Outline and pins of release 1.3
# The grade is placed and routed again on base layers of its own, so only the outline and the pins are held to the
# frozen database.
[frozen]
start = "build/ddc/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Macros with our own models
[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_out is tied low in the RTL"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock to the other"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_reset_sync.u_sync.stage1", "u_ring_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own domain's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.u_sync.q", "u_ring_reset_sync.u_sync.q"]
modes = ["func"]
reason = "each domain's reset state crosses to the other through a two-flop synchronizer, so that the receiver can re-synchronize its toggle reference"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ring.u_ring_registers.request", "u_reg_ring.u_ring_settings.acknowledge"]
reason = "toggle request of a ring load into the clk domain, and its acknowledge back into the ring domain"

[[crossing]]
scheme = "other"
from = ["u_reg_ring.u_ring_registers.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of scan chain 11 is a ring register; scan_out carries no data in functional mode, and scan_shift runs both clocks from the tester"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.u_ring_registers.shadow_control", "u_reg_ring.u_ring_registers.shadow_ifbin", "u_reg_ring.u_ring_registers.shadow_init", "u_reg_ring.u_ring_registers.shadow_gains"]
reason = "shadow registers, held from the load until the acknowledge returns, captured in the clk domain on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.u_ring_settings.status_flags", "u_reg_ring.u_ring_settings.status_frequency"]
reason = "status holding registers, loaded at the capture and stable until the next load, copied into the ring on the synchronized acknowledge toggle"

[power]
# The sustained workload run gives the activity, over its steady state
workload = "case=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# Feed points
# The chip places VDD and VSS bumps on a 40 um checkerboard centred on the die, each with a 16 um pad. These are the
# points of a 2 um grid over the M9 straps under each pad, copied from power_sources.toml, which flow/pdn.tcl generates.
sources.VDD = [
  ["M9", 23.960, 5.245], ["M9", 23.960, 7.245], ["M9", 23.960, 9.245], ["M9", 23.960, 11.245],
  ["M9", 23.960, 13.245], ["M9", 23.960, 15.245], ["M9", 23.960, 17.245], ["M9", 23.960, 19.245],
  ["M9", 17.960, 5.245], ["M9", 17.960, 7.245], ["M9", 17.960, 9.245], ["M9", 17.960, 11.245],
  ["M9", 17.960, 13.245], ["M9", 17.960, 15.245], ["M9", 17.960, 17.245], ["M9", 17.960, 19.245],
  ["M9", 23.960, 85.245], ["M9", 23.960, 87.245], ["M9", 23.960, 89.245], ["M9", 23.960, 91.245],
  ["M9", 23.960, 93.245], ["M9", 23.960, 95.245], ["M9", 23.960, 97.245], ["M9", 23.960, 99.245],
  ["M9", 17.960, 85.245], ["M9", 17.960, 87.245], ["M9", 17.960, 89.245], ["M9", 17.960, 91.245],
  ["M9", 17.960, 93.245], ["M9", 17.960, 95.245], ["M9", 17.960, 97.245], ["M9", 17.960, 99.245],
  ["M9", 65.960, 45.245], ["M9", 65.960, 47.245], ["M9", 65.960, 49.245], ["M9", 65.960, 51.245],
  ["M9", 65.960, 53.245], ["M9", 65.960, 55.245], ["M9", 65.960, 57.245], ["M9", 65.960, 59.245],
  ["M9", 59.960, 45.245], ["M9", 59.960, 47.245], ["M9", 59.960, 49.245], ["M9", 59.960, 51.245],
  ["M9", 59.960, 53.245], ["M9", 59.960, 55.245], ["M9", 59.960, 57.245], ["M9", 59.960, 59.245],
  ["M9", 107.960, 5.245], ["M9", 107.960, 7.245], ["M9", 107.960, 9.245], ["M9", 107.960, 11.245],
  ["M9", 107.960, 13.245], ["M9", 107.960, 15.245], ["M9", 107.960, 17.245], ["M9", 107.960, 19.245],
  ["M9", 101.960, 5.245], ["M9", 101.960, 7.245], ["M9", 101.960, 9.245], ["M9", 101.960, 11.245],
  ["M9", 101.960, 13.245], ["M9", 101.960, 15.245], ["M9", 101.960, 17.245], ["M9", 101.960, 19.245],
  ["M9", 95.960, 5.245], ["M9", 95.960, 7.245], ["M9", 95.960, 9.245], ["M9", 95.960, 11.245],
  ["M9", 95.960, 13.245], ["M9", 95.960, 15.245], ["M9", 95.960, 17.245], ["M9", 95.960, 19.245],
  ["M9", 107.960, 85.245], ["M9", 107.960, 87.245], ["M9", 107.960, 89.245], ["M9", 107.960, 91.245],
  ["M9", 107.960, 93.245], ["M9", 107.960, 95.245], ["M9", 107.960, 97.245], ["M9", 107.960, 99.245],
  ["M9", 101.960, 85.245], ["M9", 101.960, 87.245], ["M9", 101.960, 89.245], ["M9", 101.960, 91.245],
  ["M9", 101.960, 93.245], ["M9", 101.960, 95.245], ["M9", 101.960, 97.245], ["M9", 101.960, 99.245],
  ["M9", 95.960, 85.245], ["M9", 95.960, 87.245], ["M9", 95.960, 89.245], ["M9", 95.960, 91.245],
  ["M9", 95.960, 93.245], ["M9", 95.960, 95.245], ["M9", 95.960, 97.245], ["M9", 95.960, 99.245],
  ["M9", 143.960, 45.245], ["M9", 143.960, 47.245], ["M9", 143.960, 49.245], ["M9", 143.960, 51.245],
  ["M9", 143.960, 53.245], ["M9", 143.960, 55.245], ["M9", 143.960, 57.245], ["M9", 143.960, 59.245],
  ["M9", 137.960, 45.245], ["M9", 137.960, 47.245], ["M9", 137.960, 49.245], ["M9", 137.960, 51.245],
  ["M9", 137.960, 53.245], ["M9", 137.960, 55.245], ["M9", 137.960, 57.245], ["M9", 137.960, 59.245],
]
sources.VSS = [
  ["M9", 26.960, 45.245], ["M9", 26.960, 47.245], ["M9", 26.960, 49.245], ["M9", 26.960, 51.245],
  ["M9", 26.960, 53.245], ["M9", 26.960, 55.245], ["M9", 26.960, 57.245], ["M9", 26.960, 59.245],
  ["M9", 20.960, 45.245], ["M9", 20.960, 47.245], ["M9", 20.960, 49.245], ["M9", 20.960, 51.245],
  ["M9", 20.960, 53.245], ["M9", 20.960, 55.245], ["M9", 20.960, 57.245], ["M9", 20.960, 59.245],
  ["M9", 15.123, 45.245], ["M9", 15.123, 47.245], ["M9", 15.123, 49.245], ["M9", 15.123, 51.245],
  ["M9", 15.123, 53.245], ["M9", 15.123, 55.245], ["M9", 15.123, 57.245], ["M9", 15.123, 59.245],
  ["M9", 68.960, 5.245], ["M9", 68.960, 7.245], ["M9", 68.960, 9.245], ["M9", 68.960, 11.245],
  ["M9", 68.960, 13.245], ["M9", 68.960, 15.245], ["M9", 68.960, 17.245], ["M9", 68.960, 19.245],
  ["M9", 62.960, 5.245], ["M9", 62.960, 7.245], ["M9", 62.960, 9.245], ["M9", 62.960, 11.245],
  ["M9", 62.960, 13.245], ["M9", 62.960, 15.245], ["M9", 62.960, 17.245], ["M9", 62.960, 19.245],
  ["M9", 56.960, 5.245], ["M9", 56.960, 7.245], ["M9", 56.960, 9.245], ["M9", 56.960, 11.245],
  ["M9", 56.960, 13.245], ["M9", 56.960, 15.245], ["M9", 56.960, 17.245], ["M9", 56.960, 19.245],
  ["M9", 68.960, 85.245], ["M9", 68.960, 87.245], ["M9", 68.960, 89.245], ["M9", 68.960, 91.245],
  ["M9", 68.960, 93.245], ["M9", 68.960, 95.245], ["M9", 68.960, 97.245], ["M9", 68.960, 99.245],
  ["M9", 62.960, 85.245], ["M9", 62.960, 87.245], ["M9", 62.960, 89.245], ["M9", 62.960, 91.245],
  ["M9", 62.960, 93.245], ["M9", 62.960, 95.245], ["M9", 62.960, 97.245], ["M9", 62.960, 99.245],
  ["M9", 56.960, 85.245], ["M9", 56.960, 87.245], ["M9", 56.960, 89.245], ["M9", 56.960, 91.245],
  ["M9", 56.960, 93.245], ["M9", 56.960, 95.245], ["M9", 56.960, 97.245], ["M9", 56.960, 99.245],
  ["M9", 104.960, 45.245], ["M9", 104.960, 47.245], ["M9", 104.960, 49.245], ["M9", 104.960, 51.245],
  ["M9", 104.960, 53.245], ["M9", 104.960, 55.245], ["M9", 104.960, 57.245], ["M9", 104.960, 59.245],
  ["M9", 98.960, 45.245], ["M9", 98.960, 47.245], ["M9", 98.960, 49.245], ["M9", 98.960, 51.245],
  ["M9", 98.960, 53.245], ["M9", 98.960, 55.245], ["M9", 98.960, 57.245], ["M9", 98.960, 59.245],
  ["M9", 146.960, 5.245], ["M9", 146.960, 7.245], ["M9", 146.960, 9.245], ["M9", 146.960, 11.245],
  ["M9", 146.960, 13.245], ["M9", 146.960, 15.245], ["M9", 146.960, 17.245], ["M9", 146.960, 19.245],
  ["M9", 140.960, 5.245], ["M9", 140.960, 7.245], ["M9", 140.960, 9.245], ["M9", 140.960, 11.245],
  ["M9", 140.960, 13.245], ["M9", 140.960, 15.245], ["M9", 140.960, 17.245], ["M9", 140.960, 19.245],
  ["M9", 135.123, 5.245], ["M9", 135.123, 7.245], ["M9", 135.123, 9.245], ["M9", 135.123, 11.245],
  ["M9", 135.123, 13.245], ["M9", 135.123, 15.245], ["M9", 135.123, 17.245], ["M9", 135.123, 19.245],
  ["M9", 146.960, 85.245], ["M9", 146.960, 87.245], ["M9", 146.960, 89.245], ["M9", 146.960, 91.245],
  ["M9", 146.960, 93.245], ["M9", 146.960, 95.245], ["M9", 146.960, 97.245], ["M9", 146.960, 99.245],
  ["M9", 140.960, 85.245], ["M9", 140.960, 87.245], ["M9", 140.960, 89.245], ["M9", 140.960, 91.245],
  ["M9", 140.960, 93.245], ["M9", 140.960, 95.245], ["M9", 140.960, 97.245], ["M9", 140.960, 99.245],
  ["M9", 135.123, 85.245], ["M9", 135.123, 87.245], ["M9", 135.123, 89.245], ["M9", 135.123, 91.245],
  ["M9", 135.123, 93.245], ["M9", 135.123, 95.245], ["M9", 135.123, 97.245], ["M9", 135.123, 99.245],
]
