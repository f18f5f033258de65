include = ["signoff/fcb_top.limits.toml", "signoff/fcb_top.bumps.toml"]
design = "designs/fcb_top_eco.json"

[vars]
part = "build/eco/fcb_part"

[files]
synth = "build/eco/fcb_top/synth.v"
def = "build/eco/fcb_top/6_final.def"
gds = "build/eco/fcb_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcb_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fcb_top/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fcb_top/mbist.sdc"]

# neighbouring blocks drive and load every port alike
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# in scan shift the functional ports keep their budgets, and the scan ports have those of the updates
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scen_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "smp_*"
modes = ["scan_shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ring_*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "epoch"
modes = ["scan_shift"]
input_ns = [0.0, 0.500]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fcb_part"
lef = "$part/views/fcb_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/views/fcb_part_ss.lib", typical = "$part/views/fcb_part_tt.lib", fast = "$part/views/fcb_part_ff.lib" }
report = "build/signoff/fcb_part_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after a first placement"

# resets and ring master crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside asynchronous resets, each sampled as data by its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_clk.west_q[2]", "u_reset_ring.master_q"]
reason = "each side of the ring master sees the other clock's reset through its own synchronizer, so that a request during a core reset is answered with an error"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.req", "u_ring.u_regs.ack"]
reason = "request and acknowledge of the master's handshake, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.req_data", "u_ring.u_node.req_write", "u_ring.u_node.req_addr"]
reason = "held by the ring side from before the request rises until the acknowledge is seen, and taken by the core side after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.ack_data", "u_ring.u_regs.ack_error"]
reason = "held by the core side while the acknowledge is high, and taken by the ring side after its synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "scan data is captured only while scan_en is high, in scan_shift, where it is timed on clk; in func and mbist scan_en is held low and the port is bounded by the shift period"

# release 1.1: an ECO on the routed 1.0 top, with the 1.1 partition views
[frozen]
start = "build/flow/fcb_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "hold26024",                          # placement: hold buffer on the old error bit's path into the master's node
  "u_ring._0693_",                      # placement: gate of the old error bit's cone, read by nothing else
  "u_ring._0694_",                      # placement: gate of the old error bit's cone, read by nothing else
  "u_ring.u_node.lost_q$_SDFFE_PP1P_",  # clock_tree: the master node's lost flag, a new ring_clk flop on a released leaf
]
reason = "the ECO removes the gates and the hold buffer that only the old error bit of the master node's output beat read, and adds the lost flag's flop under the ring_clk tree"

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50
