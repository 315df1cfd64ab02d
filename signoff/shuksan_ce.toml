include = ["signoff/shuksan_ce.limits.toml", "signoff/shuksan_ce.power.toml"]
design = "designs/shuksan_ce.json"

[files]
synth = "build/shuksan_ce/results/1_2_yosys.v"
odb = "build/shuksan_ce/results/6_final.odb"
gds = "build/shuksan_ce/results/6_final.gds"

# The kit's extra DRC rules are left out at the top, as sign-off leaves
# them out of a release of over 10,000 cells. Over the flat top the
# slowest of their six decks runs on one thread for 138 minutes (R16f, where
# a DRC run of their own found nothing).
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top is laid out with the abstract that leaves Metal5 to the top's own
# obstruction over each partition, so that the router keeps TopMetal1 over
# them (runs R07).
[[macro]]
name = "ce_antenna"
lef = "build/ce_antenna/views/ce_antenna.routing.lef"
gds = "build/ce_antenna/results/6_final.gds"
lib = { slow = "build/ce_antenna/views/ce_antenna_slow.lib", typical = "build/ce_antenna/views/ce_antenna_typ.lib", fast = "build/ce_antenna/views/ce_antenna_fast.lib" }

# scan ports in functional mode: 30% of their chain's clock period outside,
# since the partitions' chains cross the die from the west edge
[[timing.port]]
name = "scan_in[23]"
modes = ["func"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_out[23]"
modes = ["func"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.143]
output_ns = [0.0, 2.143]

[[mode]]
name = "func"
sdc = ["constraints/shuksan_ce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shuksan_ce.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/shuksan_ce.capture.sdc"]

# Each partition takes the raw core reset into a synchronizer of its own,
# which the partition's sign-off checks. Listed first, this entry takes the
# crossings that end at the partitions' pins.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_ant0.core_rst_n", "u_ant1.core_rst_n", "u_ant2.core_rst_n", "u_ant3.core_rst_n"]
reason = "raw core reset into the partitions, each synchronized inside its partition"

# test modes bypass the reset synchronizers, so the raw resets reach the flops
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers for scan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets, each released through a two-flop synchronizer in its own domain"

# ring node register access: request and acknowledge cross through
# two-flop synchronizers, and each side holds its data until the other side
# has taken it on the synchronized strobe
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_link.access_request", "u_ring_node.u_access.access_acknowledge"]
reason = "four-phase handshake between the ring link and the register access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_link.access_address", "u_ring_node.u_link.access_write", "u_ring_node.u_link.access_write_data"]
reason = "request held by the ring link from its request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_read_data", "u_regs.reg_error"]
reason = "read response held by the register file from the access until the next request"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
