include = ["signoff/fcb_top.limits.toml", "signoff/fcb_top.bumps.toml"]
design = "designs/fcb_top.json"

[vars]
part = "build/flow/fcb_part"

[files]
synth = "build/flow/fcb_top/synth.v"
def = "build/flow/fcb_top/6_final.def"
gds = "build/flow/fcb_top/6_final.gds"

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

# power of release 1.2
# Eight partitions at the partition's goal of 26 mW and the top's own logic of about 4 mW.
[[goal]]
figure = "power_mw"
max = 213

# area of release 1.3
# The top keeps the hold repairs of release 1.2, so its cells must stay within that release's 3,373.65 um2
# (run 026).
[[goal]]
figure = "cell_area_um2"
max = 3373.65
