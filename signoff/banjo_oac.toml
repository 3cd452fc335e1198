# Banjo-OAC top-level sign-off
include = "signoff/banjo_oac.limits.toml"
design = "designs/banjo_oac.json"

# Folder of the lane's timing views; an early run may point it at views of a placed lane
[vars]
lane_lib = "build/oac_lane/views"

[files]
synth = "build/banjo_oac/synth.v"
def = "build/banjo_oac/final.def"
gds = "build/banjo_oac/final.gds"

# Kit's extra DRC rules left out, as at a release
# They run one deck a core, and two of them had not finished after an hour on the lane; the main,
# front-end, back-end and well rules run in full.
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/banjo_oac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/banjo_oac_shift.sdc"]

# Memories, in the lanes and in the rate server
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Lane, hardened at its own level
[[macro]]
name = "oac_lane"
lef = "build/oac_lane/views/oac_lane.lef"
gds = "build/oac_lane/final.gds"
lib = { slow = "$lane_lib/oac_lane_slow.lib", typical = "$lane_lib/oac_lane_typ.lib", fast = "$lane_lib/oac_lane_fast.lib" }

# Link transmitter, a black box with written views
[[macro]]
name = "sd_link_tx"
lef = "views/sd_link_tx.lef"
lib = { slow = "views/sd_link_tx_slow.lib", typical = "views/sd_link_tx_typ.lib", fast = "views/sd_link_tx_fast.lib" }
model = ["tb/sd_link_tx_model.v"]

# Scan ports in functional mode, where they carry no data, at the same quarter of the period as in scan shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

# Unread bus input
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes SEQ as NONSEQ, so only htrans[1] is read, which tells a transfer from IDLE and BUSY"

# Serial link
[[timing.analog_port]]
name = ["sd_p*", "sd_n*"]
reason = "the serial pins leave the link transmitter for the pad ring untimed; its written view gives them no timing"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_sync*"]
modes = ["func"]
reason = "the core reset is sampled by a two-flop synchronizer on clk, which asserts and releases it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_bus_sync*"]
modes = ["func"]
reason = "the core reset is sampled by two flops on hclk, so the bus domain's view of it asserts and releases on the second hclk edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane*.rst_n"]
modes = ["func"]
reason = "each lane samples rst_n in a two-flop reset synchronizer of its own, which the lane's crossings check sees"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers' bypass passes the core reset straight to the registers, under the tester's control"

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge*request_toggle*"]
reason = "the bridge's request toggle, hclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge*acknowledge_toggle*"]
reason = "the bridge's acknowledge toggle, clk to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge*held_write*", "u_reg_bridge*held_address*", "u_reg_bridge*held_wdata*"]
reason = "the request word is held from before its toggle until the acknowledge returns, and taken on clk when the synchronized toggle differs"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge*reply_error*", "u_reg_bridge*reply_rdata*"]
reason = "the reply is written before the acknowledge toggles and taken on hclk only once the synchronized acknowledge matches the request"

# Interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_regs*interrupt*"]
reason = "the enabled sticky status bits cross to the irq register on hclk through a two-flop synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Link transmitter power, a figure of its written view: 20 mA from the 1.2 V analog supply
[power]
macro_mw.sd_link_tx = 24.0
