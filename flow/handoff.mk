# Hand-off views of both levels and the checks across the levels

HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_WORK ?= $(HANDOFF)_work
# Each source folder holds the level's final.gds, final.def, extracted/, views/ and eco/variant, the flow
# variant whose database the netlist and constraints are written from.
HANDOFF_TOP_SOURCE ?= $(TOP)
handoff_source_oac_lane = $(LANE)
handoff_source_banjo_oac = $(HANDOFF_TOP_SOURCE)
handoff_source = $(handoff_source_$(1))
HANDOFF_LANE_VIEWS ?= $(LANE)/views
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP_SOURCE)/views
HANDOFF_LEVELS := oac_lane banjo_oac
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
.PHONY: handoff handoff-views handoff-readback handoff-readback-test check-budgets check-budgets-test budget-tables ir-sum ir-sum-test

# PDK views of a corner
# The PDK has no standard-cell view at -55 C, so the fast corner takes the -40 C one beside the SRAMs' -55 C.
HANDOFF_CELL_slow := slow_1p08V_125C
HANDOFF_CELL_typ := typ_1p20V_25C
HANDOFF_CELL_fast := fast_1p32V_m40C
HANDOFF_SRAM_slow := slow_1p08V_125C
HANDOFF_SRAM_typ := typ_1p20V_25C
HANDOFF_SRAM_fast := fast_1p32V_m55C
handoff_kit_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(HANDOFF_CELL_$(1)).lib \
  $(foreach size,$(2),$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(HANDOFF_SRAM_$(1)).lib)

# handoff_libs LEVEL,CORNER: the views that a level's routed database is timed with
handoff_libs_oac_lane = $(call handoff_kit_libs,$(1),256x64 64x64)
handoff_libs_banjo_oac = $(call handoff_kit_libs,$(1),256x48) views/sd_link_tx_$(1).lib $(HANDOFF_LANE_VIEWS)/oac_lane_$(1).lib
handoff_libs = $(call handoff_libs_$(1),$(2))
handoff_views = $(if $(filter oac_lane,$(1)),$(HANDOFF_LANE_VIEWS),$(HANDOFF_TOP_VIEWS))
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_source,$(1))/extracted/$(1)_$(corner).spef)
handoff_settings = HANDOFF_LEVEL=$(1) \
  HANDOFF_ODB=$(call eco_results,$(BUILD)/$(1),$(1),$$(cat $(call handoff_source,$(1))/eco/variant))/6_final.odb \
  HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_$(corner)_LIBS="$(call handoff_libs,$(1),$(corner))")

# handoff_run SCRIPT,LOG,SETTINGS: a writing session, with the end of its log where it fails
handoff_run = { $(3) $(ROUTER) flow/handoff/$(1) > $(HANDOFF_WORK)/$(2) 2>&1 || { tail -20 $(HANDOFF_WORK)/$(2); false; }; }



# Text of README.txt around its list of files
define HANDOFF_TOP_TEXT
The top is built from the RTL of release 1.1 with three changes: the drive-code
ceiling (register CODE_LIMIT), the clamp status (STATUS bit 2 and IRQ_EN bit 2)
and the bus side's reset crossings.
endef
define HANDOFF_README_HEAD
Banjo-OAC hand-off views

The block banjo_oac holds four copies of the lane partition oac_lane (u_lane0 to u_lane3), the rate
tables and the link transmitter sd_link_tx, which is a black box. Each level's files come from its
final routed database. The hand-off target writes this folder and then reads every view back, each
in a session of its own.

$(HANDOFF_TOP_TEXT)

Files

endef
define HANDOFF_README_TAIL

Written views

The PHY's files marked as written views are written by this project, not by the PHY's supplier, and
stand in for the supplier's views until these arrive. The PHY has no layout here: it is an empty cell
in banjo_oac.gds. The model stores each word that it takes in the package oac_bench_pkg, so it needs
that package and serves simulation only.

Parasitics

Each level's routed layout is extracted once with the kit's rules ($(notdir $(EXTRACT_RULES))) and the
via resistances of the technology LEF, as the project's sign-off extracts it. The rules hold a single,
nominal corner, so LEVEL_slow.spef, LEVEL_typ.spef and LEVEL_fast.spef differ only in their *C_UNIT:
the capacitance counts 1.12 times at slow, 1 time at typ and 0.88 times at fast, for maximum and
minimum RC. The timing views were written from the same files, each corner from its own.

Constraints

Each SDC was read by the timer on the routed database, with the clock tree built, and written out
again, so it sources no other file. Port delays count from a register near the mean clock arrival of
the level (-reference_pin), chosen with all three corners loaded. The input drivers are the
set_driving_cell lines. The timing views were written from the same constraints without those
drivers, each in a session with its corner alone.

The lane's abstract and timing views are those that the top was built on. To time the block flat,
read both netlists and each lane instance's SPEF with read_spef -path.
endef
export HANDOFF_README_HEAD HANDOFF_README_TAIL

