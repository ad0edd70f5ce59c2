# reghin-ivfs partition
include = "signoff/ivfs_group.limits.toml"
design = "designs/ivfs_group.json"

[vars]
layout = "build/ivfs_group/flow/results/asap7/ivfs_group/base"

[files]
synth = "build/ivfs_group/synth/ivfs_group.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ivfs_group_func.sdc"]

# The layout's shift constraints hold scan_en at 1 for its hold repair, and the second
# file frees it, so that sign-off times the enable and every path that it selects
[[mode]]
name = "shift"
sdc = ["constraints/ivfs_group_shift.sdc", "constraints/ivfs_group_shift_enables.sdc"]

# Every port is registered next to its pin and faces a register in the top's band. The top's
# side of each such path gets 500 ps of the 833 ps cycle, and the partition's side the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Memories of the rest of the block, which the bench simulates around the partition
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

# Lane phases, of which four lanes use one
[[coverage.exclude]]
module = "ivfs_lane_control"
text = ["if (beat_valid && !last_phase) begin"]
reason = "with one lane phase, reset clears beat_phase and last_phase is always true, so the phase step is never taken"

[[coverage.exclude]]
module = "ivfs_lane_control"
text = ["if (phase * LANES + lane < 4 && beat_phase == PHASE_BITS'(phase)) begin"]
reason = "with one lane phase the loop holds only phase 0, every lane number is below 4 and beat_phase stays 0, so the condition never fails"
