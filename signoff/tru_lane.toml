# tru_lane: the column-lane partition, hardened once and placed eight times under tru
include = "signoff/tru_lane.limits.toml"
design = "designs/tru_lane.json"
# Every time-out of the sign-off tools is multiplied by this, at 20 minutes a step. The gated lane's final
# netlist ran test=errors in 1,183 s beside a release run (release 1.2's netlist in 1,017 s on the same load),
# and one run in the release run of the gated design passed 20 minutes. Half as much again is 30 minutes, so
# patience 2 allows 40.
patience = 2

# lane build folder, for a run on another build: -D lane_dir=FOLDER
[vars]
lane_dir = "build/lane"

[files]
synth = "$lane_dir/1_synth.v"
def = "$lane_dir/6_final.def"
gds = "$lane_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tru_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_lane_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after the first placement"

# Port budgets of the lane, from its floorplan. Minimums of 40 ps on
# both sides of a register-to-register boundary give the 80 ps that hold needs across it.

# row-ID chain: half a cycle on each side of the 12 um channel between neighbours
[[timing.port]]
name = ["rin_*", "rout_*"]
modes = ["func"]
input_ns = [0.040, 0.340]
output_ns = [-0.040, 0.340]

# memory return: the top's 390 ps outside the block and its port buffer in the south strip
[[timing.port]]
name = ["mrsp_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# retire read: the decision register drives 270 um of the north strip, the capture register stands above the lane
[[timing.port]]
name = ["ret_valid", "ret_slot"]
modes = ["func"]
input_ns = [0.040, 0.300]

[[timing.port]]
name = ["ret_data"]
modes = ["func"]
output_ns = [-0.040, 0.150]

# reset, configuration, credits, completion and status cross up to 270 um of the north strip
[[timing.port]]
name = ["rst_n", "cfg_*"]
modes = ["func"]
input_ns = [0.040, 0.300]

[[timing.port]]
name = ["adm_credit", "pb_free", "done_*", "sts_*"]
modes = ["func"]
output_ns = [-0.040, 0.300]

# scan ports, with scan_en held low
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.040, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Power on the sustained-output workload with the register-file ports gated (specification, section Clock
# gating and power)
[[goal]]
figure = "power_mw"
max = 100
