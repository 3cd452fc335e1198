# Gate-level simulations of the stitched netlists in Poppy

SIMULATOR_EXE ?= /usr/local/bin/poppy
SIM_THREADS ?= 4
SIM_DIR = $(BUILD)/sim
PYTHON ?= python3

# Netlists under test, the routed ones unless given
SIM_LANE_NETLIST ?= $(BUILD)/oac_lane/final.v
SIM_TOP_NETLIST ?= $(BUILD)/banjo_oac/final.v
SIM_LANE_SCAN_REPORT ?= $(BUILD)/oac_lane/orfs/reports/ihp-sg13g2/oac_lane/base/scan_chains.txt
SIM_TOP_SCAN_REPORT ?= $(BUILD)/banjo_oac/orfs/reports/ihp-sg13g2/banjo_oac/base/scan_chains.txt

# Kit models, read in place
# The cells run without their specify blocks, so from X and with zero delay. The SRAM models
# need FUNCTIONAL and the behavioral core.
PDK_ROOT ?= /opt/pdk
SIM_KIT_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS = $(SIM_KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM = $(SIM_KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(1)_c2_bm_bist.v
SIM_LANE_MODELS = $(SIM_CELLS) $(SIM_KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(call SIM_SRAM,256x64) $(call SIM_SRAM,64x64)
SIM_TOP_MODELS = $(SIM_LANE_MODELS) $(call SIM_SRAM,256x48) rtl/sd_link_tx.v
SIMULATE = $(SIMULATOR_EXE) sim -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Chain lists traced in the netlists
SIM_SCAN_LIBRARIES = $(foreach file,$(SIM_KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(call SIM_SRAM,256x64) \
  $(call SIM_SRAM,64x64) $(call SIM_SRAM,256x48) rtl/sd_link_tx.v,--library $(file))
SIM_LANE_BITS = u_lane0=0 u_lane1=4 u_lane2=8 u_lane3=12

# scan_list_lane LANE_FILE,OUT
scan_list_lane = $(PYTHON) scripts/scan_chain_list.py --netlist $(1) --top oac_lane --report $(SIM_LANE_SCAN_REPORT) \
  $(SIM_SCAN_LIBRARIES) --out $(2)

# scan_list_top LANE_FILE,TOP_FILE,OUT
scan_list_top = $(PYTHON) scripts/scan_chain_list.py --netlist $(2) --top banjo_oac --report $(SIM_TOP_SCAN_REPORT) \
  --partition-netlist $(1) --partition-report $(SIM_LANE_SCAN_REPORT) --partition-bits "$(SIM_LANE_BITS)" \
  $(SIM_SCAN_LIBRARIES) --out $(3)

# A missing input fails the target
# sim_need FILES
sim_need = @for file in $(1); do [ -f $$file ] || { echo "$@: FAIL, $$file is missing"; exit 1; }; done

# A run must exit 0 and print its pass line
# sim_pass NAME,LOG,PASS_LINE,SHOWN_LINES,ARGUMENTS
define sim_pass
	@echo "$(1): simulating, log $(2)"
	@start=$$(date +%s%N); $(SIMULATE) $(5) > $(2) 2>&1; status=$$?; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  grep -E '$(4)' $(2); \
	  echo "$(1): simulator exit $$status after $$elapsed ms"; \
	  if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(2); then grep -E 'ERROR|error' $(2) | head -20; \
	    echo "$(1): FAIL"; exit 1; fi; \
	  echo "$(1): pass"
endef

# A run on a faulty input must fail, and for the expected reason
# sim_refused NAME,LOG,EXPECTED_LINE,ARGUMENTS
define sim_refused
	@echo "$(1): simulating, log $(2)"
	@start=$$(date +%s%N); $(SIMULATE) $(4) > $(2) 2>&1; status=$$?; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  grep -E 'FAIL|ERROR|is [xz]|latency:' $(2) | head -12; \
	  echo "$(1): simulator exit $$status after $$elapsed ms"; \
	  if [ $$status -eq 0 ]; then echo "$(1): FAIL, the check passed it"; exit 1; fi; \
	  if ! grep -Eq '$(3)' $(2); then echo "$(1): FAIL, the run failed for another reason"; exit 1; fi; \
	  echo "$(1): pass, the check refused it"
endef

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-test reset-xcheck reset-xcheck-lane reset-xcheck-top \
  reset-xcheck-test latency latency-test

# Scan shift through every chain
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	$(call sim_need,$(SIM_LANE_NETLIST) $(SIM_LANE_SCAN_REPORT))
	@mkdir -p $(SIM_DIR)/lane
	$(call scan_list_lane,$(SIM_LANE_NETLIST),$(SIM_DIR)/lane/chains.txt)
	$(call sim_pass,scan-shift lane,$(SIM_DIR)/lane/scan_shift.log,SCAN PASS,^chain|SCAN,$(SIM_LANE_MODELS) \
	  $(SIM_LANE_NETLIST) tb/scan_shift_check.sv tb/scan_shift_lane_tb.sv --top scan_shift_lane_tb \
	  +chains=$(SIM_DIR)/lane/chains.txt)

scan-shift-top:
	$(call sim_need,$(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_LANE_SCAN_REPORT) $(SIM_TOP_SCAN_REPORT))
	@mkdir -p $(SIM_DIR)/top
	$(call scan_list_top,$(SIM_LANE_NETLIST),$(SIM_TOP_NETLIST),$(SIM_DIR)/top/chains.txt)
	$(call sim_pass,scan-shift top,$(SIM_DIR)/top/scan_shift.log,SCAN PASS,^chain|SCAN,$(SIM_TOP_MODELS) \
	  $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST) tb/scan_shift_check.sv tb/scan_shift_top_tb.sv --top scan_shift_top_tb \
	  +chains=$(SIM_DIR)/top/chains.txt)

# The scan check must refuse a chain with one flop taken out
SIM_SCAN_FAULT_DIR = $(SIM_DIR)/scan_fault
scan-shift-test: scan-shift-lane scan-shift-top
	@mkdir -p $(SIM_SCAN_FAULT_DIR)
	$(PYTHON) scripts/sim_netlist_fault.py --netlist $(SIM_LANE_NETLIST) --out $(SIM_SCAN_FAULT_DIR)/oac_lane.v \
	  bypass --flops $(SIM_DIR)/lane/chains.txt.flops --chain 2 --position 800
	$(call scan_list_lane,$(SIM_SCAN_FAULT_DIR)/oac_lane.v,$(SIM_SCAN_FAULT_DIR)/lane_chains.txt)
	$(call sim_refused,scan-shift-test lane,$(SIM_SCAN_FAULT_DIR)/lane.log,^chain +2 .*FAIL$$,$(SIM_LANE_MODELS) \
	  $(SIM_SCAN_FAULT_DIR)/oac_lane.v tb/scan_shift_check.sv tb/scan_shift_lane_tb.sv --top scan_shift_lane_tb \
	  +chains=$(SIM_SCAN_FAULT_DIR)/lane_chains.txt)
	$(PYTHON) scripts/sim_netlist_fault.py --netlist $(SIM_TOP_NETLIST) --out $(SIM_SCAN_FAULT_DIR)/banjo_oac.v \
	  bypass --flops $(SIM_DIR)/top/chains.txt.flops --chain 19 --position 50
	$(call scan_list_top,$(SIM_LANE_NETLIST),$(SIM_SCAN_FAULT_DIR)/banjo_oac.v,$(SIM_SCAN_FAULT_DIR)/top_chains.txt)
	$(call sim_refused,scan-shift-test top,$(SIM_SCAN_FAULT_DIR)/top.log,^chain +19 .*FAIL$$,$(SIM_TOP_MODELS) \
	  $(SIM_LANE_NETLIST) $(SIM_SCAN_FAULT_DIR)/banjo_oac.v tb/scan_shift_check.sv tb/scan_shift_top_tb.sv \
	  --top scan_shift_top_tb +chains=$(SIM_SCAN_FAULT_DIR)/top_chains.txt)

# Control outputs after the minimum resets, from all-X
reset-xcheck: reset-xcheck-lane reset-xcheck-top

reset-xcheck-lane:
	$(call sim_need,$(SIM_LANE_NETLIST))
	@mkdir -p $(SIM_DIR)/lane
	$(PYTHON) scripts/spare_flops.py --netlist $(SIM_LANE_NETLIST) --top oac_lane
	$(call sim_pass,reset-xcheck lane,$(SIM_DIR)/lane/reset_xcheck.log,XCHECK PASS,reset xcheck|XCHECK,\
	  $(SIM_LANE_MODELS) $(SIM_LANE_NETLIST) tb/reset_xcheck_tb.sv --top reset_xcheck_tb -G TOP_LEVEL=0)

reset-xcheck-top:
	$(call sim_need,$(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST))
	@mkdir -p $(SIM_DIR)/top
	$(PYTHON) scripts/spare_flops.py --netlist $(SIM_TOP_NETLIST) --top banjo_oac
	$(call sim_pass,reset-xcheck top,$(SIM_DIR)/top/reset_xcheck.log,XCHECK PASS,reset xcheck|XCHECK,\
	  $(SIM_TOP_MODELS) $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST) tb/reset_xcheck_tb.sv --top reset_xcheck_tb -G TOP_LEVEL=1)

# The reset check must refuse a state register whose reset pin is cut
# The update engine's task register and the AHB slave's state register hold their value while
# idle, so without a reset they stay unknown. A cut register that an idle bus reloads, such as
# hreadyout itself, is defined again before the watch starts and does not show.
SIM_RESET_FAULT_DIR = $(SIM_DIR)/reset_fault
SIM_LANE_RESET_CUT ?= \u_update.task_kind[1]$$_DFFE_PP0P_
SIM_TOP_RESET_CUT ?= \u_ahb_slave.state[0]$$_DFFE_PN0P_
reset-xcheck-test:
	$(call sim_need,$(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST))
	@mkdir -p $(SIM_RESET_FAULT_DIR)
	$(PYTHON) scripts/sim_netlist_fault.py --netlist $(SIM_LANE_NETLIST) --out $(SIM_RESET_FAULT_DIR)/oac_lane.v \
	  tie --instance '$(SIM_LANE_RESET_CUT)' --pin RESET_B --value 1
	$(call sim_refused,reset-xcheck-test lane,$(SIM_RESET_FAULT_DIR)/lane.log,unknown after reset:.*update_idle,\
	  $(SIM_LANE_MODELS) $(SIM_RESET_FAULT_DIR)/oac_lane.v tb/reset_xcheck_tb.sv --top reset_xcheck_tb -G TOP_LEVEL=0)
	$(PYTHON) scripts/sim_netlist_fault.py --netlist $(SIM_TOP_NETLIST) --out $(SIM_RESET_FAULT_DIR)/banjo_oac.v \
	  tie --instance '$(SIM_TOP_RESET_CUT)' --pin RESET_B --value 1
	$(call sim_refused,reset-xcheck-test top,$(SIM_RESET_FAULT_DIR)/top.log,unknown after reset:.*hresp,\
	  $(SIM_TOP_MODELS) $(SIM_LANE_NETLIST) $(SIM_RESET_FAULT_DIR)/banjo_oac.v tb/reset_xcheck_tb.sv --top reset_xcheck_tb \
	  -G TOP_LEVEL=1)

# Pixel handshake to the PHY's valid, after the reset check, aligned and with lane 3 at the skew limit
latency:
	$(call sim_need,$(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST))
	@mkdir -p $(SIM_DIR)/top
	$(call sim_pass,latency aligned,$(SIM_DIR)/top/latency.log,XCHECK PASS,latency:|XCHECK,$(SIM_TOP_MODELS) \
	  $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST) tb/reset_xcheck_tb.sv --top reset_xcheck_tb -G TOP_LEVEL=1 +latency)
	$(call sim_pass,latency skewed,$(SIM_DIR)/top/latency_skew10.log,XCHECK PASS,latency:|XCHECK,$(SIM_TOP_MODELS) \
	  $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST) tb/reset_xcheck_tb.sv --top reset_xcheck_tb -G TOP_LEVEL=1 +latency +skew=10)

# The latency check must fail one cycle past the skew limit, where the words are dropped, and
# with the limit lowered below the 32 cycles that the skew limit gives
latency-test:
	$(call sim_need,$(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST))
	@mkdir -p $(SIM_DIR)/top
	$(call sim_refused,latency-test skew,$(SIM_DIR)/top/latency_skew11.log,latency: (no PHY word|[0-9]+ PHY words),\
	  $(SIM_TOP_MODELS) $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST) tb/reset_xcheck_tb.sv --top reset_xcheck_tb -G TOP_LEVEL=1 \
	  +latency +skew=11)
	$(call sim_refused,latency-test limit,$(SIM_DIR)/top/latency_limit31.log,latency: worst 32 cycles,\
	  $(SIM_TOP_MODELS) $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST) tb/reset_xcheck_tb.sv --top reset_xcheck_tb -G TOP_LEVEL=1 \
	  +latency +skew=10 +latency_limit=31)
