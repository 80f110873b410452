include = "signoff/jpe_channel.limits.toml"
design = "designs/jpe_channel.json"

# The layout stages after placement write final.odb and final.gds.
[files]
synth = "build/jpe_channel/1_synth.v"
odb = "build/jpe_channel/final.odb"
gds = "build/jpe_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jpe_channel/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/jpe_channel/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jpe_channel/shift.sdc"]

# Port budgets of the partition: 55% of the period outside, 45% inside
[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# Scan ports stand in the RTL with their outputs tied low, and the layout
# stitches the chains.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with the outputs driven low, and the layout flow replaces the flops with scan flops and stitches the chains; scan_en and test_mode are held low in the compared functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "raw resets, released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the raw resets reach every flop while scan runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_ready", "u_ring_node.core_armed", "u_ring_node.core_down", "u_ring_node.ring_ready", "u_ring_node.ring_armed", "u_ring_node.ring_down"]
reason = "the four-phase handshake's request and acknowledge, and the link steps that each domain raises after its reset (ready, armed and the down echo), each through a two-flop jpe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_write", "u_ring_node.request_wdata"]
reason = "held in the ring domain while the request is high; the core captures them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_rdata", "u_ring_node.held_hit"]
reason = "held in the core domain while the acknowledge is high; the ring stop reads them only after the synchronized acknowledge"
