# tru: the shared top, with the eight hardened lanes u_lane0 to u_lane7
# The supply feed points at the bump sites come from scripts/bump_sources.tcl (make top-bumps).
include = ["signoff/tru.limits.toml", "signoff/tru_bumps.toml"]
design = "design.json"
# Every time-out of the sign-off tools at the top is multiplied by this, at
# 20 minutes a step. The clock audit of one mode and corner reads all 11,438
# clock pins of the top, and its longest measured run took about 108 minutes
# (the release 1.1 build, with the lane's sign-off and the top's flow on the
# same machine). Half as much again is 162 minutes, so patience 9 allows 180.
patience = 9

[vars]
lane = "build/lane"

[files]
synth = "build/top/1_synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_shift.sdc"]

# Register files inside each lane
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The lane, hardened once and placed eight times
[[macro]]
name = "tru_lane"
lef = "$lane/abstract/tru_lane.lef"
lib = { slow = "$lane/views/tru_lane_SS.lib", typical = "$lane/views/tru_lane_TT.lib", fast = "$lane/views/tru_lane_FF.lib" }
gds = "$lane/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains 32 to 35 through the top are stitched after placement; chains 0 to 31 pass through the lanes, which stitch their own"

# The register decode uses the word address, as the interface specification says (section Registers).
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB registers are 32-bit words, so the two byte-address bits are ignored"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
stages = 3
modes = ["func", "shift"]
reason = "core reset, taken into clk by a three-flop synchronizer in both directions; its three flops are on no scan chain, so shift sees the same structure"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
stages = 3
modes = ["func", "shift"]
reason = "APB reset, taken into pclk by a three-flop synchronizer in both directions; its three flops are on no scan chain, so shift sees the same structure"

# APB and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cmd_req*", "u_apb.sts_req*"]
stages = 2
reason = "command and status requests from the APB register file, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.cmd_ack*", "u_ctl.sts_ack*", "u_reset.core_rst*"]
stages = 2
reason = "command and status acknowledges and the core reset status, synchronized into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cmd_start*", "u_apb.cmd_stop*", "u_apb.cmd_enable*", "u_apb.cmd_mask*", "u_apb.cmd_base*", "u_apb.cmd_length*", "u_apb.cmd_first_row*", "u_apb.cmd_width*"]
reason = "the command and the configuration copy are held still from the request until its acknowledge, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.snap_state*", "u_ctl.snap_error*", "u_ctl.snap_tuples*", "u_ctl.snap_batches*"]
reason = "the status snapshot is held still from the acknowledge of a status request, and the register file takes it on the synchronized acknowledge"

# Hand-off views committed under views/, each equal to the one that make
# handoff writes from the layout that this run judges
[[rebuilt]]
committed = "views/tru.lef"
built = "build/handoff/tru.lef"

[[rebuilt]]
committed = "views/tru_*.lib"
built = "build/handoff/tru_*.lib"

[[rebuilt]]
committed = "views/tru_*.sdc"
built = "build/handoff/tru_*.sdc"

[[rebuilt]]
committed = "views/htree/taps.rpt"
built = "build/handoff/htree/taps.rpt"

# Power of the whole block on the sustained-output workload, each lane counted with its own run
# (specification, section Clock gating and power)
[[goal]]
figure = "power_mw"
max = 850
