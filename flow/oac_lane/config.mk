# Lane partition, floorplan through placement

export DESIGN_NAME = oac_lane
export DESIGN_NICKNAME = oac_lane
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(LANE_NETLIST)
export SDC_FILE = $(LANE_SDC)

# Macros and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                         $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS = slow fast

# Outline, derived in the specification (Floorplan and clocking, Outline)
export DIE_AREA = 0 0 1169.76 1961.82
export CORE_AREA = 4.8 7.56 1164.96 1954.26

# Floorplan hooks
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/common/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_FLOW)/oac_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/oac_lane/macros.tcl
export PDN_TCL = $(PROJECT_FLOW)/oac_lane/pdn.tcl
export MAKE_TRACKS = $(PROJECT_FLOW)/common/tracks.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/common/global_place_post.tcl
export PORT_BUFFERS_TCL = $(PROJECT_FLOW)/oac_lane/port_buffers.tcl
export HOLD_SLACK_MARGIN = 0.1

# Spare cells after global placement: a group in each grid tile with logic, more at the register
# decode and the pipeline stages
export SPARE_GRID = 5 8
export SPARE_MIN_CELLS = 100
export SPARE_FOCUS = u_cfg.* 3 u_interp.* 2 u_update.* 2 u_accum.* 1 u_newton_r.* 1 u_newton_g.* 1 u_newton_b.* 1
export SPARE_CLOCK = clk
include $(PROJECT_FLOW)/oac_lane/backend.mk