# handoff_row FILE,CONTENT: one line of the list in README.txt
comma := ,
handoff_row = printf '%-30s %s\n' '$(1)' '$(2)' >> $(HANDOFF)/README.txt &&
handoff_rows = $(call handoff_row,$(1)/$(1).gds,layout$(comma) from $(call handoff_source,$(1))/final.gds) \
  $(call handoff_row,$(1)/$(1).def,routed layout$(comma) from $(call handoff_source,$(1))/final.def) \
  $(call handoff_row,$(1)/$(1).lef,abstract$(comma) from $(2)/$(1).lef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row,$(1)/$(1)_$(corner).lib,timing view at $(corner)$(comma) from $(2)/$(1)_$(corner).lib)) \
  $(call handoff_row,$(1)/$(1).v,netlist without fill cells$(comma) written from the routed database) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row,$(1)/$(1)_$(corner).spef,parasitics at $(corner)$(comma) from $(call handoff_source,$(1))/extracted/$(1)_$(corner).spef)) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_row,$(1)/$(1)_$(mode).sdc,constraints of mode $(mode)$(comma) written by the timer from constraints/$(1)_$(mode).sdc))

# Every view of both levels and the PHY
# The previous hand-off is removed first, so that no file of an older layout is left behind.
handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_source,$(level))/final.gds) $(HANDOFF_LANE_VIEWS)/oac_lane.lef \
  $(HANDOFF_TOP_VIEWS)/banjo_oac.lef \
  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_spefs,$(level)))
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_WORK) $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS) sd_link_tx)
	$(foreach level,$(HANDOFF_LEVELS),\
	  cp $(call handoff_source,$(level))/final.gds $(HANDOFF)/$(level)/$(level).gds && \
	  cp $(call handoff_source,$(level))/final.def $(HANDOFF)/$(level)/$(level).def && \
	  cp $(call handoff_views,$(level))/$(level).lef $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,$(level))/$(level)_$(corner).lib) \
	    $(call handoff_spefs,$(level)) $(HANDOFF)/$(level)/ &&) true
	cp views/sd_link_tx.lef $(foreach corner,$(HANDOFF_CORNERS),views/sd_link_tx_$(corner).lib) tb/sd_link_tx_model.v tb/oac_bench_pkg.sv \
	  $(HANDOFF)/sd_link_tx/
	$(foreach level,$(HANDOFF_LEVELS),\
	  echo "handoff: netlist of $(level)" && \
	  $(call handoff_run,write_netlist.tcl,netlist_$(level).log,$(call handoff_settings,$(level))) && \
	  grep '^handoff:' $(HANDOFF_WORK)/netlist_$(level).log && \
	  $(foreach mode,$(HANDOFF_MODES),\
	    echo "handoff: constraints of $(level) in mode $(mode)" && \
	    $(call handoff_run,write_constraints.tcl,constraints_$(level)_$(mode).log,$(call handoff_settings,$(level)) \
	      HANDOFF_MODE=$(mode) HANDOFF_SDC=constraints/$(level)_$(mode).sdc) &&) true &&) true
	printf '%s\n' "$$HANDOFF_README_HEAD" > $(HANDOFF)/README.txt
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_rows,$(level),$(call handoff_views,$(level)))) true
	$(call handoff_row,sd_link_tx/sd_link_tx.lef,written view: abstract of the PHY$(comma) from views/sd_link_tx.lef) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row,sd_link_tx/sd_link_tx_$(corner).lib,written view: timing of the PHY at $(corner)$(comma) from views/sd_link_tx_$(corner).lib)) \
	  $(call handoff_row,sd_link_tx/sd_link_tx_model.v,written view: behavioral model of the PHY$(comma) from tb/sd_link_tx_model.v) \
	  $(call handoff_row,sd_link_tx/oac_bench_pkg.sv,package that the model imports$(comma) from tb/oac_bench_pkg.sv) true
	printf '%s\n' "$$HANDOFF_README_TAIL" >> $(HANDOFF)/README.txt
	@missing=0; for file in $$(cd $(HANDOFF) && find . -type f ! -name README.txt | sed 's|^\./||' | sort); do \
	  grep -q "^$$file " $(HANDOFF)/README.txt || { echo "handoff: $$file is not listed in README.txt"; missing=1; }; \
	done; \
	for file in $$(grep -o '^[a-z_]*/[^ ]*' $(HANDOFF)/README.txt); do \
	  [ -s $(HANDOFF)/$$file ] || { echo "handoff: $$file is listed in README.txt but missing or empty"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] && echo "handoff: $$(cd $(HANDOFF) && find . -type f | wc -l) files in $(HANDOFF), each listed in README.txt"

# Read-back of every view, each in a session of its own
READBACK_VIEWS := $(foreach block,$(HANDOFF_LEVELS) sd_link_tx,$(foreach corner,$(HANDOFF_CORNERS),liberty:$(block):$(corner))) \
  model:sd_link_tx compare \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),parasitics:$(level):$(corner))) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints:$(level):$(mode)))
