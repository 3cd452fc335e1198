# Banjo-OAC implementation flow

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
# Thread count of every layout step, fixed so that runs repeat exactly
THREADS := 8
NEWTON_ITERS ?= 1
PYTHON ?= python3
OPENROAD ?= openroad

LANE := $(BUILD)/oac_lane
TOP := $(BUILD)/banjo_oac
RTL := $(sort $(wildcard rtl/*.v))
LANE_SDC ?= constraints/oac_lane_func.sdc
TOP_SDC ?= constraints/banjo_oac_func.sdc
STAMP := flow/stamp.sh

# Kit views
STD_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_$(1)_c2_bm_bist_slow_1p08V_125C.lib
SRAM_LEF = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_$(1)_c2_bm_bist.lef
LANE_LIBS := $(STD_SLOW) $(call SRAM_SLOW,256x64) $(call SRAM_SLOW,64x64)
LANE_LEFS := $(call SRAM_LEF,256x64) $(call SRAM_LEF,64x64)
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
# The top is built on the routed lane's views; continuous integration places it on the placed lane's.
LANE_VIEW_DIR ?= $(LANE)/views
LANE_VIEWS = $(LANE_VIEW_DIR)/oac_lane.lef $(LANE_VIEW_DIR)/oac_lane_slow.lib $(LANE_VIEW_DIR)/oac_lane_typ.lib $(LANE_VIEW_DIR)/oac_lane_fast.lib
TOP_CHECK_LEFS = $(KIT_LEFS) $(call SRAM_LEF,256x48) views/sd_link_tx.lef $(LANE_VIEW_DIR)/oac_lane.lef
# Folder of the top's final and checked DEF files
TOP_CHECK_DIR ?= $(TOP)
BACKEND_FILES = $(wildcard flow/*/backend.mk flow/*/cts_*.tcl flow/*/eco_*.sdc flow/*/route_*.tcl flow/common/final_*.tcl flow/common/eco*.tcl \
  flow/common/extract_*.tcl)
PHY_VIEWS := views/sd_link_tx.lef views/sd_link_tx_slow.lib views/sd_link_tx_fast.lib
TOP_LIBS := $(STD_SLOW) $(call SRAM_SLOW,256x48) views/sd_link_tx_slow.lib
TOP_LEFS := $(call SRAM_LEF,256x48) views/sd_link_tx.lef

include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk
include flow/eco.mk

# The flow on one level
# orfs LEVEL,WORK,SETTINGS,TARGETS
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(2))/orfs PROJECT_FLOW=$(CURDIR)/flow PROJECT_ROOT=$(CURDIR) NUM_CORES=$(THREADS) $(ORFS_TOOLS) $(3) $(4)
orfs_results = $(abspath $(1))/orfs/results/ihp-sg13g2/$(2)/base

.DEFAULT_GOAL := all
.PHONY: all signoff function-both views-top extract-top extract-lane views-lane-flow-spef cts-top route-top final-top cts-lane route-lane final-lane views-lane synth-lane place-lane synth-top place-top ci-flow equiv-lane check-floorplan check-floorplan-test check-reset-paths check-reset-paths-test function-top function-lane early-lane early-top ci ci-checks model-check model-check-test check-flow-top FORCE
all: place-lane

# Lane synthesis
synth-lane: $(LANE)/synth.v

$(LANE)/synth.stamp: FORCE
	@$(STAMP) $@ "NEWTON_ITERS=$(NEWTON_ITERS) $(SYNTH_DONT_USE)" $(RTL) $(wildcard $(LANE_SDC)) tools/synth.tcl tools/flow.mk

# Synthesis reads a copy of the RTL, which the equivalence check reads again later.
$(LANE)/synth.v: $(LANE)/synth.stamp
	rm -rf $(LANE)/rtl && mkdir -p $(LANE)/rtl && cp $(RTL) $(LANE)/rtl/
	ls $(abspath $(LANE))/rtl/*.v > $(LANE)/rtl.f
	$(call synthesize,oac_lane,$(LANE),$(LANE)/rtl.f,$(wildcard $(LANE_SDC)),$(LANE_LIBS),$(LANE_LEFS),,NEWTON_ITERS=$(NEWTON_ITERS),1)

# Lane placement
# A stage reruns only when its stamp changes, that is when the content of one of its inputs does.
LANE_ORFS = $(call orfs,oac_lane,$(LANE),LANE_NETLIST=$(abspath $(LANE)/synth.v) LANE_SDC=$(abspath $(LANE_SDC)),$(1))
place-lane: $(LANE)/placed.def

$(LANE)/place.stamp: $(LANE)/synth.v FORCE
	@$(STAMP) $@ "THREADS=$(THREADS)" $(LANE)/synth.v $(wildcard constraints/oac_lane_*.sdc) $(filter-out $(BACKEND_FILES),$(wildcard flow/oac_lane/*) \
	  $(wildcard flow/common/*)) tools/flow.mk

$(LANE)/placed.def: $(LANE)/place.stamp
	rm -rf $(LANE)/orfs
	$(call LANE_ORFS,do-yosys do-1_synth do-floorplan do-place)
	$(call LANE_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/export.tcl RUN_LOG_NAME_STEM=3_export \
	  EXPORT_ODB=3_place.odb EXPORT_SDC_IN=3_place.sdc EXPORT_DEF=$(abspath $@) EXPORT_NETLIST=$(abspath $(LANE)/placed.v))
	$(call LANE_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report)
	IMAGE_LEFS="$(KIT_LEFS) $(LANE_LEFS)" IMAGE_DEF=$(abspath $@) IMAGE_PNG=$(abspath $(LANE)/placed.png) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/layout_image.tcl
	rm -rf $(LANE)/views_placed && mkdir -p $(LANE)/views_placed
	$(foreach corner,slow typ fast,$(call LANE_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=3_views_$(corner) \
	  CORNERS=$(corner) VIEW_SOURCE=3_place VIEW_SDC=$(LANE_SDC) VIEW_DIR=$(abspath $(LANE)/views_placed)) &&) true

$(LANE)/views_placed/%: $(LANE)/placed.def
	@test -f $@

# Lane clock tree
# Each stage saves its database in the flow's results and reruns only when the content of its inputs changes.
cts-lane: $(LANE)/cts.done

$(LANE)/cts.stamp: $(LANE)/placed.def FORCE
	@$(STAMP) $@ "THREADS=$(THREADS)" $(LANE)/place.stamp flow/oac_lane/backend.mk $(wildcard flow/common/cts_*.tcl)

$(LANE)/cts.done: $(LANE)/cts.stamp
	$(call LANE_ORFS,do-cts)
	$(call LANE_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/cts_report.tcl RUN_LOG_NAME_STEM=4_report REPORT_SOURCE=4_cts)
	touch $@

# Lane global and detailed routing
route-lane: $(LANE)/route.done

$(LANE)/route.stamp: $(LANE)/cts.done FORCE
	@$(STAMP) $@ "THREADS=$(THREADS)" $(LANE)/cts.stamp $(wildcard flow/common/route_*.tcl flow/oac_lane/route_*.tcl)

$(LANE)/route.done: $(LANE)/route.stamp
	$(call LANE_ORFS,do-5_1_grt)
	$(call LANE_ORFS,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

# Lane GDS, netlist, parasitics and picture, of the ECO's layout where it repaired
final-lane: $(LANE)/final.gds

$(LANE)/final.stamp: $(LANE)/eco/variant FORCE
	@$(STAMP) $@ "THREADS=$(THREADS)" $(LANE)/eco.stamp $(LANE)/eco/variant $(wildcard flow/common/final_*.tcl)

$(LANE)/final.gds: $(LANE)/final.stamp
	$(call LANE_ORFS,do-6_report FLOW_VARIANT=$(LANE_FINAL_VARIANT))
	$(call LANE_ORFS,do-gds FLOW_VARIANT=$(LANE_FINAL_VARIANT))
	cp $(LANE_FINAL_RESULTS)/6_final.def $(LANE)/final.def
	cp $(LANE_FINAL_RESULTS)/6_final.v $(LANE)/final.v
	cp $(LANE_FINAL_RESULTS)/6_final.spef $(LANE)/final.spef
	cp $(LANE_FINAL_RESULTS)/6_final.gds $@
	IMAGE_LEFS="$(KIT_LEFS) $(LANE_LEFS)" IMAGE_DEF=$(abspath $(LANE)/final.def) IMAGE_PNG=$(abspath $(LANE)/final.png) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/layout_image.tcl

# Parasitics of a routed level at each corner, extracted as sign-off does
# OpenROAD extracts from the final DEF with the technology LEF's via resistances and the PDK's rules. The
# corners scale the capacitance as sign-off's maximum and minimum RC. The flow's own final.spef, with a
# tenth of the via resistance, stays for the final report.
CORNER_CAP_SCALE := slow 1.12 typ 1 fast 0.88
EXTRACT_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
# extract_corners DESIGN,FOLDER,DEF,LEFS
define extract_corners
	mkdir -p $(2)
	EXTRACT_DESIGN=$(1) EXTRACT_DIR=$(2) EXTRACT_DEF=$(3) EXTRACT_LEFS="$(4)" EXTRACT_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_CAP_SCALE="$(CORNER_CAP_SCALE)" EXTRACT_THREADS=$(VIEW_THREADS) \
	  $(OPENROAD) -no_splash -exit flow/common/extract_corners.tcl > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }
	@grep '^extract_corners: .* extracted in' $(2)/extract.log
endef
VIEW_THREADS ?= 4
LANE_EXTRACTED := $(LANE)/extracted

extract-lane: $(LANE_EXTRACTED)/oac_lane_slow.spef

$(LANE_EXTRACTED)/oac_lane_slow.spef: $(LANE)/final.gds flow/common/extract_corners.tcl
	$(call extract_corners,oac_lane,$(LANE_EXTRACTED),$(LANE)/final.def,$(KIT_LEFS) $(LANE_LEFS))

$(LANE_EXTRACTED)/oac_lane_%.spef: $(LANE_EXTRACTED)/oac_lane_slow.spef
	@test -f $@

# Lane views for the top, one corner a session
# A session with several corners loaded gives the fast view the slow clock-to-output, which hides hold at the top.
# views_of LEVEL_ORFS,LEVEL,FOLDER,SPEF_OF_CORNER,SDC,VARIANT
views_of = rm -rf $(3) && mkdir -p $(3) && \
	$(foreach corner,slow typ fast,$(call $(1),run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=6_views_$(corner) \
	  CORNERS=$(corner) VIEW_SOURCE=6_final VIEW_SPEF=$(abspath $(call $(4),$(corner))) VIEW_SDC=$(5) \
	  VIEW_DIR=$(abspath $(3)) FLOW_VARIANT=$(6)) &&) true
lane_spef = $(LANE_EXTRACTED)/oac_lane_$(1).spef
lane_flow_spef = $(LANE)/final.spef
views-lane: $(LANE)/views/oac_lane.lef

$(LANE)/views/oac_lane.lef: $(LANE)/final.gds $(foreach corner,slow typ fast,$(call lane_spef,$(corner))) flow/common/write_views.tcl $(LANE_SDC)
	$(call views_of,LANE_ORFS,oac_lane,$(LANE)/views,lane_spef,$(LANE_SDC),$(LANE_FINAL_VARIANT))

$(LANE)/views/%.lib: $(LANE)/views/oac_lane.lef
	@test -f $@

# Lane views on the flow's own parasitics, as release 1.1 wrote them, for the view check's test
views-lane-flow-spef: $(LANE)/views_flow_spef/oac_lane.lef

$(LANE)/views_flow_spef/oac_lane.lef: $(LANE)/final.gds flow/common/write_views.tcl $(LANE_SDC)
	$(call views_of,LANE_ORFS,oac_lane,$(LANE)/views_flow_spef,lane_flow_spef,$(LANE_SDC),$(LANE_FINAL_VARIANT))

# Copies of the RTL and the testbench with the top's changes since release 1.1
# The code ceilings, the clamp status flag and the reset-crossing mend are patches in eco/, applied in this
# order. A missing patch, a reject or a fuzzy hunk stops the copy.
PATCHED := $(BUILD)/patched
PATCHES := eco/code_limit/rtl.patch eco/code_limit/model.patch eco/code_limit/bench.patch \
  eco/clamp_status/rtl.patch eco/clamp_status/model.patch eco/clamp_status/bench.patch \
  eco/reset_crossings/rtl.patch eco/reset_crossings/bench.patch
TB := $(sort $(wildcard tb/*))
.PHONY: patched-copy
patched-copy: $(PATCHED)/rtl.f

$(PATCHED)/copy.stamp: FORCE
	@$(STAMP) $@ "$(PATCHES)" $(RTL) $(TB) $(wildcard $(PATCHES))

$(PATCHED)/rtl.f: $(PATCHED)/copy.stamp
	rm -rf $(PATCHED)/rtl $(PATCHED)/tb && mkdir -p $(PATCHED)/rtl $(PATCHED)/tb
	cp $(RTL) $(PATCHED)/rtl/
	cp $(TB) $(PATCHED)/tb/
	@for patch in $(PATCHES); do \
	  echo "patched-copy: applying $$patch"; \
	  test -f $$patch || { echo "patched-copy: $$patch is missing"; exit 1; }; \
	  file=$$(realpath $$patch) && (cd $(PATCHED) && patch -p1 --no-backup-if-mismatch --forward --fuzz=0 \
	    --reject-file=- < $$file) || { echo "patched-copy: $$patch did not apply cleanly"; exit 1; }; \
	done
	@if find $(PATCHED)/rtl $(PATCHED)/tb -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "patched-copy: a patch left rejects"; exit 1; fi
	ls $(abspath $(PATCHED))/rtl/*.v > $@

# Top synthesis of the patched RTL, the lanes left as black boxes
synth-top: $(TOP)/synth.v

# Only the RTL and its patches enter the stamp, so that a change of the testbench lays out nothing again.
$(TOP)/synth.stamp: $(PATCHED)/rtl.f FORCE
	@$(STAMP) $@ "$(SYNTH_DONT_USE)" $(RTL) $(filter %/rtl.patch,$(PATCHES)) $(wildcard $(TOP_SDC)) $(PHY_VIEWS) \
	  tools/synth.tcl tools/flow.mk

$(TOP)/synth.v: $(TOP)/synth.stamp
	rm -rf $(TOP)/rtl && mkdir -p $(TOP)/rtl && cp $(PATCHED)/rtl/*.v $(TOP)/rtl/
	ls $(abspath $(TOP))/rtl/*.v > $(TOP)/rtl.f
	$(call synthesize,banjo_oac,$(TOP),$(TOP)/rtl.f,$(wildcard $(TOP_SDC)),$(TOP_LIBS),$(TOP_LEFS),oac_lane sd_link_tx,,1)

# Lane through global placement, with the flow checks
LANE_CI = $(call orfs,oac_lane,$(LANE)/ci,LANE_NETLIST=$(abspath $(LANE)/synth.v) LANE_SDC=$(abspath $(LANE_SDC)),$(1))
ci-flow: $(LANE)/synth.v
	rm -rf $(LANE)/ci
	$(call LANE_CI,do-yosys do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call LANE_CI,run RUN_SCRIPT=$(CURDIR)/flow/common/export.tcl RUN_LOG_NAME_STEM=3_export \
	  EXPORT_ODB=3_3_place_gp.odb EXPORT_SDC_IN=2_floorplan.sdc EXPORT_DEF=$(abspath $(LANE)/ci/global_placed.def) \
	  EXPORT_NETLIST=$(abspath $(LANE)/ci/global_placed.v))
	CHECK_LEGAL=0 CHECK_DEF=$(abspath $(LANE)/ci/global_placed.def) CHECK_LEFS="$(KIT_LEFS) $(LANE_LEFS)" CHECK_LIBS="$(LANE_LIBS)" \
	  CHECK_SDCS="$(LANE_SDC)" $(OPENROAD) -no_splash -exit scripts/check_flow.tcl
	CHECK_LEGAL=0 CHECK_DEF=$(abspath $(LANE)/ci/global_placed.def) CHECK_LEFS="$(KIT_LEFS) $(LANE_LEFS)" CHECK_LIBS="$(LANE_LIBS)" \
	  CHECK_SDCS="$(subst _func,_shift,$(LANE_SDC))" $(OPENROAD) -no_splash -exit scripts/check_flow.tcl

# Top placement on the lanes' views
TOP_ORFS = $(call orfs,banjo_oac,$(TOP),TOP_NETLIST=$(abspath $(TOP)/synth.v) TOP_SDC=$(abspath $(TOP_SDC)) \
  LANE_VIEWS=$(abspath $(LANE_VIEW_DIR)),$(1))
place-top: $(TOP)/placed.def

$(TOP)/place.stamp: $(TOP)/synth.v $(LANE_VIEWS) FORCE
	@$(STAMP) $@ "THREADS=$(THREADS)" $(TOP)/synth.v $(wildcard constraints/banjo_oac_*.sdc) $(LANE_VIEWS) \
	  $(filter-out $(BACKEND_FILES),$(wildcard flow/banjo_oac/*) $(wildcard flow/common/*)) $(PHY_VIEWS) tools/flow.mk

$(TOP)/placed.def: $(TOP)/place.stamp
	rm -rf $(TOP)/orfs
	$(call TOP_ORFS,do-yosys do-1_synth do-floorplan do-place)
	$(call TOP_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/export.tcl RUN_LOG_NAME_STEM=3_export \
	  EXPORT_ODB=3_place.odb EXPORT_SDC_IN=3_place.sdc EXPORT_DEF=$(abspath $@) EXPORT_NETLIST=$(abspath $(TOP)/placed.v))
	$(call TOP_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report)
	IMAGE_LEFS="$(TOP_CHECK_LEFS)" IMAGE_DEF=$(abspath $@) IMAGE_PNG=$(abspath $(TOP)/placed.png) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/layout_image.tcl

# Top clock tree, routing, GDS and picture
GDS_ALLOW_EMPTY := RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
cts-top: $(TOP)/cts.done
route-top: $(TOP)/route.done
final-top: $(TOP)/final.gds

$(TOP)/cts.stamp: $(TOP)/placed.def FORCE
	@$(STAMP) $@ "THREADS=$(THREADS)" $(TOP)/place.stamp flow/banjo_oac/backend.mk \
	  $(wildcard flow/common/cts_*.tcl flow/banjo_oac/cts_*.tcl tools/repair_*.tcl)

$(TOP)/cts.done: $(TOP)/cts.stamp
	$(call TOP_ORFS,do-cts)
	$(call TOP_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/common/cts_report.tcl RUN_LOG_NAME_STEM=4_report REPORT_SOURCE=4_cts)
	touch $@

$(TOP)/route.stamp: $(TOP)/cts.done FORCE
	@$(STAMP) $@ "THREADS=$(THREADS)" $(TOP)/cts.stamp $(wildcard flow/common/route_*.tcl flow/banjo_oac/route_*.tcl tools/route_*.tcl tools/repair_*.tcl)

$(TOP)/route.done: $(TOP)/route.stamp
	$(call TOP_ORFS,do-5_1_grt)
	$(call TOP_ORFS,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

$(TOP)/final.stamp: $(TOP)/eco/variant $(LANE)/final.gds FORCE
	@$(STAMP) $@ "THREADS=$(THREADS)" $(TOP)/eco.stamp $(TOP)/eco/variant $(LANE)/final.gds $(wildcard flow/common/final_*.tcl)

$(TOP)/final.gds: $(TOP)/final.stamp
	$(call TOP_ORFS,do-6_report FLOW_VARIANT=$(TOP_FINAL_VARIANT))
	$(call TOP_ORFS,do-gds LANE_GDS=$(abspath $(LANE)/final.gds) 'GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)|sd_link_tx' \
	  FLOW_VARIANT=$(TOP_FINAL_VARIANT))
	cp $(TOP_FINAL_RESULTS)/6_final.def $(TOP)/final.def
	cp $(TOP_FINAL_RESULTS)/6_final.v $(TOP)/final.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(TOP)/final.spef
	cp $(TOP_FINAL_RESULTS)/6_final.gds $@
	IMAGE_LEFS="$(TOP_CHECK_LEFS)" IMAGE_DEF=$(abspath $(TOP)/final.def) IMAGE_PNG=$(abspath $(TOP)/final.png) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/layout_image.tcl

# Top parasitics at each corner, over the lanes' abstracts
TOP_EXTRACTED := $(TOP)/extracted
extract-top: $(TOP_EXTRACTED)/banjo_oac_slow.spef

$(TOP_EXTRACTED)/banjo_oac_slow.spef: $(TOP)/final.gds $(LANE_VIEW_DIR)/oac_lane.lef flow/common/extract_corners.tcl
	$(call extract_corners,banjo_oac,$(TOP_EXTRACTED),$(TOP)/final.def,$(TOP_CHECK_LEFS))

$(TOP_EXTRACTED)/banjo_oac_%.spef: $(TOP_EXTRACTED)/banjo_oac_slow.spef
	@test -f $@

# Top views for the chip, one corner a session
top_spef = $(TOP_EXTRACTED)/banjo_oac_$(1).spef
views-top: $(TOP)/views/banjo_oac.lef

$(TOP)/views/banjo_oac.lef: $(TOP)/final.gds $(foreach corner,slow typ fast,$(call top_spef,$(corner))) flow/common/write_views.tcl $(TOP_SDC)
	$(call views_of,TOP_ORFS,banjo_oac,$(TOP)/views,top_spef,$(TOP_SDC),$(TOP_FINAL_VARIANT))

# Floorplan and scan targets of both placed levels
check-floorplan: $(LANE)/placed.def $(TOP)/placed.def
	CHECK_LEVEL=oac_lane CHECK_CONFIG=flow/oac_lane/config.mk CHECK_DEF=$(LANE)/placed.def \
	  CHECK_LEFS="$(KIT_LEFS) $(LANE_LEFS)" $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=banjo_oac CHECK_CONFIG=flow/banjo_oac/config.mk CHECK_DEF=$(TOP)/placed.def CHECK_PENDING=signoff/pending \
	  CHECK_LEFS="$(TOP_CHECK_LEFS)" $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The check must refuse a lane with one SRAM left unrotated
check-floorplan-test: $(LANE)/placed.def
	CASE_LEFS="$(KIT_LEFS) $(LANE_LEFS)" CASE_DEF=$(LANE)/placed.def CASE_OUT=$(LANE)/case_sram_unrotated.def \
	  $(OPENROAD) -no_splash -exit tests/cases/lane_sram_unrotated.tcl
	CHECK_LEVEL=oac_lane CHECK_CONFIG=flow/oac_lane/config.mk CHECK_DEF=$(LANE)/case_sram_unrotated.def \
	  CHECK_LEFS="$(KIT_LEFS) $(LANE_LEFS)" $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	  > $(LANE)/case_sram_unrotated.log 2>&1; status=$$?; cat $(LANE)/case_sram_unrotated.log | grep check_floorplan; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-test: FAIL, the unrotated SRAM passed"; exit 1; fi; \
	  grep -q 'FAIL u_state_g is R0, not turned into a column' $(LANE)/case_sram_unrotated.log || \
	    { echo "check-floorplan-test: FAIL, the check failed for another reason"; exit 1; }; \
	  echo "check-floorplan-test: pass, the unrotated SRAM was refused"

# Floorplan targets and the PHY keep-out on the routed top, as delivered
.PHONY: check-floorplan-final check-floorplan-final-test
check-floorplan-final: $(TOP_CHECK_DIR)/final.def
	CHECK_ROUTED=1 CHECK_LEVEL=banjo_oac CHECK_CONFIG=flow/banjo_oac/config.mk CHECK_DEF=$(TOP_CHECK_DIR)/final.def \
	  CHECK_PENDING=signoff/pending CHECK_LEFS="$(TOP_CHECK_LEFS)" $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The check must refuse the routed top with one signal wire in the strip under the PHY
check-floorplan-final-test: $(TOP_CHECK_DIR)/final.def
	CASE_LEFS="$(TOP_CHECK_LEFS)" CASE_DEF=$(TOP_CHECK_DIR)/final.def CASE_OUT=$(TOP)/case_keepout_wire.def \
	  $(OPENROAD) -no_splash -exit tests/cases/top_keepout_wire.tcl
	CHECK_ROUTED=1 CHECK_LEVEL=banjo_oac CHECK_CONFIG=flow/banjo_oac/config.mk CHECK_DEF=$(TOP)/case_keepout_wire.def \
	  CHECK_LEFS="$(TOP_CHECK_LEFS)" $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	  > $(TOP)/case_keepout_wire.log 2>&1; status=$$?; grep check_floorplan $(TOP)/case_keepout_wire.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-final-test: FAIL, the wire under the PHY passed"; exit 1; fi; \
	  grep -q 'FAIL 1 signal nets are routed in the PHY keep-out' $(TOP)/case_keepout_wire.log || \
	    { echo "check-floorplan-final-test: FAIL, the check failed for another reason"; exit 1; }; \
	  echo "check-floorplan-final-test: pass, the wire under the PHY was refused"

# Reset reaches every SRAM enable by a timed path
STA ?= sta
check-reset-paths: $(LANE)/placed.def $(TOP)/placed.def
	CHECK_LIBS="$(LANE_LIBS)" CHECK_NETLIST=$(LANE)/placed.v CHECK_TOP=oac_lane CHECK_SDC=$(LANE_SDC) \
	  CHECK_FROM='u_reset_sync.second_stage*' $(STA) -no_splash -exit scripts/check_reset_paths.tcl
	CHECK_LIBS="$(STD_SLOW) $(call SRAM_SLOW,256x48)" CHECK_NETLIST=$(TOP)/placed.v CHECK_TOP=banjo_oac \
	  CHECK_SDC=$(TOP_SDC) CHECK_FROM='u_core_reset_sync.second_stage*' $(STA) -no_splash -exit scripts/check_reset_paths.tcl

# The check must refuse an enable that only an asynchronous clear resets
check-reset-paths-test:
	CHECK_LIBS="$(STD_SLOW) $(call SRAM_SLOW,64x64)" CHECK_NETLIST=tests/cases/reset_path_async_only.v \
	  CHECK_TOP=reset_path_async_only CHECK_SDC=tests/cases/reset_path_async_only.sdc CHECK_FROM=u_reset_stage \
	  $(STA) -no_splash -exit scripts/check_reset_paths.tcl > $(BUILD)/reset_path_async_only.log 2>&1; status=$$?; \
	  grep check_reset_paths $(BUILD)/reset_path_async_only.log; \
	  if [ $$status -eq 0 ]; then echo "check-reset-paths-test: FAIL, the asynchronous-only enable passed"; exit 1; fi; \
	  grep -q 'has no timed max path' $(BUILD)/reset_path_async_only.log || \
	    { echo "check-reset-paths-test: FAIL, the check failed for another reason"; exit 1; }; \
	  echo "check-reset-paths-test: pass, the asynchronous-only enable was refused"

# Reset-domain crossings of the patched top's RTL, in functional mode
CROSSING_SETTINGS = --top banjo_oac --lib $(STD_SLOW) $(call SRAM_SLOW,256x48) $(call SRAM_SLOW,256x64) $(call SRAM_SLOW,64x64) \
  --blackbox oac_lane sd_link_tx --tie test_mode "1'b0" --tie scan_en "1'b0"
CROSSING_OUT := $(BUILD)/checks/reset_crossings
.PHONY: check-reset-crossings check-reset-crossings-test
check-reset-crossings: $(PATCHED)/rtl.f
	$(PYTHON) scripts/check_reset_crossings.py $(CROSSING_SETTINGS) --rtl $$(cat $(PATCHED)/rtl.f) \
	  --work $(CROSSING_OUT) --report $(CROSSING_OUT)/report.txt

# The check must refuse the top without the reset-crossing mend, at each of its three faults
CROSSING_CASE := $(BUILD)/checks/reset_crossings_unmended
check-reset-crossings-test:
	rm -rf $(CROSSING_CASE) && mkdir -p $(CROSSING_CASE)/rtl && cp $(RTL) $(CROSSING_CASE)/rtl/
	@for patch in $(filter-out eco/reset_crossings/%,$(filter %/rtl.patch,$(PATCHES))); do \
	  file=$$(realpath $$patch) && (cd $(CROSSING_CASE) && patch -s -p1 --fuzz=0 < $$file) || exit 1; \
	done
	@$(PYTHON) scripts/check_reset_crossings.py $(CROSSING_SETTINGS) --rtl $(CROSSING_CASE)/rtl/*.v \
	  --work $(CROSSING_CASE)/work --report $(CROSSING_CASE)/report.txt > $(CROSSING_CASE).log 2>&1; status=$$?; \
	  tail -1 $(CROSSING_CASE).log; \
	  if [ $$status -eq 0 ]; then echo "check-reset-crossings-test: FAIL, the unmended top passed"; exit 1; fi; \
	  for path in 'u_ahb_slave.state (bus_reset_n) -> u_reg_bridge.request_toggle D' \
	    'reset net core_reset_bus_n (core_reset_bus_n) -> u_ahb_slave.state D' \
	    'u_reg_bridge.held_address (core_reset_bus_n) -> request_address D'; do \
	    grep -qF "CROSSING $$path" $(CROSSING_CASE).log || \
	      { echo "check-reset-crossings-test: FAIL, the path $$path was not found"; exit 1; }; \
	  done; \
	  echo "check-reset-crossings-test: pass, the unmended top was refused at the launch, the core reset view and the held request"

# Sign-off's function checks, early constraint checks and the continuous-integration set
SIGNOFF ?= signoff
# Sign-off outputs that the own checks read, one folder a level
SIGNOFF_OUT ?= $(BUILD)/signoff
CI_OUT := $(BUILD)/ci
SIGNOFF_CORES ?= 8
# The sign-off records its figures in runs/signoff.csv; a release run compares with that record instead:
# make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release
SIGNOFF_RECORD ?= --record
SIGNOFF_FLAGS ?=

function-top: patched-copy
	$(SIGNOFF) run signoff/banjo_oac.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_OUT)/top_function

function-lane:
	$(SIGNOFF) run signoff/oac_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_OUT)/lane_function

early-lane: $(LANE)/placed.def
	$(SIGNOFF) run signoff/oac_lane.toml --early $(LANE)/placed.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/lane_early

early-top: $(TOP)/placed.def
	$(SIGNOFF) run signoff/banjo_oac.toml -D lane_lib=$(LANE_VIEW_DIR) --early $(TOP)/placed.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/top_early

# The top is placed on the placed lane's views here, so that the lane need not be routed.
# The gate-level simulations take the placed netlists.
ci:
	$(MAKE) --no-print-directory ci-checks LANE_VIEW_DIR=$(LANE)/views_placed \
	  SIM_LANE_NETLIST=$(LANE)/placed.v SIM_TOP_NETLIST=$(TOP)/placed.v

# Both levels' function checks side by side
FUNCTION_LOGS = $(CI_OUT)/function_top.log $(CI_OUT)/function_lane.log
function-both:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory function-top SIGNOFF_CORES=7 > $(CI_OUT)/function_top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory function-lane SIGNOFF_CORES=7 > $(CI_OUT)/function_lane.log 2>&1; lane=$$?; \
	wait $$top; top=$$?; \
	grep -H '^SIGNOFF\|^FAIL' $(FUNCTION_LOGS); \
	[ $$top -eq 0 ] && [ $$lane -eq 0 ] && ! grep -q '^SIGNOFF FAIL\|^SIGNOFF ERROR' $(FUNCTION_LOGS)

ci-checks: model-check model-check-test function-both ci-flow check-flow-top equiv-lane early-lane early-top check-floorplan check-floorplan-test \
  check-reset-paths check-reset-paths-test check-reset-crossings check-reset-crossings-test scan-shift scan-shift-test reset-xcheck reset-xcheck-test check-outline check-outline-test check-supply-test
	@echo "ci: every check passed"
	@echo "$(words $^) passed, 0 failed"

# Flow checks on the placed top, with the lanes by their views
TOP_CHECK_LIBS = $(STD_SLOW) $(call SRAM_SLOW,256x48) views/sd_link_tx_slow.lib $(LANE_VIEW_DIR)/oac_lane_slow.lib
check-flow-top: $(TOP)/placed.def
	$(foreach mode,func shift,CHECK_LEGAL=1 CHECK_DEF=$(abspath $(TOP)/placed.def) CHECK_LEFS="$(TOP_CHECK_LEFS)" \
	  CHECK_LIBS="$(TOP_CHECK_LIBS)" CHECK_SDCS=constraints/banjo_oac_$(mode).sdc CHECK_ANALOG_PORTS="sd_p* sd_n*" \
	  $(OPENROAD) -no_splash -exit scripts/check_flow.tcl &&) true

# Every level from its RTL to GDS, the sign-off of each and the project's own checks
# Each step runs even when an earlier one fails, and the target fails at the end if any did. Only
# SIGNOFF PASS counts for a level; OPEN leaves it unsigned, though the command exits 0.
OWN_CHECKS = check-floorplan-final check-floorplan-final-test equiv-top-final equiv-lane-final check-reset-crossings check-reset-crossings-test scan-shift reset-xcheck \
  latency check-outline check-supply flat-timing flat-timing-test check-lane-views check-lane-views-test check-budgets \
  check-budgets-test ir-sum ir-sum-test spare-report spare-report-test
signoff:
	@status=0; \
	$(MAKE) --no-print-directory final-lane views-lane final-top || exit 1; \
	for level in oac_lane banjo_oac; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff_$$level.log; \
	  grep -q "^SIGNOFF PASS" $(BUILD)/signoff_$$level.log || { echo "signoff: $$level is not signed off"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=final || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off, see the failures above"; exit 1; fi; \
	echo "signoff: every level and every check passed"

# Flat timing of both levels, from their sign-off runs, at each mode and corner
FLAT_OUT := $(BUILD)/flat
FLAT_SETTINGS = FLAT_PLATFORM=$(PLATFORM_DIR) FLAT_SIGNOFF_OUT=$(SIGNOFF_OUT) FLAT_THREADS=$(THREADS)
.PHONY: flat-timing flat-timing-test
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  echo "flat-timing: $$mode $$corner"; \
	  $(FLAT_SETTINGS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT)/$${mode}_$$corner \
	    $(ROUTER) scripts/flat_timing.tcl > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep '^FLAT\|^MISS' $(FLAT_OUT)/$${mode}_$$corner.log; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL, see the MISS lines"; exit 1; fi; \
	echo "flat-timing: pass"

# The flat timing must refuse a missing or foreign SPEF, a SPEF short of nets and a shorter clock period
flat-timing-test:
	ROUTER="$(ROUTER)" TEST_OUT=$(FLAT_OUT)/test $(FLAT_SETTINGS) sh tests/cases/flat_bad_inputs.sh

# Lane views against flat timing of the worst paths across the lane boundary, at each mode and corner
LANE_VIEWS_OUT := $(BUILD)/lane_views
CHECK_VIEW_DIR ?= $(LANE)/views
LANE_VIEWS_SETTINGS = CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_THREADS=$(VIEW_THREADS)
# lane_views_check VIEWS,OUT: every mode and corner, status 1 where any failed
lane_views_check = status=0; for mode in func shift; do for corner in slow fast; do \
	  echo "check-lane-views: $$mode $$corner on $(1)"; \
	  $(LANE_VIEWS_SETTINGS) CHECK_VIEWS=$(1) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(2)/$${mode}_$$corner \
	    $(ROUTER) scripts/check_lane_views.tcl > $(2)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep '^VIEWS\|^MISS' $(2)/$${mode}_$$corner.log | grep -v ' setup_[0-9]\| hold_[0-9]'; \
	done; done
.PHONY: check-lane-views check-lane-views-test
check-lane-views:
	@mkdir -p $(LANE_VIEWS_OUT)
	@$(call lane_views_check,$(CHECK_VIEW_DIR),$(LANE_VIEWS_OUT)); \
	if [ $$status -ne 0 ]; then echo "check-lane-views: FAIL, see the MISS lines"; exit 1; fi; \
	echo "check-lane-views: pass"

# The check must refuse views written on the flow's own parasitics, as release 1.1 wrote them
check-lane-views-test: $(LANE)/views_flow_spef/oac_lane.lef
	@mkdir -p $(LANE_VIEWS_OUT)/test
	@$(call lane_views_check,$(LANE)/views_flow_spef,$(LANE_VIEWS_OUT)/test); \
	if [ $$status -eq 0 ]; then echo "check-lane-views-test: FAIL, the views on the flow's parasitics passed"; exit 1; fi; \
	if ! grep -q '^MISS lane_views_.*_optimism ' $(LANE_VIEWS_OUT)/test/*.log; then \
	  echo "check-lane-views-test: FAIL, no optimistic path was found"; exit 1; fi; \
	if grep '^MISS ' $(LANE_VIEWS_OUT)/test/*.log | grep -v '^[^:]*:MISS lane_views_[a-z]*_[a-z]*_\(setup\|hold\)_[0-9]*_optimism '; then \
	  echo "check-lane-views-test: FAIL, the check failed for another reason"; exit 1; fi; \
	echo "check-lane-views-test: pass, the views on the flow's parasitics were refused as optimistic"

.PHONY: check-supply check-supply-test check-outline check-outline-test

# Supply current density of both levels' IR runs, and the VDDA drop at the PHY
SUPPLY_IR ?= $(SIGNOFF_OUT)/banjo_oac/ir
check-supply:
	CHECK_NETS="VDD VSS" CHECK_IR=$(SIGNOFF_OUT)/oac_lane/ir CHECK_DEF=$(LANE)/final.def CHECK_LEFS="$(KIT_LEFS) $(LANE_LEFS)" \
	  $(OPENROAD) -no_splash -exit scripts/check_supply.tcl
	CHECK_IR=$(SUPPLY_IR) CHECK_DEF=$(TOP_CHECK_DIR)/final.def CHECK_LEFS="$(TOP_CHECK_LEFS)" \
	  $(OPENROAD) -no_splash -exit scripts/check_supply.tcl

# The check must pass a sound IR result and refuse each faulty one
SUPPLY_CASES := $(BUILD)/checks/supply_cases
check-supply-test: $(TOP)/placed.def
	CASE_LEFS="$(TOP_CHECK_LEFS)" CASE_DEF=$(TOP)/placed.def CASE_OUT=$(SUPPLY_CASES) \
	  $(OPENROAD) -no_splash -exit tests/cases/supply_cases.tcl
	@failed=0; for folder in $(SUPPLY_CASES)/*/; do folder=$${folder%/}; name=$${folder##*/}; \
	  CHECK_IR=$$folder CHECK_NETS="$$(cat $$folder/nets)" CHECK_DEF=$(TOP)/placed.def CHECK_LEFS="$(TOP_CHECK_LEFS)" \
	    $(OPENROAD) -no_splash -exit scripts/check_supply.tcl > $$folder.log 2>&1; status=$$?; \
	  if [ $$name = good ]; then [ $$status -eq 0 ]; else [ $$status -eq 1 ]; fi; right_status=$$?; \
	  if [ $$right_status -eq 0 ] && grep -qF "$$(cat $$folder/expect)" $$folder.log; then \
	    echo "check-supply-test: pass $$name (exit $$status)"; \
	  else \
	    echo "check-supply-test: FAIL $$name (exit $$status), see $$folder.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "check-supply-test: $$failed cases failed"; exit 1; fi; \
	echo "check-supply-test: pass, the sound result passed and every faulty one was refused"

# Spare cells of both base levels, found by name, and the free sites beside the top's register block and
# PHY register, at least twice the code ceiling's added cell area (8,543 um2) within 100 um
SPARES_OUT := $(BUILD)/spares
SPARE_ROOM_UM2 := 17086
SPARE_ROOMS := --room 'u_phy_path\.phy_(data|valid):$(SPARE_ROOM_UM2)' --room 'u_regs\.:$(SPARE_ROOM_UM2)'
.PHONY: spare-report spare-report-test
spare-report: $(LANE)/final.def $(TOP)/final.def
	@mkdir -p $(SPARES_OUT)
	$(PYTHON) scripts/spare_report.py --def $(LANE)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --level oac_lane \
	  --list $(SPARES_OUT)/oac_lane.txt
	$(PYTHON) scripts/spare_report.py --def $(TOP)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --level banjo_oac \
	  $(SPARE_ROOMS) --list $(SPARES_OUT)/banjo_oac.txt

# The report must refuse a level without spares and a room short of free sites
spare-report-test: $(LANE)/final.def $(TOP)/final.def
	@mkdir -p $(SPARES_OUT)/test
	sed 's/ spare_/ renamed_/g' $(LANE)/final.def > $(SPARES_OUT)/test/no_spares.def
	@$(PYTHON) scripts/spare_report.py --def $(SPARES_OUT)/test/no_spares.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --level oac_lane --list $(SPARES_OUT)/test/no_spares.txt > $(SPARES_OUT)/test/no_spares.log 2>&1; status=$$?; \
	  tail -1 $(SPARES_OUT)/test/no_spares.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL no spare cell found' $(SPARES_OUT)/test/no_spares.log; then \
	    echo "spare-report-test: FAIL, the level without spares was not refused for that reason"; exit 1; fi
	@$(PYTHON) scripts/spare_report.py --def $(TOP)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --level banjo_oac \
	  --room 'u_phy_path\.phy_(data|valid):1000000' --list $(SPARES_OUT)/test/room.txt > $(SPARES_OUT)/test/room.log 2>&1; status=$$?; \
	  tail -1 $(SPARES_OUT)/test/room.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL room' $(SPARES_OUT)/test/room.log; then \
	    echo "spare-report-test: FAIL, the short room was not refused"; exit 1; fi
	@echo "spare-report-test: pass, the level without spares and the short room were refused"

# Outline, utilization and channels of both levels
CHECK_STAGE ?= placed
check-outline: $(LANE)/$(CHECK_STAGE).def $(TOP_CHECK_DIR)/$(CHECK_STAGE).def
	CHECK_CONFIG=flow/oac_lane/config.mk CHECK_DEF=$(LANE)/$(CHECK_STAGE).def CHECK_PENDING=signoff/pending \
	  CHECK_LEFS="$(KIT_LEFS) $(LANE_LEFS)" $(OPENROAD) -no_splash -exit scripts/check_outline.tcl
	CHECK_CONFIG=flow/banjo_oac/config.mk CHECK_DEF=$(TOP_CHECK_DIR)/$(CHECK_STAGE).def CHECK_PENDING=signoff/pending \
	  CHECK_LEFS="$(TOP_CHECK_LEFS)" $(OPENROAD) -no_splash -exit scripts/check_outline.tcl

# The check must refuse a lane moved to a 40 um channel
OUTLINE_CASE := $(BUILD)/checks/outline_lane_channel
check-outline-test: $(TOP)/placed.def
	mkdir -p $(dir $(OUTLINE_CASE))
	CASE_LEFS="$(TOP_CHECK_LEFS)" CASE_DEF=$(TOP)/placed.def CASE_OUT=$(OUTLINE_CASE).def \
	  $(OPENROAD) -no_splash -exit tests/cases/outline_lane_channel.tcl
	CHECK_CONFIG=flow/banjo_oac/config.mk CHECK_DEF=$(OUTLINE_CASE).def CHECK_LEFS="$(TOP_CHECK_LEFS)" \
	  $(OPENROAD) -no_splash -exit scripts/check_outline.tcl > $(OUTLINE_CASE).log 2>&1; status=$$?; \
	  grep -E 'FAIL|MISS' $(OUTLINE_CASE).log; \
	  if [ $$status -eq 0 ]; then echo "check-outline-test: FAIL, the 40 um channel passed"; exit 1; fi; \
	  grep -qx 'MISS outline_banjo_oac_channel_u_lane0_u_lane1 40.00' $(OUTLINE_CASE).log || \
	    { echo "check-outline-test: FAIL, the check failed for another reason"; exit 1; }; \
	  echo "check-outline-test: pass, the 40 um channel was refused"

include flow/handoff.mk
include flow/pictures.mk
