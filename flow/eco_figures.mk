# Figures of the code ceiling ECO against its base

# They read sign-off runs of the ECO, the base top and the lane (--out folders), since the flat timing and the
# budget check time the layouts on the sign-off's parasitics.
CODE_LIMIT_SIGNOFF ?= $(SIGNOFF_OUT)/banjo_oac-code_limit
CODE_LIMIT_BASE_SIGNOFF ?= $(SIGNOFF_OUT)/banjo_oac
CODE_LIMIT_LANE_SIGNOFF ?= $(SIGNOFF_OUT)/oac_lane
CODE_LIMIT_FIGURES ?= $(CODE_LIMIT)/figures
figures_spef = $$(ls $(1)/parasitics/$(2)_*.spef)
.PHONY: eco-figures-code-limit
eco-figures-code-limit:
	@rm -rf $(CODE_LIMIT_FIGURES) && mkdir -p $(CODE_LIMIT_FIGURES)
	@for corner in slow fast; do \
	  echo "eco-figures-code-limit: flat timing, func $$corner"; \
	  FLAT_PLATFORM=$(PLATFORM_DIR) FLAT_THREADS=$(CODE_LIMIT_THREADS) FLAT_MODE=func FLAT_CORNER=$$corner \
	    FLAT_TOP_NETLIST=$(CODE_LIMIT_SIGNOFF)/layout/final.v FLAT_TOP_SPEF=$(call figures_spef,$(CODE_LIMIT_SIGNOFF),$${corner}) \
	    FLAT_LANE_NETLIST=$(CODE_LIMIT_LANE_SIGNOFF)/layout/final.v FLAT_LANE_SPEF=$(call figures_spef,$(CODE_LIMIT_LANE_SIGNOFF),$${corner}) \
	    FLAT_OUT=$(CODE_LIMIT_FIGURES)/flat_func_$$corner \
	    $(ROUTER) scripts/flat_timing.tcl > $(CODE_LIMIT_FIGURES)/flat_func_$$corner.log 2>&1; \
	  grep '^MISS\|phy_' $(CODE_LIMIT_FIGURES)/flat_func_$$corner.log; \
	done
	@echo "eco-figures-code-limit: budget table, func slow"
	@BUDGET_PLATFORM=$(PLATFORM_DIR) BUDGET_THREADS=$(CODE_LIMIT_THREADS) BUDGET_MODE=func BUDGET_CORNER=slow \
	  BUDGET_TOP_NETLIST=$(CODE_LIMIT_SIGNOFF)/layout/final.v BUDGET_TOP_SPEF=$(call figures_spef,$(CODE_LIMIT_SIGNOFF),slow) \
	  BUDGET_LANE_NETLIST=$(CODE_LIMIT_LANE_SIGNOFF)/layout/final.v BUDGET_LANE_SPEF=$(call figures_spef,$(CODE_LIMIT_LANE_SIGNOFF),slow) \
	  BUDGET_OUT=$(CODE_LIMIT_FIGURES)/budgets_func_slow.txt \
	  $(ROUTER) scripts/check_budgets.tcl > $(CODE_LIMIT_FIGURES)/budgets_func_slow.log 2>&1 || \
	  { tail -5 $(CODE_LIMIT_FIGURES)/budgets_func_slow.log; exit 1; }
	@$(PYTHON) scripts/check_budgets.py signoff/oac_lane.toml $(CODE_LIMIT_FIGURES)/budgets_func_slow.txt \
	  > $(CODE_LIMIT_FIGURES)/budgets.txt; grep 'scan_in' $(CODE_LIMIT_FIGURES)/budgets.txt
	@for layout in start final; do \
	  echo "eco-figures-code-limit: routing use of $(CODE_LIMIT)/$$layout.def"; \
	  $(PICTURE_PYTHON) scripts/routing_use_image.py --def $(CODE_LIMIT)/$$layout.def $(addprefix --lef ,$(TOP_CHECK_LEFS)) \
	    --tile $(PICTURE_TILE) --figures $(CODE_LIMIT_FIGURES)/use_$$layout.txt --out $(CODE_LIMIT_FIGURES)/use_$$layout.png \
	    > $(CODE_LIMIT_FIGURES)/use_$$layout.log 2>&1 || { tail -3 $(CODE_LIMIT_FIGURES)/use_$$layout.log; exit 1; }; \
	done
	$(PYTHON) scripts/eco_figures.py --start $(CODE_LIMIT)/start.def --final $(CODE_LIMIT)/final.def \
	  $(addprefix --lef ,$(TOP_CHECK_LEFS)) --flat-slow $(CODE_LIMIT_FIGURES)/flat_func_slow/summary.txt \
	  --flat-fast $(CODE_LIMIT_FIGURES)/flat_func_fast/summary.txt --budgets $(CODE_LIMIT_FIGURES)/budgets.txt \
	  --use-base $(CODE_LIMIT_FIGURES)/use_start.txt --use-eco $(CODE_LIMIT_FIGURES)/use_final.txt --timing $(CODE_LIMIT)/timing.txt \
	  --base-spef $(call figures_spef,$(CODE_LIMIT_BASE_SIGNOFF),slow) --eco-spef $(call figures_spef,$(CODE_LIMIT_SIGNOFF),slow) \
	  --out $(CODE_LIMIT_FIGURES)/figures.txt
