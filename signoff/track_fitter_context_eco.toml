# Chip context of the ECO revision. Its abstract equals the base's, so the context takes the
# base's layout, and only the merged GDS, the block's views and the RTL differ
# (make context-eco). The design description is written by make context-design-eco.
include = "signoff/track_fitter_context.limits.toml"
design = "build/context/eco/design.json"

# the planned size: a buffer at each of the 547 ports, and the block
cells = 548

[files]
synth = "build/context/track_fitter_context.v"
def = "build/context/base/final.def"
gds = "build/context/eco/final.gds"

# the block, hardened, as handed off
[[macro]]
name = "track_fitter"
lef = "build/handoff/eco/track_fitter.lef"
gds = "build/handoff/eco/track_fitter.gds"
lib = { slow_1p08V_125C = "build/handoff/eco/track_fitter_slow_1p08V_125C.lib", typ_1p20V_25C = "build/handoff/eco/track_fitter_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/handoff/eco/track_fitter_fast_1p32V_m40C.lib" }

# the SRAMs inside the block
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The constraints take the block's mean port-register clock arrival of this revision.
[[mode]]
name = "func"
sdc = ["context/func.sdc"]
vars = { CONTEXT_REVISION = "eco" }

[[mode]]
name = "shift"
sdc = ["context/shift.sdc"]
vars = { CONTEXT_REVISION = "eco" }

# drivers and loads of every port, as for the block
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# The statement of work's port budgets, which the constraints count from the block's mean
# port-register clock arrival as typed for each corner and mode (context/clock_arrivals.tcl).
[[timing.port]]
name = "hit*"
modes = ["func", "shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "track_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "result_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "daq_in*"
modes = ["func", "shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "daq_out*"
modes = ["func", "shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ahb_h*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ahb_rst_n is released on ahb_clk and timed at the AHB budget
[[timing.port]]
name = "ahb_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]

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

# The block's views carry its derates in every arc, so the constraints set the derate of the
# macro instance alone to 1.0 (its cells' own derates stay at 5% when timed flat).
[timing]
depth_derates = "u_fitter is the hardened block, whose Liberty views already carry its 5% early and late derates in every arc (integration notes, section on on-chip variation in the views); derating the macro again would count them twice"

# the block's scan chains are stitched by its placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the block's scan chains are stitched by its placement after the first global placement, so its RTL has no chains"

# The extra rules take most of the deck's time on a die of this size, and a release run
# leaves them out above 10,000 cells as well.
[decks]
extra_rules = false

# The core reset reaches the block's reset synchronizer through its port buffer. The
# synchronizer is inside the block, which this level reads as a macro, so the entry cannot be
# traced here; the block's own sign-off traces it (scheme reset, to u_reset.meta_q and sync_q).
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_fitter.rst_n"]
reason = "the core reset asserts asynchronously and is released through the block's reset synchronizer behind its rst_n pin, which the block's own sign-off traces"

# coverage points that no input reaches, in the block's RTL
[[coverage.exclude]]
module = "candidate_lane"
text = ["z_shifted[index] > 17'sd2047", "z_shifted[index] < -17'sd2048"]
reason = "the window reads the two segments around the crossing, so the offset is at most 135 phi units and z at most 481 mm; the 12-bit clamp never acts, which the reference model checks (check_unclamped) on every candidate of every case file"

[[coverage.exclude]]
module = "register_file"
text = ["if (start) begin"]
reason = "a request meets the core idle but not ready only if it outlives a core reset, and the AHB side drops it within three AHB cycles of seeing core-ready fall, before the core leaves its shortest reset"

# Power and IR drop over the workload run's traffic span, the block's own window: the port
# buffers add delay at the ports but no cycles. The block's Liberty views carry no power, so
# the block's own sign-off figure over the same span at the typical corner is added at its
# supply pins, and its current then flows through the straps.
[power]
corner = "$power_corner"
from_ns = 331306.667
to_ns = 774603.465
macro_mw.track_fitter = 39.19

# corner of power and IR drop, typical unless -D power_corner=CORNER
[vars]
power_corner = "typ_1p20V_25C"
