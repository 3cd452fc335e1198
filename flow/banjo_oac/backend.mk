# Top level, clock tree through GDS

# Clock tree
# Leaves take at most eight loads. The lanes' views carry their own insertion, and the PHY's view its
# 0.5 ns, so the tree reaches their clock pins that much earlier than the top's registers.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
# Repair behind the tree holds the lanes' port budgets
export POST_CTS_TCL = $(PROJECT_FLOW)/banjo_oac/cts_budgets.tcl
export PROJECT_SDC = $(TOP_SDC)

# Routing
# Repair keeps a fifth of each capacitance and slew limit in hand, because the sign-off's slow-corner
# extraction reads 12% more capacitance than the flow's: without it a rate-table read register drove
# 306 fF against its 300 fF limit.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export FASTROUTE_TCL = $(PROJECT_FLOW)/common/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells only, since decaps break the PDK's Metal1 rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Layouts for the GDS: the rate tables and the routed lane; the PHY is a black box with no layout
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds $(LANE_GDS)

# Repair at global routing goes on to the ends within reach
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/tools/repair_reach.tcl

# Antenna diodes at the lanes' inputs, after global routing and its repairs
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/banjo_oac/route_diodes.tcl
