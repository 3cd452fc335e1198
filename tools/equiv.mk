# Equivalence of both levels' final netlists with their RTL

# The checker runs on four threads, whatever the layout steps use.
EQUIV_THREADS := 4
EQUIV_WALL_S ?= 3600
LANE_FINAL_NETLIST ?= $(LANE)/final.v
TOP_FINAL_NETLIST ?= $(TOP)/final.v
TOP_EQUIV_LIBS = $(STD_SLOW) $(call SRAM_SLOW,256x48) views/sd_link_tx_slow.lib

.PHONY: equiv-lane-final equiv-top-final

# equiv_final LEVEL,TOP,NETLIST,LIBS,REFERENCE_OPTIONS,JOB
# The reference is the RTL at word level and the netlist is the routed one after the ECO, both without
# scan_out, which only the layout's chains drive. Macros and blocks are compared at their pins. The
# checker refuses a path through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one below. Exit 0 is the only pass; 2 is no answer.
define equiv_final
	rm -rf $(1)/eqcheck_final
	mkdir -p $(1)/eqcheck_final/in
	$(SYNTHESIS_EXE) ref --top $(2) $(5) $(foreach lib,$(4),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/eqcheck_final/in/ref.findings -o $(1)/eqcheck_final/in/ref.v $$(cat $(1)/rtl.f) \
	  > $(1)/eqcheck_final/reference.log 2>&1 || { tail -20 $(1)/eqcheck_final/reference.log; exit 1; }
	$(PYTHON) tools/strip_ports.py $(3) $(1)/eqcheck_final/in/net.v scan_out
	cp -r $(1)/stages $(1)/eqcheck_final/in/stages
	sed -e "s|@LIBS@|$(foreach lib,$(4),'$(abspath $(lib))',)|; s|,]|]|; s|@THREADS@|$(EQUIV_THREADS)|; s|@WALL@|$(EQUIV_WALL_S)|" \
	  tools/$(6) > $(1)/eqcheck_final/job.yaml
	cd $$(realpath $(1)/eqcheck_final) && { started=$$(date +%s); \
	  $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  echo "$(2): $(3)"; grep 'Verdict' eqcheck.log; \
	  echo "equivalence of $(2): exit $$status after $$(( $$(date +%s) - started )) s"; exit $$status; }
endef

# Lane with its SRAMs
equiv-lane-final: $(LANE)/final.gds
	$(call equiv_final,$(LANE),oac_lane,$(LANE_FINAL_NETLIST),$(LANE_LIBS),-G NEWTON_ITERS=$(NEWTON_ITERS),eqcheck_lane.yaml)

# Top with its rate tables and the PHY by their Liberty views, the lanes as black boxes
equiv-top-final: $(TOP)/final.gds
	$(call equiv_final,$(TOP),banjo_oac,$(TOP_FINAL_NETLIST),$(TOP_EQUIV_LIBS),--blackbox oac_lane,eqcheck_top.yaml)
