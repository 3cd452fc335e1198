# Lane, clock tree through GDS

# Clock tree
# Leaves take at most eight loads, the PDK's fanout limit, and the tree is held to 150 ps of skew so
# that the port registers stay near the mean arrival that the port budgets count from.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/common/cts_post.tcl
export PROJECT_SDC = $(LANE_SDC)

# Routing
export FASTROUTE_TCL = $(PROJECT_FLOW)/common/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells only, since decaps break the PDK's Metal1 rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Layouts of the SRAMs for the GDS
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
                        $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
