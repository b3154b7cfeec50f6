# The change order on revision B of the derivative's layout: the same patched copy of the
# sources at EVALUATORS = 2, in build/n2b_eco/src, and the layout that make n2b-eco makes on
# revision B's routed database, with the derivative's limits, modes, ports and settings.
include = "signoff/track_fitter_n2.limits.toml"
design = "build/n2b_eco/src/design.json"

[files]
synth = "build/n2b_eco/synth/track_fitter.v"
def = "build/n2b_eco/final.def"
gds = "build/n2b_eco/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# ahb_rst_n is released on ahb_clk and timed at the AHB budget
[[timing.port]]
name = "ahb_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]

# the functional budgets held in scan shift too
[[timing.port]]
name = "hit*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "track_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "daq_in*"
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "daq_out*"
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ahb_h*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan ports: idle in func, the tester's budget in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# The extra rules take most of the deck's time on a die of this size, and a release run
# leaves them out above 10,000 cells as well.
[decks]
extra_rules = false

# coverage points that no input reaches
[[coverage.exclude]]
module = "candidate_lane"
text = ["z_shifted[index] > 17'sd2047", "z_shifted[index] < -17'sd2048"]
reason = "the window reads the two segments around the crossing, so the offset is at most 135 phi units and z at most 481 mm; the 12-bit clamp never acts, which the reference model checks (check_unclamped) on every candidate of every case file"

[[coverage.exclude]]
module = "register_file"
text = ["if (start) begin"]
reason = "a request meets the core idle but not ready only if it outlives a core reset, and the AHB side drops it within three AHB cycles of seeing core-ready fall, before the core leaves its shortest reset"

# the AHB handshake: request and acknowledge levels and the core-ready flag
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_regs.acknowledge", "u_regs.core_ready"]
reason = "four-phase handshake levels and the core-ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.meta_q", "u_reset.sync_q"]
reason = "the core reset asserts asynchronously and is released through the reset synchronizer"

# words held steady while the handshake level that qualifies them crosses
[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_data"]
reason = "held by the AHB side from before request rises until acknowledge is seen; the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "held by the core from before acknowledge rises until request falls; the AHB side reads them only after its synchronized acknowledge"

# inputs with no function in this block
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "only word transfers are served, so the byte offset is not used; SEQ and NONSEQ are served alike, and bursts and protection are ignored as the interface states"

[[allow]]
what = "unread_input"
names = ["track_data[42]", "track_data[43]", "track_data[44]", "track_data[45]", "track_data[46]", "track_data[47]", "track_data[48]", "track_data[49]", "track_data[50]", "track_data[51]", "track_data[52]", "track_data[53]", "track_data[54]", "track_data[55]", "track_data[56]", "track_data[57]"]
reason = "reserved bits of the track word, replaced by the acceptance stamp when the track is queued"

# The change order freezes pins, macro places and the clock tree, and the ECO moves no cell of
# revision B. Placement needs no exception: the new cells take free sites, and only the filler
# cells under them are removed, which the placement comparison does not count.
[frozen]
start = "build/n2b/flow/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]

# at most 400 cells added or moved, and the other figures of the change recorded
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# Power and IR drop over the workload run's traffic span, from the first track accepted to the
# last result taken (scripts/traffic_span.py, which make check-power-window repeats). The run
# before it is mostly the AHB table load with the track pipeline idle.
[power]
corner = "$power_corner"
from_ns = 331306.667
to_ns = 770539.667

# corner of power and IR drop, typical unless -D power_corner=CORNER
[vars]
power_corner = "typ_1p20V_25C"
