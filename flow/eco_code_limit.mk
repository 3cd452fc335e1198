# Code ceiling ECO on the routed top

CODE_LIMIT := $(BUILD)/code_limit
CODE_LIMIT_PATCH ?= eco/code_limit/rtl.patch
CODE_LIMIT_TB_PATCHES := eco/code_limit/model.patch eco/code_limit/bench.patch
CODE_LIMIT_TB := $(sort $(wildcard tb/*))
# The ECO runs beside other work, so its layout steps and synthesis take six threads.
CODE_LIMIT_THREADS := 6
CODE_LIMIT_VARIANT := code_limit
# Setup margin of the repair on placement parasitics (ns), for the wires that routing adds
CODE_LIMIT_SETUP_MARGIN := 0.3
# Target density of the new cells' spreading, below the rows at the PHY register
CODE_LIMIT_DENSITY := 0.45
# Distance from a pin of the ECO's nets within which old wiring may give way to the new, um; the rest is held
CODE_LIMIT_FREE := 5
# Setup margin of the repair after routing (ns): room on the ceiling paths for the taps of a later metal-only
# change, which adds load and wire there without a new cell (run eco-clamp-2 missed by 0.291 ns from +0.078)
CODE_LIMIT_REPAIR_MARGIN := 0.15
CODE_LIMIT_BASE = $(call eco_results,$(TOP),banjo_oac,$(TOP_FINAL_VARIANT))
CODE_LIMIT_RESULTS = $(call eco_results,$(TOP),banjo_oac,$(CODE_LIMIT_VARIANT))
# The ECO's routing steps see the lane pins' antenna areas on every layer (flow/common/eco_lane_antenna.tcl,
# the hook before global routing, which sources the project's own hook of that step as well).
CODE_LIMIT_ORFS = $(call orfs,banjo_oac,$(TOP),TOP_NETLIST=$(abspath $(CODE_LIMIT)/synth.v) TOP_SDC=$(abspath $(TOP_SDC)) \
  LANE_VIEWS=$(abspath $(LANE_VIEW_DIR)) NUM_CORES=$(CODE_LIMIT_THREADS) \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/common/eco_lane_antenna.tcl PROJECT_PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/repair_reach.tcl,$(1))

.PHONY: eco-copy synth-code-limit eco-code-limit final-code-limit scan-shift-code-limit

# Patched copies of the RTL and the testbench
eco-copy: $(CODE_LIMIT)/rtl.f

$(CODE_LIMIT)/copy.stamp: FORCE
	@$(STAMP) $@ "" $(RTL) $(CODE_LIMIT_TB) $(CODE_LIMIT_PATCH) $(CODE_LIMIT_TB_PATCHES)

# Apply each patch in turn and refuse any reject or fuzzy hunk.
$(CODE_LIMIT)/rtl.f: $(CODE_LIMIT)/copy.stamp
	rm -rf $(CODE_LIMIT)/rtl $(CODE_LIMIT)/tb && mkdir -p $(CODE_LIMIT)/rtl $(CODE_LIMIT)/tb
	cp $(RTL) $(CODE_LIMIT)/rtl/
	cp $(CODE_LIMIT_TB) $(CODE_LIMIT)/tb/
	@for patch in $(CODE_LIMIT_PATCH) $(CODE_LIMIT_TB_PATCHES); do \
	  echo "eco-copy: applying $$patch"; \
	  file=$$(realpath $$patch) && (cd $(CODE_LIMIT) && patch -p1 --no-backup-if-mismatch --forward --fuzz=0 \
	    --reject-file=- < $$file) || { echo "eco-copy: $$patch did not apply cleanly"; exit 1; }; \
	done
	@if find $(CODE_LIMIT)/rtl $(CODE_LIMIT)/tb -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "eco-copy: a patch left rejects"; exit 1; fi
	ls $(abspath $(CODE_LIMIT))/rtl/*.v > $@

# Synthesis of the patched RTL, as the base top's
synth-code-limit: $(CODE_LIMIT)/synth.v

$(CODE_LIMIT)/synth.stamp: $(CODE_LIMIT)/rtl.f FORCE
	@$(STAMP) $@ "$(SYNTH_DONT_USE) $(CODE_LIMIT_THREADS)" $(CODE_LIMIT)/copy.stamp $(wildcard $(TOP_SDC)) $(PHY_VIEWS) \
	  tools/synth.tcl tools/flow.mk

$(CODE_LIMIT)/synth.v: THREADS := $(CODE_LIMIT_THREADS)
$(CODE_LIMIT)/synth.v: $(CODE_LIMIT)/synth.stamp
	$(call synthesize,banjo_oac,$(CODE_LIMIT),$(CODE_LIMIT)/rtl.f,$(wildcard $(TOP_SDC)),$(TOP_LIBS),$(TOP_LEFS),oac_lane sd_link_tx,,1)

# ECO stage on the base top's final layout
# The base top is not rebuilt here: its final layout and stamps must exist, and their content enters the
# stamp. The stage writes the flow variant code_limit, whose 6_1_fill.odb the final report then reads.
CODE_LIMIT_ECO_FILES := flow/eco_code_limit.mk flow/common/eco_function.tcl flow/common/eco_lane_antenna.tcl \
  scripts/eco_cones.py scripts/sim_netlist.py
CODE_LIMIT_BASE_CHAINS = $(TOP)/orfs/reports/ihp-sg13g2/banjo_oac/base/scan_chains.txt
eco-code-limit: $(CODE_LIMIT)/eco/variant

# The repair after routing holds the sign-off's modes. The flow-only bounds of the lanes' budgets stay in
# the summary: their scan routes count from the top's reference register and are stricter than the budget
# check across the levels, which judges the lanes' budgets on the result (-0.634 ns against -0.039 ns at
# u_lane1/scan_in[2] in run eco-spares-2). Repaired as well, they had the repair resize the scan port
# chains' inverters from inv_2 to inv_16 and move start cells and spares; the functional step's held
# wiring keeps those chains' routes as they were instead.
CODE_LIMIT_MODES := $(wordlist 1,4,$(TOP_MODES))

# The functional step and the repair after routing are stages of their own, each saving its database.
$(CODE_LIMIT)/eco.stamp: $(CODE_LIMIT)/synth.v FORCE
	@$(STAMP) $@ "$(CODE_LIMIT_THREADS) $(CODE_LIMIT_SETUP_MARGIN) $(CODE_LIMIT_DENSITY) $(CODE_LIMIT_FREE) $(ECO_SETTINGS) $(TOP_MODES)" $(CODE_LIMIT)/synth.v $(TOP)/synth.v \
	  $(TOP)/eco.stamp $(TOP)/eco/variant $(TOP)/final.stamp $(TOP)/final.def $(CODE_LIMIT_BASE_CHAINS) \
	  $(CODE_LIMIT_ECO_FILES) $(sort $(wildcard constraints/banjo_oac_*.sdc) $(filter %.sdc,$(TOP_MODES)))

$(CODE_LIMIT)/eco/function.odb: $(CODE_LIMIT)/eco.stamp
	rm -rf $(CODE_LIMIT)/eco && mkdir -p $(CODE_LIMIT)/eco && \
	cp $(TOP)/final.def $(CODE_LIMIT)/start.def && \
	$(call CODE_LIMIT_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_function.tcl RUN_LOG_NAME_STEM=6_code_limit_dump \
	  ECO_FUNCTION_STEP=dump ECO_SOURCE=$(CODE_LIMIT_BASE)/6_1_fill.odb ECO_DIR=$(abspath $(CODE_LIMIT))/eco) > /dev/null && \
	$(PYTHON) scripts/eco_cones.py --base $(TOP)/synth.v --patched $(CODE_LIMIT)/synth.v --layout $(CODE_LIMIT)/eco/layout.txt \
	  --liberty $(STD_SLOW) --plan $(CODE_LIMIT)/eco/plan.tcl --report $(CODE_LIMIT)/eco/cones.txt && \
	$(call CODE_LIMIT_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_function.tcl RUN_LOG_NAME_STEM=6_code_limit_function \
	  ECO_SOURCE=$(CODE_LIMIT_BASE)/6_1_fill.odb ECO_DIR=$(abspath $(CODE_LIMIT))/eco ECO_PLAN=$(abspath $(CODE_LIMIT))/eco/plan.tcl \
	  ECO_CHAIN_REPORT=$(abspath $(CODE_LIMIT_BASE_CHAINS)) ECO_REPAIR_SDC=$(abspath $(word 2,$(TOP_MODES))) \
	  ECO_FUNCTION_SETUP_MARGIN=$(CODE_LIMIT_SETUP_MARGIN) \
	  ECO_FUNCTION_DENSITY=$(CODE_LIMIT_DENSITY) ECO_FUNCTION_FREE=$(CODE_LIMIT_FREE) $(ECO_SETTINGS) ECO_OUTPUT=$(abspath $(CODE_LIMIT))/eco/function.odb) \
	  > $(CODE_LIMIT)/eco/function.log 2>&1 || { tail -30 $(CODE_LIMIT)/eco/function.log; rm -f $@; exit 1; }; \
	grep '^eco_function:' $(CODE_LIMIT)/eco/function.log | grep -v 'new register'

$(CODE_LIMIT)/repair.stamp: $(CODE_LIMIT)/eco/function.odb FORCE
	@$(STAMP) $@ "$(CODE_LIMIT_THREADS) $(ECO_SETTINGS) $(CODE_LIMIT_REPAIR_MARGIN) $(CODE_LIMIT_MODES)" $(CODE_LIMIT)/eco.stamp $(CODE_LIMIT)/eco/function.odb $(ECO_FILES) \
	  flow/common/eco_lane_antenna.tcl

$(CODE_LIMIT)/eco/variant: $(CODE_LIMIT)/repair.stamp
	@started=$$(date +%s); \
	rm -rf $(CODE_LIMIT)/repair $(CODE_LIMIT_RESULTS) && mkdir -p $(CODE_LIMIT)/repair $(CODE_LIMIT_RESULTS) && \
	$(call CODE_LIMIT_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_code_limit_repair \
	  ECO_SOURCE=$(abspath $(CODE_LIMIT))/eco/function.odb ECO_DIR=$(abspath $(CODE_LIMIT))/repair \
	  ECO_RESULT=$(CODE_LIMIT_RESULTS)/6_1_fill.odb ECO_SUMMARY=$(abspath $(CODE_LIMIT))/repair/timing.txt \
	  'ECO_MODES=$(CODE_LIMIT_MODES)' 'ECO_CAP_SCALE=$(ECO_CAP_SCALE)' ECO_EXTRACTOR=$(ECO_EXTRACTOR) $(ECO_SETTINGS) \
	  ECO_SETUP_MARGIN=$(CODE_LIMIT_REPAIR_MARGIN)) \
	  > $(CODE_LIMIT)/repair/repair.log 2>&1; status=$$?; \
	grep -h '^eco: ' $(CODE_LIMIT)/repair/repair.log | grep -v 'eco: *$$' | tail -25; \
	if [ $$status -ne 0 ]; then \
	  grep -h '^Error' $(CODE_LIMIT)/repair/repair.log | tail -2; \
	  echo "eco-code-limit: the timing repair after routing failed, see $(CODE_LIMIT)/repair/repair.log"; exit 1; \
	fi; \
	if grep -qx unchanged $(CODE_LIMIT)/repair/status; then \
	  cp $(CODE_LIMIT)/eco/function.odb $(CODE_LIMIT_RESULTS)/6_1_fill.odb; \
	fi; \
	cp $(CODE_LIMIT_BASE)/6_1_fill.sdc $(CODE_LIMIT_BASE)/6_final.sdc $(CODE_LIMIT_RESULTS)/ && \
	mkdir -p $(TOP)/orfs/reports/ihp-sg13g2/banjo_oac/$(CODE_LIMIT_VARIANT) && \
	cp $(CODE_LIMIT)/eco/scan_chains.txt $(TOP)/orfs/reports/ihp-sg13g2/banjo_oac/$(CODE_LIMIT_VARIANT)/ && \
	$(call CODE_LIMIT_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_code_limit_summary ECO_TIME_ONLY=1 \
	  ECO_SOURCE=$(CODE_LIMIT_RESULTS)/6_1_fill.odb ECO_DIR=$(abspath $(CODE_LIMIT))/repair \
	  ECO_SUMMARY=$(abspath $(CODE_LIMIT))/timing.txt 'ECO_MODES=$(TOP_MODES)' 'ECO_CAP_SCALE=$(ECO_CAP_SCALE)' \
	  ECO_EXTRACTOR=$(ECO_EXTRACTOR)) > $(CODE_LIMIT)/repair/summary.log 2>&1 || { tail -20 $(CODE_LIMIT)/repair/summary.log; exit 1; }; \
	cat $(CODE_LIMIT)/eco/cones.txt $(CODE_LIMIT)/eco/eco_function.rpt $(CODE_LIMIT)/repair/eco.rpt > $(CODE_LIMIT)/eco.rpt; \
	sed -n '/^Worst slack/,/^ *limits/p' $(CODE_LIMIT)/timing.txt; \
	echo "eco-code-limit: stage took $$(( $$(date +%s) - started )) s, changes in $(CODE_LIMIT)/eco.rpt"; \
	echo $(CODE_LIMIT_VARIANT) > $@

# Final report, GDS, netlist, parasitics and picture of the ECO's layout
# The start cells that the ECO removed or moved are the exceptions of sign-off's frozen placement. They are
# written from the start and final layouts and must equal the committed list, which the sign-off
# configuration includes and a reviewer reads.
CODE_LIMIT_FROZEN := signoff/banjo_oac-code_limit.frozen.toml
final-code-limit: $(CODE_LIMIT)/final.gds

$(CODE_LIMIT)/final.stamp: $(CODE_LIMIT)/eco/variant FORCE
	@$(STAMP) $@ "$(CODE_LIMIT_THREADS)" $(CODE_LIMIT)/eco.stamp $(CODE_LIMIT)/repair.stamp $(CODE_LIMIT)/eco/variant $(LANE)/final.gds \
	  $(wildcard flow/common/final_*.tcl) scripts/frozen_except.py $(CODE_LIMIT_FROZEN)

$(CODE_LIMIT)/final.gds: $(CODE_LIMIT)/final.stamp
	$(call CODE_LIMIT_ORFS,do-6_report FLOW_VARIANT=$(CODE_LIMIT_VARIANT))
	$(call CODE_LIMIT_ORFS,do-gds LANE_GDS=$(abspath $(LANE)/final.gds) 'GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)|sd_link_tx' \
	  FLOW_VARIANT=$(CODE_LIMIT_VARIANT))
	cp $(CODE_LIMIT_RESULTS)/6_final.def $(CODE_LIMIT)/final.def
	cp $(CODE_LIMIT_RESULTS)/6_final.v $(CODE_LIMIT)/final.v
	cp $(CODE_LIMIT_RESULTS)/6_final.spef $(CODE_LIMIT)/final.spef
	$(PYTHON) scripts/frozen_except.py --start $(CODE_LIMIT)/start.def --final $(CODE_LIMIT)/final.def --out $(CODE_LIMIT)/frozen.toml
	@if ! cmp -s $(CODE_LIMIT)/frozen.toml $(CODE_LIMIT_FROZEN); then \
	  diff $(CODE_LIMIT_FROZEN) $(CODE_LIMIT)/frozen.toml | head -20; \
	  echo "final-code-limit: the start cells that the ECO removed or moved differ from $(CODE_LIMIT_FROZEN),"; \
	  echo "final-code-limit: which sign-off reads; review $(CODE_LIMIT)/frozen.toml and commit it there"; exit 1; \
	fi
	cp $(CODE_LIMIT_RESULTS)/6_final.gds $@
	IMAGE_LEFS="$(TOP_CHECK_LEFS)" IMAGE_DEF=$(abspath $(CODE_LIMIT)/final.def) IMAGE_PNG=$(abspath $(CODE_LIMIT)/final.png) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/layout_image.tcl

# Scan shift through the top's chains in the new order
scan-shift-code-limit: $(CODE_LIMIT)/final.gds
	$(MAKE) --no-print-directory scan-shift-top SIM_TOP_NETLIST=$(CODE_LIMIT)/final.v \
	  SIM_TOP_SCAN_REPORT=$(CODE_LIMIT)/eco/scan_chains.txt SIM_DIR=$(CODE_LIMIT)/sim

# Parasitics of the ECO's layout at each corner, over the lanes' abstracts, as the base top's
CODE_LIMIT_EXTRACTED := $(CODE_LIMIT)/extracted
.PHONY: extract-code-limit views-code-limit
extract-code-limit: $(CODE_LIMIT_EXTRACTED)/banjo_oac_slow.spef

$(CODE_LIMIT_EXTRACTED)/banjo_oac_slow.spef: $(CODE_LIMIT)/final.gds $(LANE_VIEW_DIR)/oac_lane.lef flow/common/extract_corners.tcl
	$(call extract_corners,banjo_oac,$(CODE_LIMIT_EXTRACTED),$(CODE_LIMIT)/final.def,$(TOP_CHECK_LEFS))

$(CODE_LIMIT_EXTRACTED)/banjo_oac_%.spef: $(CODE_LIMIT_EXTRACTED)/banjo_oac_slow.spef
	@test -f $@

# Views of the ECO's top for the chip, one corner a session
code_limit_spef = $(CODE_LIMIT_EXTRACTED)/banjo_oac_$(1).spef
views-code-limit: $(CODE_LIMIT)/views/banjo_oac.lef

$(CODE_LIMIT)/views/banjo_oac.lef: $(CODE_LIMIT)/final.gds $(foreach corner,slow typ fast,$(call code_limit_spef,$(corner))) \
  flow/common/write_views.tcl $(TOP_SDC)
	$(call views_of,CODE_LIMIT_ORFS,banjo_oac,$(CODE_LIMIT)/views,code_limit_spef,$(TOP_SDC),$(CODE_LIMIT_VARIANT))

$(CODE_LIMIT)/views/%.lib: $(CODE_LIMIT)/views/banjo_oac.lef
	@test -f $@
