# Lane partition sign-off
include = "signoff/oac_lane.limits.toml"
design = "designs/oac_lane.json"

[files]
synth = "build/oac_lane/synth.v"
def = "build/oac_lane/final.def"
gds = "build/oac_lane/final.gds"

# Kit's extra DRC rules left out, as at a release
# They run one deck a core, and two of them had not finished after an hour on the lane; the main,
# front-end, back-end and well rules run in full.
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/oac_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oac_lane_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's bench tests the lane where it stands, with the rate tables and the link transmitter's model
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "sd_link_tx"
lef = "views/sd_link_tx.lef"
lib = { slow = "views/sd_link_tx_slow.lib", typical = "views/sd_link_tx_typ.lib", fast = "views/sd_link_tx_fast.lib" }
model = ["tb/sd_link_tx_model.v"]

# Port budgets, derived from the top's
#
# The pixel ports are wired to the top's pixel ports, which get 3.3 ns outside the block. The top adds
# its own sg13g2_buf_4 in the north band right under each pin and a straight route of about 20 um, for
# which 0.3 ns is allowed: 3.3 + 0.3 = 3.6 ns. The routed top takes up to 0.286 ns of it at the slow
# corner (3.586 ns at a lane's pixel input, run release-1.0). In scan shift the top gives them a quarter
# of the 40 ns period, so 10.0 + 0.3 = 10.3 ns, rounded up to 26%.
# The top times these ports from its reference register, whose clock may run up to 0.1 ns ahead of or
# behind a lane's registers (0.06 ns behind lane 1's at the fast corner, run release-1.0). An input
# with no delay of its own outside the block may therefore arrive 0.1 ns before the lane's mean clock
# arrival: -0.1 ns, which is -0.25% of the shift period.
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [-0.1, 3.6]
output_ns = [-0.1, 3.6]

[[timing.port]]
name = ["pix_*"]
modes = ["shift"]
input_pct = [-0.25, 26]
output_pct = [-0.25, 26]

# Every output may also change 0.1 ns after the lane's mean clock arrival at the earliest, -0.1 ns or
# -0.25% of the shift period. The top's registers that capture a lane's outputs see the clock later than
# the lane's registers (0.62 ns after lane 0's launching register for u_phy_path.capture_word[18] at the
# slow corner, run closure-4), and with an earliest output at the lane's clock the top took 0.013 ns more
# hold than that allowed at u_lane0/out_code[18]. The lane's sign-off checks its outputs against it.

# Every other signal port is one end of a link registered at both ends, to the top (codes, frame
# control, rate and configuration links) or to a neighbour lane (edge words); lane_id is tied at the top.
# After 1.5 ns for the top-level route, the longest being from lanes 0 and 3 to the middle of the south
# strip, each end gets half of the rest. The far end and the route take 1.5 + (7.299 - 1.5) / 2 = 4.3995 ns,
# rounded up to 4.4 ns. In scan shift, 1.5 + (40 - 1.5) / 2 = 20.75 ns, rounded up to 52%.
[[timing.port]]
name = ["lane_id*", "out_*", "frame_commit", "update_en", "update_idle", "rate_*", "cfg_*", "west_*", "east_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [-0.1, 4.4]

[[timing.port]]
name = ["lane_id*", "out_*", "frame_commit", "update_en", "update_idle", "rate_*", "cfg_*", "west_*", "east_*"]
modes = ["shift"]
input_pct = [0, 52]
output_pct = [-0.25, 52]

# The scan ports are wired straight to the top's scan ports, which get a quarter of the period, over a
# route from the west edge to the farthest lane. Lane 3's scan inputs lie about 4.4 mm from the west
# edge, and their repeated route took 1.57 ns at the slow corner (runs top-route-7 and release-1.0);
# 1.75 ns is allowed: 0.25 * 7.299 + 1.75 = 3.575 ns, rounded up to 3.6 ns. In scan shift,
# 10.0 + 1.75 = 11.75 ns, rounded up to 30%. The inputs' earliest arrival is as for the pixel inputs.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.1, 3.6]
output_ns = [-0.1, 3.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [-0.25, 30]
output_pct = [-0.25, 30]

# Drivers and loads as at the top
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the lane samples the core reset in its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizer's bypass passes rst_n straight to the registers, under the tester's control"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
