# reghin-ivfs top level
# The bump map is written by the layout's power grid step and committed with it
include = ["signoff/ivfs_top.limits.toml", "flow/ivfs_top/bumps.toml"]
design = "designs/ivfs_top.json"

[vars]
layout = "build/ivfs_top/flow/results/asap7/ivfs_top/base"
group_views = "build/ivfs_group/views"
group_layout = "build/ivfs_group/flow/results/asap7/ivfs_group/base"

# Power and IR are judged with the DMA bus carrying a word every cycle, the
# most that the fabric can bring, over the workload's own scan. The partitions
# draw the power that their own sign-off measures on the same layout.
[power]
workload = "test=workload +dma_valid_percent=100"
macro_mw.ivfs_group = 270.97

[files]
synth = "build/ivfs_top/synth/ivfs_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ivfs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivfs_top_shift.sdc"]

# Partition, hardened
[[macro]]
name = "ivfs_group"
lef = "$group_views/ivfs_group.lef"
gds = "$group_layout/6_final.gds"
lib = { slow = "$group_views/ivfs_group_slow.lib", typical = "$group_views/ivfs_group_typical.lib", fast = "$group_views/ivfs_group_fast.lib" }

# Memories of the top and of the partition
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

# Resets, in both modes
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "dma_rst_n"]
reason = "each reset pin clears only the first two stages of its own synchronizer"

# Register port, request towards clk
# In shift mode one scan clock drives clk and reg_clk, and the port crosses no clock.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
modes = ["func"]
reason = "the request of the four-phase handshake passes a two-flop synchronizer on clk"

# Register port, done towards reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.done"]
modes = ["func"]
reason = "the acknowledge of the four-phase handshake passes a two-flop synchronizer on reg_clk"

# Register port, address and data towards clk
[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_data"]
modes = ["func"]
reason = "held by the register clock side while the request is high, and read after the synchronized request"

# Register port, read data towards reg_clk
[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
modes = ["func"]
reason = "held while done is high, and loaded into reg_rdata after the synchronized done"

[[inserted]]
hold = { scan_en = 0, scan_dma_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_dma_in*", "scan_dma_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lane phases, of which four lanes use one
[[coverage.exclude]]
module = "ivfs_lane_control"
text = ["if (beat_valid && !last_phase) begin"]
reason = "with one lane phase, reset clears beat_phase and last_phase is always true, so the phase step is never taken"

[[coverage.exclude]]
module = "ivfs_lane_control"
text = ["if (phase * LANES + lane < 4 && beat_phase == PHASE_BITS'(phase)) begin"]
reason = "with one lane phase the loop holds only phase 0, every lane number is below 4 and beat_phase stays 0, so the condition never fails"

# Input bits that the interface reserves or leaves unused
[[allow]]
what = "unread_input"
names = ["probe_data[17]", "probe_data[18]", "probe_data[19]", "probe_data[20]", "probe_data[21]", "probe_data[22]", "probe_data[23]", "probe_data[24]", "probe_data[25]", "probe_data[26]", "probe_data[27]", "probe_data[28]"]
reason = "bits 28:17 of a probe word are reserved and ignored, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable register is DIR_BASE with 26 bits, so no write reads bits 31:26"

# Scan inputs of the partitions' chains
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_group*.scan_in"]
modes = ["func"]
reason = "the top's scan_in ports pass straight to the partitions' chains; in functional mode scan_en holds every scan flop on its functional input, so these pins are static, and shift mode times them"
