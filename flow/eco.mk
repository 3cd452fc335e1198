# Timing ECO of both levels, between routing and the final report

# Repair rounds, and the slack that repair aims for beyond zero (ns)
ECO_ROUNDS ?= 3
ECO_SETUP_MARGIN ?= 0.02
ECO_HOLD_MARGIN ?= 0.02

# Capacitance of each corner against the extraction's, as sign-off's maximum and minimum RC
ECO_CAP_SCALE := slow 1.12 fast 0.88

# OpenROAD extracts, as in sign-off
ECO_EXTRACTOR ?= $(OPENROAD)

ECO_SETTINGS = ECO_ROUNDS=$(ECO_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
ECO_FILES := flow/eco.mk flow/common/eco.tcl flow/common/eco_summary.tcl
LANE_MODES ?= func constraints/oac_lane_func.sdc shift constraints/oac_lane_shift.sdc
# The top's modes are the sign-off's, and a third, bounds, adds to func the flow-only bounds that hold
# the lanes' port budgets. The summary thus gives the sign-off constraints' figures apart from them.
TOP_MODES ?= func constraints/banjo_oac_func.sdc shift constraints/banjo_oac_shift.sdc bounds flow/banjo_oac/eco_func.sdc

# eco FLOW,LEVEL,DESIGN,MODES,NAME
# The ECO reads the routed and filled layout of the base variant. Where it repairs, its result is the
# 6_1_fill.odb of the flow variant NAME, and the final report runs there; else the base stands.
# LEVEL/NAME/variant names the variant, and timing.txt summarizes the one that stands.
eco_results = $(abspath $(1))/orfs/results/ihp-sg13g2/$(2)/$(3)
define eco
	rm -rf $(2)/$(5) $(call eco_results,$(2),$(3),$(5))
	mkdir -p $(2)/$(5) $(call eco_results,$(2),$(3),$(5))
	$(call $(1),run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_$(5) \
	  ECO_SOURCE=$(call eco_results,$(2),$(3),base)/6_1_fill.odb ECO_DIR=$(abspath $(2)/$(5)) \
	  ECO_RESULT=$(call eco_results,$(2),$(3),$(5))/6_1_fill.odb ECO_SUMMARY=$(abspath $(2)/$(5))/timing.txt \
	  'ECO_MODES=$(4)' 'ECO_CAP_SCALE=$(ECO_CAP_SCALE)' ECO_EXTRACTOR=$(ECO_EXTRACTOR) $(ECO_SETTINGS))
	if grep -qx unchanged $(2)/$(5)/status; then \
	  rm -rf $(call eco_results,$(2),$(3),$(5)) && echo base > $(2)/$(5)/variant; \
	else \
	  cp $(call eco_results,$(2),$(3),base)/6_1_fill.sdc $(call eco_results,$(2),$(3),base)/6_final.sdc \
	    $(call eco_results,$(2),$(3),$(5))/ && \
	  $(call $(1),run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_$(5)_summary ECO_TIME_ONLY=1 \
	    ECO_SOURCE=$(call eco_results,$(2),$(3),$(5))/6_1_fill.odb ECO_DIR=$(abspath $(2)/$(5)) \
	    ECO_SUMMARY=$(abspath $(2)/$(5))/timing.txt 'ECO_MODES=$(4)' 'ECO_CAP_SCALE=$(ECO_CAP_SCALE)' \
	    ECO_EXTRACTOR=$(ECO_EXTRACTOR)) && \
	  echo $(5) > $(2)/$(5)/variant; \
	fi
endef

# Results of the variant that stands, for the final report and views
LANE_FINAL_VARIANT = $$(cat $(LANE)/eco/variant)
LANE_FINAL_RESULTS = $(call eco_results,$(LANE),oac_lane,$(LANE_FINAL_VARIANT))
TOP_FINAL_VARIANT = $$(cat $(TOP)/eco/variant)
TOP_FINAL_RESULTS = $(call eco_results,$(TOP),banjo_oac,$(TOP_FINAL_VARIANT))

.PHONY: eco-lane eco-top eco-lane-test

# Lane
eco-lane: $(LANE)/eco/variant

$(LANE)/eco.stamp: $(LANE)/route.done FORCE
	@$(STAMP) $@ "THREADS=$(THREADS) $(ECO_SETTINGS) $(LANE_MODES)" $(LANE)/route.stamp $(ECO_FILES) \
	  $(sort $(wildcard constraints/oac_lane_*.sdc) $(filter %.sdc,$(LANE_MODES)))

$(LANE)/eco/variant: $(LANE)/eco.stamp
	$(call LANE_ORFS,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc)
	$(call eco,LANE_ORFS,$(LANE),oac_lane,$(LANE_MODES),eco)

# Top
eco-top: $(TOP)/eco/variant

$(TOP)/eco.stamp: $(TOP)/route.done FORCE
	@$(STAMP) $@ "THREADS=$(THREADS) $(ECO_SETTINGS) $(TOP_MODES)" $(TOP)/route.stamp $(ECO_FILES) \
	  $(sort $(wildcard constraints/banjo_oac_*.sdc) $(filter %.sdc,$(TOP_MODES)))

$(TOP)/eco/variant: $(TOP)/eco.stamp
	$(call TOP_ORFS,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc)
	$(call eco,TOP_ORFS,$(TOP),banjo_oac,$(TOP_MODES),eco)

# Repair tests
# Both routed levels meet their constraints. Under a tightened functional mode the ECO must find setup,
# hold and slew violations and repair every one, and the layout that it writes must time clean when
# read again in a session of its own.
# eco_test LEVEL
define eco_test
	@grep -A6 '^before' $(1)/eco_test/eco.rpt
	@grep -A6 '^after' $(1)/eco_test/eco.rpt || true
	@found=$$(awk '/^before/ { on = 1; next } on && /ends/ { sum += $$8 + $$15 } on && /limits/ { sum += $$3 + $$5 + $$7; exit } \
	  END { print sum + 0 }' $(1)/eco_test/eco.rpt); \
	left=$$(awk '/^Worst slack/ { on = 1; next } on && /ends/ { sum += $$8 + $$15 } on && /limits/ { sum += $$3 + $$5 + $$7; exit } \
	  END { print sum + 0 }' $(1)/eco_test/timing.txt); \
	if [ "$$found" -eq 0 ]; then echo "$@: FAIL, the tightened layout showed no violation"; exit 1; fi; \
	if [ "$$(cat $(1)/eco_test/variant)" != eco_test ]; then echo "$@: FAIL, the ECO changed nothing"; exit 1; fi; \
	if [ "$$left" -ne 0 ]; then echo "$@: FAIL, $$left violations when timed again"; exit 1; fi; \
	echo "$@: pass, $$found violations found and none left when timed again"
endef

.PHONY: eco-top-test

eco-lane-test: $(LANE)/route.done
	$(call LANE_ORFS,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc)
	$(call eco,LANE_ORFS,$(LANE),oac_lane,func tests/cases/eco_lane_tight.sdc shift constraints/oac_lane_shift.sdc,eco_test)
	$(call eco_test,$(LANE))

eco-top-test: $(TOP)/route.done
	$(call TOP_ORFS,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc)
	$(call eco,TOP_ORFS,$(TOP),banjo_oac,func tests/cases/eco_top_tight.sdc shift constraints/banjo_oac_shift.sdc,eco_test)
	$(call eco_test,$(TOP))
