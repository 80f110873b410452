include = "signoff/jpe_top.limits.toml"
design = "design.json"

# The layout stages after placement write final.odb and final.gds, and the
# fill stage adds the kit's fill to the GDS in filled.gds.
[files]
synth = "build/jpe_top/1_synth.v"
odb = "build/jpe_top/final.odb"
gds = "build/jpe_top/filled.gds"

# The block is delivered filled, so the kit's density rules apply to it.
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/jpe_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/jpe_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jpe_top/shift.sdc"]

# Status and scan pins get half the period outside. Every input is driven by a
# sg13g2_buf_4 and every output sees 20 fF.
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "jpe_channel"
lef = "build/jpe_channel/jpe_channel.lef"
gds = "build/jpe_channel/final.gds"
lib = { slow = "build/jpe_channel/jpe_channel_slow.lib", typical = "build/jpe_channel/jpe_channel_typ.lib", fast = "build/jpe_channel/jpe_channel_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with the outputs driven low, and the layout flow replaces the flops with scan flops and stitches the chains; scan_en and test_mode are held low in the compared functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "ring_rst_n"]
to = ["u_core_reset_sync.stage1", "u_ring_reset_sync.stage1"]
modes = ["func", "mbist"]
reason = "raw resets, each passed through the top's own two-flop synchronizer in its domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "ring_rst_n"]
to = ["u_ch0.rst_core_n", "u_ch0.ring_rst_n", "u_ch1.rst_core_n", "u_ch1.ring_rst_n", "u_ch2.rst_core_n", "u_ch2.ring_rst_n", "u_ch3.rst_core_n", "u_ch3.ring_rst_n"]
modes = ["func", "mbist"]
reason = "each channel partition synchronizes both raw resets inside, which its own sign-off checks"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the raw resets reach every flop while scan runs"

# mbist_en is held by case analysis in func and mbist. In shift, where scan_en
# is timed and free, its path into the synchronizer's first stage is seen.
[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_mbist_sync.stage1"]
modes = ["shift"]
reason = "mbist_en is asynchronous to the core clock and passes the two-flop jpe_sync u_mbist_sync, whose output every user takes; the bench run mbist_play raises the pin during playback"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_node.request", "u_ring_master.u_node.acknowledge", "u_ring_master.u_node.core_ready", "u_ring_master.u_node.core_armed", "u_ring_master.u_node.core_down", "u_ring_master.u_node.ring_ready", "u_ring_master.u_node.ring_armed", "u_ring_master.u_node.ring_down"]
reason = "the four-phase handshake's request and acknowledge, and the link steps that each domain raises after its reset (ready, armed and the down echo), each through a two-flop jpe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_node.request_address", "u_ring_master.u_node.request_write", "u_ring_master.u_node.request_wdata"]
reason = "held in the ring domain while the request is high; the core captures them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_node.held_rdata", "u_ring_master.u_node.held_hit"]
reason = "held in the core domain while the acknowledge is high; the ring stop reads them only after the synchronized acknowledge"
