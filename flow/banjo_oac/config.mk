# Top level, floorplan through placement

export DESIGN_NAME = banjo_oac
export DESIGN_NICKNAME = banjo_oac
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)

# Lanes, rate tables and the PHY
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
                         $(PROJECT_ROOT)/views/sd_link_tx.lef \
                         $(LANE_VIEWS)/oac_lane.lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
                              $(PROJECT_ROOT)/views/sd_link_tx_slow.lib \
                              $(LANE_VIEWS)/oac_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(PROJECT_ROOT)/views/sd_link_tx_fast.lib \
                              $(LANE_VIEWS)/oac_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
                             $(PROJECT_ROOT)/views/sd_link_tx_typ.lib \
                             $(LANE_VIEWS)/oac_lane_typ.lib
export CORNERS = slow fast

# Outline, derived in the specification (Floorplan and clocking, Outline)
export DIE_AREA = 0 0 4722.72 2411.64
export CORE_AREA = 6.72 7.56 4716.00 2407.86

# Floorplan hooks
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/common/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_FLOW)/banjo_oac/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/banjo_oac/macros.tcl
export TAPCELL_TCL = $(PROJECT_FLOW)/banjo_oac/rows.tcl
export PDN_TCL = $(PROJECT_FLOW)/banjo_oac/pdn.tcl
export POST_PDN_TCL = $(PROJECT_FLOW)/banjo_oac/pdn_post.tcl
export MAKE_TRACKS = $(PROJECT_FLOW)/common/tracks.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export PORT_BUFFERS_TCL = $(PROJECT_FLOW)/banjo_oac/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/common/global_place_post.tcl
export HOLD_SLACK_MARGIN = 0.1

# Spare cells after global placement: a group in each grid tile with logic, more at the register block
# and the PHY register
export SPARE_GRID = 12 4
export SPARE_MIN_CELLS = 100
export SPARE_FOCUS = u_regs.* 3
export SPARE_BANDS_TCL = $(PROJECT_FLOW)/banjo_oac/spare_bands.tcl
export SPARE_CLOCK = clk
include $(PROJECT_FLOW)/banjo_oac/backend.mk
