include = "signoff/fcb_part.limits.toml"
design = "designs/fcb_part.json"

[files]
synth = "build/flow/fcb_part/synth.v"
def = "build/flow/fcb_part/6_final.def"
gds = "build/flow/fcb_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcb_part/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fcb_part/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fcb_part/mbist.sdc"]

# partition budgets: 300 ps on each side of the boundary, from the mean clock arrival
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after a first placement"

# reserved fields of the update word
[[allow]]
what = "unread_input"
names = [
  "upd_data[113]", "upd_data[112]", "upd_data[103]", "upd_data[102]", "upd_data[101]", "upd_data[100]", "upd_data[99]", "upd_data[98]",
  "upd_data[97]", "upd_data[96]", "upd_data[95]", "upd_data[94]", "upd_data[93]", "upd_data[92]", "upd_data[91]", "upd_data[90]",
  "upd_data[89]", "upd_data[88]", "upd_data[87]", "upd_data[86]", "upd_data[85]", "upd_data[84]", "upd_data[83]", "upd_data[82]",
  "upd_data[81]", "upd_data[80]", "upd_data[79]", "upd_data[78]", "upd_data[77]", "upd_data[76]", "upd_data[75]", "upd_data[74]",
  "upd_data[73]", "upd_data[72]", "upd_data[71]", "upd_data[70]", "upd_data[69]", "upd_data[68]", "upd_data[67]", "upd_data[66]",
  "upd_data[65]", "upd_data[64]",
]
reason = "bits 113:112 and 103:64 of the update word are reserved and always sent as zero"

# ring node crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_node.req", "u_regs.ack"]
reason = "request and acknowledge of the node's handshake, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n_q"]
reason = "the ring side samples the core reset through its own synchronizer, so that a request during a core reset is answered with an error"

[[crossing]]
scheme = "qualified"
from = ["u_node.req_data", "u_node.req_write", "u_node.req_addr"]
reason = "held by the ring side from before the request rises until the acknowledge is seen, and taken by the core side after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_data", "u_regs.ack_error"]
reason = "held by the core side while the acknowledge is high, and taken by the ring side after its synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "tied to the partition's index at the top and never changes"

# power of release 1.2
# The SRAM clocks and read registers are gated, so a partition draws about 25.1 mW on the workload with its
# logic as in release 1.1. The logic outside the SRAMs must come down by a tenth from 9.990 mW (run 021).
[[goal]]
figure = "power_mw"
max = 26

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 8.991

# area of release 1.3
# Hold is repaired at its cause, so the cells must come down by at least 5% from release 1.2's 8,986.46 um2
# (run 026).
[[goal]]
figure = "cell_area_um2"
max = 8537
