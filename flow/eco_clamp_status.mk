# Clamp status flag, a metal-only ECO on the code ceiling ECO's routed top

CLAMP_STATUS := $(BUILD)/clamp_status
CLAMP_STATUS_PATCH ?= eco/clamp_status/rtl.patch
CLAMP_STATUS_TB_PATCHES := eco/clamp_status/model.patch eco/clamp_status/bench.patch

.PHONY: clamp-copy function-clamp-status

# Copies of the RTL and the testbench with both changes, the ceiling's patches first
clamp-copy: $(CLAMP_STATUS)/rtl.f

$(CLAMP_STATUS)/copy.stamp: FORCE
	@$(STAMP) $@ "" $(RTL) $(CODE_LIMIT_TB) $(CODE_LIMIT_PATCH) $(CODE_LIMIT_TB_PATCHES) $(wildcard $(CLAMP_STATUS_PATCH) $(CLAMP_STATUS_TB_PATCHES))

# Apply each patch in turn and refuse a missing patch, any reject or a fuzzy hunk
$(CLAMP_STATUS)/rtl.f: $(CLAMP_STATUS)/copy.stamp
	rm -rf $(CLAMP_STATUS)/rtl $(CLAMP_STATUS)/tb && mkdir -p $(CLAMP_STATUS)/rtl $(CLAMP_STATUS)/tb
	cp $(RTL) $(CLAMP_STATUS)/rtl/
	cp $(CODE_LIMIT_TB) $(CLAMP_STATUS)/tb/
	@for patch in $(CODE_LIMIT_PATCH) $(CODE_LIMIT_TB_PATCHES) $(CLAMP_STATUS_PATCH) $(CLAMP_STATUS_TB_PATCHES); do \
	  echo "clamp-copy: applying $$patch"; \
	  test -f $$patch || { echo "clamp-copy: $$patch is missing"; exit 1; }; \
	  file=$$(realpath $$patch) && (cd $(CLAMP_STATUS) && patch -p1 --no-backup-if-mismatch --forward --fuzz=0 \
	    --reject-file=- < $$file) || { echo "clamp-copy: $$patch did not apply cleanly"; exit 1; }; \
	done
	@if find $(CLAMP_STATUS)/rtl $(CLAMP_STATUS)/tb -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "clamp-copy: a patch left rejects"; exit 1; fi
	ls $(abspath $(CLAMP_STATUS))/rtl/*.v > $@

# The configuration's function checks on the twice-patched copies
function-clamp-status: clamp-copy
	$(SIGNOFF) run signoff/banjo_oac-clamp_status.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out $(CI_OUT)/clamp_status_function

# Layout steps and synthesis share the machine with other work, so they take four threads.
CLAMP_STATUS_THREADS := 4
CLAMP_STATUS_VARIANT := clamp_status

# Masters of the spare groups' gates
CLAMP_STATUS_SPARE_GATES := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1 \
  sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_buf_2
# Both syntheses may use the spare gates, the tie cells and the plain twin of the spare scan flop alone, so
# that every new gate has a spare of its master and the two netlists differ only where the RTL does.
# Synthesis maps no register to a scan flop, so the registers take sg13g2_dfrbpq_1, whose scan twin
# sg13g2_sdfrbpq_1 is the spare flop.
CLAMP_STATUS_CELLS := $(CLAMP_STATUS_SPARE_GATES) sg13g2_tiehi sg13g2_tielo sg13g2_dfrbpq_1
STD_CELLS := $(shell sed -n 's/^ *cell *( *"\{0,1\}\(sg13g2_[A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' $(STD_SLOW))
CLAMP_STATUS_DONT_USE := $(filter-out $(CLAMP_STATUS_CELLS),$(STD_CELLS))

.PHONY: synth-clamp-status

# Syntheses of the code ceiling RTL and of the clamp RTL on the spare masters
synth-clamp-status: $(CLAMP_STATUS)/synth.v $(CLAMP_STATUS)/base/synth.v

$(CLAMP_STATUS)/base/synth.stamp: $(CODE_LIMIT)/rtl.f FORCE
	@$(STAMP) $@ "$(CLAMP_STATUS_DONT_USE) $(CLAMP_STATUS_THREADS)" $(CODE_LIMIT)/copy.stamp $(wildcard $(TOP_SDC)) \
	  $(PHY_VIEWS) tools/synth.tcl tools/flow.mk

$(CLAMP_STATUS)/base/synth.v: THREADS := $(CLAMP_STATUS_THREADS)
$(CLAMP_STATUS)/base/synth.v: SYNTH_DONT_USE = $(CLAMP_STATUS_DONT_USE)
$(CLAMP_STATUS)/base/synth.v: $(CLAMP_STATUS)/base/synth.stamp
	ls $(abspath $(CODE_LIMIT))/rtl/*.v > $(CLAMP_STATUS)/base/rtl.f
	$(call synthesize,banjo_oac,$(CLAMP_STATUS)/base,$(CLAMP_STATUS)/base/rtl.f,$(wildcard $(TOP_SDC)),$(TOP_LIBS),$(TOP_LEFS),oac_lane sd_link_tx,,0)

$(CLAMP_STATUS)/synth.stamp: $(CLAMP_STATUS)/rtl.f FORCE
	@$(STAMP) $@ "$(CLAMP_STATUS_DONT_USE) $(CLAMP_STATUS_THREADS)" $(CLAMP_STATUS)/copy.stamp $(wildcard $(TOP_SDC)) \
	  $(PHY_VIEWS) tools/synth.tcl tools/flow.mk

$(CLAMP_STATUS)/synth.v: THREADS := $(CLAMP_STATUS_THREADS)
$(CLAMP_STATUS)/synth.v: SYNTH_DONT_USE = $(CLAMP_STATUS_DONT_USE)
$(CLAMP_STATUS)/synth.v: $(CLAMP_STATUS)/synth.stamp
	$(call synthesize,banjo_oac,$(CLAMP_STATUS),$(CLAMP_STATUS)/rtl.f,$(wildcard $(TOP_SDC)),$(TOP_LIBS),$(TOP_LEFS),oac_lane sd_link_tx,,1)

# Metal-only ECO on the code ceiling ECO's final layout
# The code ceiling ECO is not rebuilt here: its final layout and chain report must exist, and their
# content enters the stamp.
CLAMP_STATUS_SOURCE_VARIANT ?= $(CODE_LIMIT_VARIANT)
CLAMP_STATUS_START ?= $(CODE_LIMIT)/final.def
CLAMP_STATUS_SOURCE = $(call eco_results,$(TOP),banjo_oac,$(CLAMP_STATUS_SOURCE_VARIANT))
CLAMP_STATUS_RESULTS = $(call eco_results,$(TOP),banjo_oac,$(CLAMP_STATUS_VARIANT))
CLAMP_STATUS_BASE_CHAINS = $(CODE_LIMIT)/eco/scan_chains.txt
CLAMP_STATUS_REPORTS = $(TOP)/orfs/reports/ihp-sg13g2/banjo_oac/$(CLAMP_STATUS_VARIANT)
CLAMP_STATUS_ORFS = $(call orfs,banjo_oac,$(TOP),TOP_NETLIST=$(abspath $(CLAMP_STATUS)/synth.v) TOP_SDC=$(abspath $(TOP_SDC)) \
  LANE_VIEWS=$(abspath $(LANE_VIEW_DIR)) NUM_CORES=$(CLAMP_STATUS_THREADS),$(1))
# Layers that the new wiring may use, as a routing range and as masks
# Metal1 changes only by the pads of new Via1 cuts. The top metals and their vias, which carry the
# supply straps, stay as they are. Metal2 to Metal4 alone left 58 or more violations in the PHY register
# band, which the code ceiling's wiring fills (run eco-clamp-1).
CLAMP_STATUS_LAYERS ?= Metal2-Metal5
CLAMP_STATUS_MASKS ?= Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
# Spare groups that the mapping passes over, such as groups in rows that routing cannot reach
CLAMP_STATUS_PASS_OVER ?=
# Routing of the changed nets: direct, in the layout itself, where the router may move other wires within
# the layer range to make way; or held, in a scratch session with every other net held as special wiring
# and the result spliced back (run eco-clamp-1)
CLAMP_STATUS_ROUTE ?= direct
# Distance from a changed net's pin within which other nets may give way in direct routing, um
CLAMP_STATUS_FREE ?= 2
CLAMP_STATUS_ECO_FILES := flow/eco_clamp_status.mk flow/common/eco_function.tcl flow/common/spare_query.tcl \
  flow/common/eco_metal.tcl flow/common/eco_lane_antenna.tcl scripts/eco_cones.py scripts/spare_map.py scripts/sim_netlist.py
.PHONY: eco-clamp-status final-clamp-status scan-shift-clamp-status extract-clamp-status views-clamp-status
eco-clamp-status: $(CLAMP_STATUS)/eco/variant

$(CLAMP_STATUS)/eco.stamp: $(CLAMP_STATUS)/synth.v $(CLAMP_STATUS)/base/synth.v FORCE
	@$(STAMP) $@ "$(CLAMP_STATUS_THREADS) $(CLAMP_STATUS_SOURCE_VARIANT) $(CLAMP_STATUS_LAYERS) $(CLAMP_STATUS_MASKS) $(CLAMP_STATUS_PASS_OVER) $(CLAMP_STATUS_ROUTE) $(CLAMP_STATUS_FREE)" \
	  $(CLAMP_STATUS)/synth.v $(CLAMP_STATUS)/base/synth.v $(CLAMP_STATUS_SOURCE)/6_1_fill.odb \
	  $(CLAMP_STATUS_SOURCE)/6_1_fill.sdc $(CLAMP_STATUS_BASE_CHAINS) $(CLAMP_STATUS_ECO_FILES)

$(CLAMP_STATUS)/eco/variant: $(CLAMP_STATUS)/eco.stamp
	@started=$$(date +%s); \
	rm -rf $(CLAMP_STATUS)/eco $(CLAMP_STATUS_RESULTS) && mkdir -p $(CLAMP_STATUS)/eco $(CLAMP_STATUS_RESULTS) && \
	$(call CLAMP_STATUS_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_function.tcl RUN_LOG_NAME_STEM=6_clamp_status_dump \
	  ECO_FUNCTION_STEP=dump ECO_SOURCE=$(CLAMP_STATUS_SOURCE)/6_1_fill.odb ECO_DIR=$(abspath $(CLAMP_STATUS))/eco) > /dev/null && \
	$(call CLAMP_STATUS_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/spare_query.tcl RUN_LOG_NAME_STEM=6_clamp_status_spares \
	  ECO_SOURCE=$(CLAMP_STATUS_SOURCE)/6_1_fill.odb ECO_SPARES=$(abspath $(CLAMP_STATUS))/eco/spares.txt) \
	  | grep '^spare_cells:' && \
	$(PYTHON) scripts/eco_cones.py --complements --rectify --prefix clamp --base $(CLAMP_STATUS)/base/synth.v --patched $(CLAMP_STATUS)/synth.v \
	  --layout $(CLAMP_STATUS)/eco/layout.txt --liberty $(STD_SLOW) --plan $(CLAMP_STATUS)/eco/plan.tcl \
	  --report $(CLAMP_STATUS)/eco/cones.txt && \
	touch $(CLAMP_STATUS)/eco/excluded.txt $(CLAMP_STATUS)/eco/diodes.txt $(CLAMP_STATUS)/eco/held.txt && \
	for group in $(CLAMP_STATUS_PASS_OVER); do \
	  awk -v group=$$group '$$6 == group { print $$1 }' $(CLAMP_STATUS)/eco/spares.txt >> $(CLAMP_STATUS)/eco/excluded.txt; \
	done && \
	for attempt in $$(seq 1 16); do \
	  $(PYTHON) scripts/spare_map.py --plan $(CLAMP_STATUS)/eco/plan.tcl --spares $(CLAMP_STATUS)/eco/spares.txt \
	    --layout $(CLAMP_STATUS)/eco/layout.txt --chains $(CLAMP_STATUS_BASE_CHAINS) --edits $(CLAMP_STATUS)/eco/edits.tcl \
	    --chain-report $(CLAMP_STATUS)/eco/scan_chains.txt --report $(CLAMP_STATUS)/eco/spares.rpt \
	    --exclude $(CLAMP_STATUS)/eco/excluded.txt --diodes $(CLAMP_STATUS)/eco/diodes.txt || exit 1; \
	  if [ $(CLAMP_STATUS_ROUTE) = direct ]; then \
	    $(call CLAMP_STATUS_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_metal.tcl RUN_LOG_NAME_STEM=6_clamp_status_direct \
	      ECO_METAL_STEP=apply ECO_METAL_DIRECT=1 ECO_SOURCE=$(CLAMP_STATUS_SOURCE)/6_1_fill.odb ECO_DIR=$(abspath $(CLAMP_STATUS))/eco \
	      ECO_EDITS=$(abspath $(CLAMP_STATUS))/eco/edits.tcl ECO_CHAIN_REPORT=$(abspath $(CLAMP_STATUS))/eco/scan_chains.txt \
	      ECO_METAL_LAYERS=$(CLAMP_STATUS_LAYERS) ECO_METAL_FREE=$(CLAMP_STATUS_FREE) 'ECO_METAL_MASKS=$(CLAMP_STATUS_MASKS)' ECO_LANE_ANTENNA=$(CURDIR)/flow/common/eco_lane_antenna.tcl \
	      ECO_RESULT=$(CLAMP_STATUS_RESULTS)/6_1_fill.odb) > $(CLAMP_STATUS)/eco/direct.log 2>&1; status=$$?; \
	    cp $(CLAMP_STATUS)/eco/direct.log $(CLAMP_STATUS)/eco/direct.$$attempt.log; \
	    if [ -f $(CLAMP_STATUS)/eco/route_drc.rpt ]; then cp $(CLAMP_STATUS)/eco/route_drc.rpt $(CLAMP_STATUS)/eco/route_drc.$$attempt.rpt; fi; \
	    grep '^eco_metal:' $(CLAMP_STATUS)/eco/direct.log | grep -v ': chain'; \
	    if [ $$status -eq 0 ]; then break; fi; \
	    if [ -s $(CLAMP_STATUS)/eco/antenna_pins.txt ]; then \
	      echo "eco-clamp-status: attempt $$attempt, spare diodes go beside the gates that break the antenna rule"; \
	      cat $(CLAMP_STATUS)/eco/antenna_pins.txt >> $(CLAMP_STATUS)/eco/diodes.txt; continue; fi; \
	    if [ -s $(CLAMP_STATUS)/eco/shut_in.txt ]; then \
	      echo "eco-clamp-status: attempt $$attempt, spares shut in are passed over"; \
	      cat $(CLAMP_STATUS)/eco/shut_in.txt >> $(CLAMP_STATUS)/eco/excluded.txt; continue; fi; \
	    if [ -s $(CLAMP_STATUS)/eco/held_new.txt ]; then \
	      echo "eco-clamp-status: attempt $$attempt, nets moved onto the held masks or detoured stay fixed"; \
	      cat $(CLAMP_STATUS)/eco/held_new.txt >> $(CLAMP_STATUS)/eco/held.txt; continue; fi; \
	    if [ -s $(CLAMP_STATUS)/eco/hot.txt ]; then \
	      echo "eco-clamp-status: attempt $$attempt, spares among the violations are passed over"; \
	      cat $(CLAMP_STATUS)/eco/hot.txt >> $(CLAMP_STATUS)/eco/excluded.txt; continue; fi; \
	    grep -h '^Error\|^\[ERROR' $(CLAMP_STATUS)/eco/direct.log | tail -3; \
	    echo "eco-clamp-status: routing failed, see $(CLAMP_STATUS)/eco/direct.log"; exit 1; \
	  fi; \
	  $(call CLAMP_STATUS_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_metal.tcl RUN_LOG_NAME_STEM=6_clamp_status_apply \
	    ECO_METAL_STEP=apply ECO_SOURCE=$(CLAMP_STATUS_SOURCE)/6_1_fill.odb ECO_DIR=$(abspath $(CLAMP_STATUS))/eco \
	    ECO_EDITS=$(abspath $(CLAMP_STATUS))/eco/edits.tcl ECO_CHAIN_REPORT=$(abspath $(CLAMP_STATUS))/eco/scan_chains.txt) \
	    > $(CLAMP_STATUS)/eco/apply.log 2>&1 || { tail -20 $(CLAMP_STATUS)/eco/apply.log; exit 1; }; \
	  grep '^eco_metal:' $(CLAMP_STATUS)/eco/apply.log | grep -v ': chain'; \
	  $(call CLAMP_STATUS_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_metal.tcl RUN_LOG_NAME_STEM=6_clamp_status_route \
	    ECO_METAL_STEP=route ECO_DIR=$(abspath $(CLAMP_STATUS))/eco ECO_METAL_LAYERS=$(CLAMP_STATUS_LAYERS) \
	    'ECO_METAL_MASKS=$(CLAMP_STATUS_MASKS)') > $(CLAMP_STATUS)/eco/route.log 2>&1; status=$$?; \
	  cp $(CLAMP_STATUS)/eco/route.log $(CLAMP_STATUS)/eco/route.$$attempt.log; \
	  if [ -f $(CLAMP_STATUS)/eco/route_drc.rpt ]; then cp $(CLAMP_STATUS)/eco/route_drc.rpt $(CLAMP_STATUS)/eco/route_drc.$$attempt.rpt; fi; \
	  grep '^eco_metal:' $(CLAMP_STATUS)/eco/route.log | grep -v 'joins its kept wiring'; \
	  if [ -s $(CLAMP_STATUS)/eco/shut_in.txt ]; then \
	    echo "eco-clamp-status: attempt $$attempt, spares shut in by held wiring are passed over"; \
	    cat $(CLAMP_STATUS)/eco/shut_in.txt >> $(CLAMP_STATUS)/eco/excluded.txt; continue; fi; \
	  if [ $$status -ne 0 ] && [ -s $(CLAMP_STATUS)/eco/held_new.txt -o -s $(CLAMP_STATUS)/eco/hot.txt ]; then \
	    echo "eco-clamp-status: attempt $$attempt, detoured nets stay held and spares among the violations or far from their nets are passed over"; \
	    cat $(CLAMP_STATUS)/eco/held_new.txt >> $(CLAMP_STATUS)/eco/held.txt 2>/dev/null; \
	    cat $(CLAMP_STATUS)/eco/hot.txt >> $(CLAMP_STATUS)/eco/excluded.txt 2>/dev/null; continue; fi; \
	  if [ $$status -ne 0 ]; then grep -h '^Error\|^\[ERROR' $(CLAMP_STATUS)/eco/route.log | tail -3; \
	    echo "eco-clamp-status: routing failed, see $(CLAMP_STATUS)/eco/route.log"; exit 1; fi; \
	  $(call CLAMP_STATUS_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_metal.tcl RUN_LOG_NAME_STEM=6_clamp_status_splice \
	    ECO_METAL_STEP=splice ECO_DIR=$(abspath $(CLAMP_STATUS))/eco ECO_RESULT=$(CLAMP_STATUS_RESULTS)/6_1_fill.odb) \
	    > $(CLAMP_STATUS)/eco/splice.log 2>&1; status=$$?; \
	  grep '^eco_metal:' $(CLAMP_STATUS)/eco/splice.log; \
	  if [ -s $(CLAMP_STATUS)/eco/antenna_pins.txt ]; then \
	    echo "eco-clamp-status: attempt $$attempt, spare diodes go beside the gates that break the antenna rule"; \
	    cat $(CLAMP_STATUS)/eco/antenna_pins.txt >> $(CLAMP_STATUS)/eco/diodes.txt; status=1; continue; fi; \
	  if [ $$status -ne 0 ]; then tail -20 $(CLAMP_STATUS)/eco/splice.log; exit 1; fi; \
	  break; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco-clamp-status: no clean result in 16 attempts"; exit 1; fi; \
	cp $(CLAMP_STATUS_SOURCE)/6_1_fill.sdc $(CLAMP_STATUS_SOURCE)/6_final.sdc $(CLAMP_STATUS_RESULTS)/ && \
	mkdir -p $(CLAMP_STATUS_REPORTS) && cp $(CLAMP_STATUS)/eco/scan_chains.txt $(CLAMP_STATUS_REPORTS)/ && \
	cat $(CLAMP_STATUS)/eco/cones.txt $(CLAMP_STATUS)/eco/spares.rpt $(CLAMP_STATUS)/eco/eco_metal.rpt > $(CLAMP_STATUS)/eco.rpt && \
	echo "eco-clamp-status: stage took $$(( $$(date +%s) - started )) s, changes in $(CLAMP_STATUS)/eco.rpt" && \
	echo $(CLAMP_STATUS_VARIANT) > $@

# Final report, GDS, netlist, parasitics and picture of the ECO's layout
# The code ceiling ECO's final DEF is the frozen start of sign-off. Every cell keeps its
# master and place, fill included, so the start and final layouts must list the same cells.
final-clamp-status: $(CLAMP_STATUS)/final.gds

$(CLAMP_STATUS)/final.stamp: $(CLAMP_STATUS)/eco/variant FORCE
	@$(STAMP) $@ "$(CLAMP_STATUS_THREADS)" $(CLAMP_STATUS)/eco.stamp $(CLAMP_STATUS)/eco/variant $(LANE)/final.gds \
	  $(CLAMP_STATUS_START) $(wildcard flow/common/final_*.tcl) scripts/frozen_except.py

$(CLAMP_STATUS)/final.gds: $(CLAMP_STATUS)/final.stamp
	cp $(CLAMP_STATUS_START) $(CLAMP_STATUS)/start.def
	$(call CLAMP_STATUS_ORFS,do-6_report FLOW_VARIANT=$(CLAMP_STATUS_VARIANT))
	$(call CLAMP_STATUS_ORFS,do-gds LANE_GDS=$(abspath $(LANE)/final.gds) 'GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)|sd_link_tx' \
	  FLOW_VARIANT=$(CLAMP_STATUS_VARIANT))
	cp $(CLAMP_STATUS_RESULTS)/6_final.def $(CLAMP_STATUS)/final.def
	cp $(CLAMP_STATUS_RESULTS)/6_final.v $(CLAMP_STATUS)/final.v
	cp $(CLAMP_STATUS_RESULTS)/6_final.spef $(CLAMP_STATUS)/final.spef
	$(PYTHON) scripts/frozen_except.py --start $(CLAMP_STATUS)/start.def --final $(CLAMP_STATUS)/final.def --fill '^$$' \
	  --out $(CLAMP_STATUS)/frozen.toml | tee $(CLAMP_STATUS)/frozen.log
	@grep -q ': 0 removed, 0 resized and moved, 0 moved, 0 added;' $(CLAMP_STATUS)/frozen.log || \
	  { echo "final-clamp-status: cells differ between the start and final layouts"; exit 1; }
	cp $(CLAMP_STATUS_RESULTS)/6_final.gds $@
	IMAGE_LEFS="$(TOP_CHECK_LEFS)" IMAGE_DEF=$(abspath $(CLAMP_STATUS)/final.def) IMAGE_PNG=$(abspath $(CLAMP_STATUS)/final.png) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/layout_image.tcl

# Scan shift through the top's chains in the new order
scan-shift-clamp-status: $(CLAMP_STATUS)/final.gds
	$(MAKE) --no-print-directory scan-shift-top SIM_TOP_NETLIST=$(CLAMP_STATUS)/final.v \
	  SIM_TOP_SCAN_REPORT=$(CLAMP_STATUS)/eco/scan_chains.txt SIM_DIR=$(CLAMP_STATUS)/sim

# Parasitics of the ECO's layout at each corner, over the lanes' abstracts
CLAMP_STATUS_EXTRACTED := $(CLAMP_STATUS)/extracted
extract-clamp-status: $(CLAMP_STATUS_EXTRACTED)/banjo_oac_slow.spef

$(CLAMP_STATUS_EXTRACTED)/banjo_oac_slow.spef: $(CLAMP_STATUS)/final.gds $(LANE_VIEW_DIR)/oac_lane.lef flow/common/extract_corners.tcl
	$(call extract_corners,banjo_oac,$(CLAMP_STATUS_EXTRACTED),$(CLAMP_STATUS)/final.def,$(TOP_CHECK_LEFS))

$(CLAMP_STATUS_EXTRACTED)/banjo_oac_%.spef: $(CLAMP_STATUS_EXTRACTED)/banjo_oac_slow.spef
	@test -f $@

# Views of the ECO's top for the chip, one corner a session
clamp_status_spef = $(CLAMP_STATUS_EXTRACTED)/banjo_oac_$(1).spef
views-clamp-status: $(CLAMP_STATUS)/views/banjo_oac.lef

$(CLAMP_STATUS)/views/banjo_oac.lef: $(CLAMP_STATUS)/final.gds $(foreach corner,slow typ fast,$(call clamp_status_spef,$(corner))) \
  flow/common/write_views.tcl $(TOP_SDC)
	$(call views_of,CLAMP_STATUS_ORFS,banjo_oac,$(CLAMP_STATUS)/views,clamp_status_spef,$(TOP_SDC),$(CLAMP_STATUS_VARIANT))

$(CLAMP_STATUS)/views/%.lib: $(CLAMP_STATUS)/views/banjo_oac.lef
	@test -f $@