READBACK_SETTINGS = READBACK_DIR=$(HANDOFF) READBACK_OUT=$(HANDOFF_WORK)/readback READBACK_PLATFORM=$(PLATFORM_DIR) \
  READBACK_THREADS=$(HANDOFF_THREADS)
handoff_readback = mkdir -p $(HANDOFF_WORK)/readback; failed=0; for view in $(READBACK_VIEWS); do \
  log=$(HANDOFF_WORK)/readback/$$(echo $$view | tr : _).log; \
  READBACK_VIEW=$$view $(READBACK_SETTINGS) $(ROUTER) scripts/handoff_readback.tcl > $$log 2>&1; status=$$?; \
  grep "^readback: $$view: " $$log || echo "readback: $$view: FAIL with no result, see $$log"; \
  if [ $$status -ne 0 ] || ! grep -q "^readback: $$view: pass" $$log; then failed=$$((failed + 1)); fi; \
  done; \
  if [ $$failed -gt 0 ]; then echo "handoff-readback: FAIL, $$failed of $(words $(READBACK_VIEWS)) views"; exit 1; fi; \
  echo "handoff-readback: pass, $(words $(READBACK_VIEWS)) views read back; the GDS and DEF files are copies and are not read"

handoff: handoff-views
	@$(handoff_readback)

handoff-readback:
	@$(handoff_readback)

# The read-back must refuse a SPEF with a net removed and an SDC line that names nothing
handoff-readback-test:
	ROUTER="$(ROUTER)" TEST_OUT=$(HANDOFF_WORK)/test $(READBACK_SETTINGS) sh tests/cases/handoff_bad_views.sh

# Lane port budgets against the flat top, at each mode and corner
BUDGET_OUT ?= $(BUILD)/budgets
BUDGET_TABLES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(BUDGET_OUT)/$(mode)_$(corner).txt))
BUDGET_SETTINGS = BUDGET_PLATFORM=$(PLATFORM_DIR) BUDGET_SIGNOFF_OUT=$(SIGNOFF_OUT) BUDGET_THREADS=$(HANDOFF_THREADS)
budget-tables:
	@mkdir -p $(BUDGET_OUT)
	@status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "check-budgets: timing $$mode $$corner"; rm -f $(BUDGET_OUT)/$${mode}_$$corner.txt; \
	  $(BUDGET_SETTINGS) BUDGET_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_OUT=$(BUDGET_OUT)/$${mode}_$$corner.txt \
	    $(ROUTER) scripts/check_budgets.tcl > $(BUDGET_OUT)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep '^check_budgets: ' $(BUDGET_OUT)/$${mode}_$$corner.log | tail -2; \
	done; done; exit $$status

# The top's share of rst_n's path to a lane's first flop, as both levels' constraints give it (ns)
RESET_SHARE_NS := 5.0
check-budgets: budget-tables
	$(PYTHON) scripts/check_budgets.py signoff/oac_lane.toml --reset rst_n=$(RESET_SHARE_NS) $(BUDGET_TABLES)

# The check must refuse a copy of the lane's budgets with the functional pixel input budget tightened, and a
# share of rst_n that the top's route does not fit
check-budgets-test: budget-tables
	PYTHON=$(PYTHON) TEST_OUT=$(BUDGET_OUT)/test sh tests/cases/budget_tight.sh signoff/oac_lane.toml $(BUDGET_TABLES)
	@$(PYTHON) scripts/check_budgets.py signoff/oac_lane.toml --reset rst_n=0.5 $(BUDGET_TABLES) \
	  > $(BUDGET_OUT)/test/reset_share.log 2>&1; status=$$?; grep ' rst_n ' $(BUDGET_OUT)/test/reset_share.log | head -2; \
	  if [ $$status -eq 0 ]; then echo "check-budgets-test: FAIL, a share of 0.5 ns for rst_n passed"; exit 1; fi; \
	  if [ $$(grep -c ' rst_n .*: FAIL$$' $(BUDGET_OUT)/test/reset_share.log) -ne 6 ]; then \
	    echo "check-budgets-test: FAIL, rst_n did not fail in every mode and corner"; exit 1; fi; \
	  echo "check-budgets-test: pass, a share of 0.5 ns for rst_n was refused in every mode and corner"

# Core rails summed over both levels, and VDDA from its block pin to the PHY
IR_SUM_SETTINGS = --lane-ir $(SIGNOFF_OUT)/oac_lane/ir --top-ir $(SIGNOFF_OUT)/banjo_oac/ir \
  --top-def $(SIGNOFF_OUT)/banjo_oac/layout/final.def
IR_SUM_OUT ?= $(BUILD)/ir_sum
ir-sum:
	$(PYTHON) scripts/ir_sum.py $(IR_SUM_SETTINGS)

# The sum must refuse a missing file, an unreadable line and a lane drop beyond the budget
ir-sum-test:
	PYTHON=$(PYTHON) TEST_OUT=$(IR_SUM_OUT)/test sh tests/cases/ir_cases.sh $(IR_SUM_SETTINGS)
