# Tools of the implementation flow

# Programs
SYNTHESIS_EXE ?= /usr/local/bin/gatesyn
ROUTER_EXE ?= /usr/local/bin/laypnr
SDC_HELPER_DIR ?= /opt/signoff
EQUIVALENCE_EXE ?= /usr/local/bin/eqcheck

# Layout steps run in the router; pictures and the open checks in OpenROAD
ROUTER = $(ROUTER_EXE) -no_splash -exit
ORFS_TOOLS = OPENROAD_EXE=$(ROUTER_EXE)

# Cells that synthesis must not map
# The scan twins come in after the floorplan, delay cells only through hold repair.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp

# synthesize TOP,OUT,RTL_LIST,SDC,LIBS,LEFS,BLACKBOXES,PARAMETERS,STAGES
define synthesize
	$(SYNTHESIS_EXE) tools/synth.tcl top=$(1) out=$(2) rtl=$(3) sdc=$(4) sdc_dir=$(SDC_HELPER_DIR) \
	  "libs=$(5)" tech_lef=$(PLATFORM_DIR)/lef/sg13g2_tech.lef "lefs=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(6)" \
	  "blackboxes=$(7)" "parameters=$(8)" stages=$(9) threads=$(THREADS) "dont_use=$(SYNTH_DONT_USE)" \
	  > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(2)/synth.log
endef

# Equivalence of the placed lane with its RTL, with scan shifting held off
# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs in the
# real folder of the build with its inputs one folder below. scan_out leaves both designs, since the
# chains exist only in the layout. Exit 0 is the only pass; 2 is no answer.
EQCHECK_WALL_S ?= 3600
EQCHECK_DIR = $(LANE)/eqcheck
equiv-lane: $(LANE)/placed.def
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(SYNTHESIS_EXE) ref --top oac_lane -G NEWTON_ITERS=$(NEWTON_ITERS) $(foreach lib,$(LANE_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $$(cat $(LANE)/rtl.f) \
	  > $(EQCHECK_DIR)/reference.log 2>&1
	$(PYTHON) tools/strip_ports.py $(LANE)/placed.v $(EQCHECK_DIR)/in/net.v scan_out
	cp -r $(LANE)/stages $(EQCHECK_DIR)/in/stages
	sed -e "s|@LIBS@|$(foreach lib,$(LANE_LIBS),'$(lib)',)|; s|,]|]|; s|@THREADS@|$(THREADS)|; s|@WALL@|$(EQCHECK_WALL_S)|" \
	  tools/eqcheck_lane.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && { $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep 'Verdict' eqcheck.log; echo "equiv-lane: exit $$status"; exit $$status; }

# Reference model against the independent vectors, in the simulator
SIMULATOR_EXE ?= /usr/local/bin/poppy
MODEL_CHECK_DIR = $(BUILD)/model_check
model-check:
	@mkdir -p $(MODEL_CHECK_DIR)
	$(SIMULATOR_EXE) sim tb/oac_model_pkg.sv tb/oac_model_check.sv --top oac_model_check \
	  +vectors=tests/cases/model_vectors.txt > $(MODEL_CHECK_DIR)/model_check.log 2>&1; status=$$?; \
	  tail -3 $(MODEL_CHECK_DIR)/model_check.log; \
	  [ $$status -eq 0 ] && grep -q '^MODEL PASS' $(MODEL_CHECK_DIR)/model_check.log

# The model check must refuse a vector file with one reciprocal changed
model-check-test:
	@mkdir -p $(MODEL_CHECK_DIR)
	sed '0,/^recip 3 43689 14/s//recip 3 43688 14/' tests/cases/model_vectors.txt > $(MODEL_CHECK_DIR)/bad_vectors.txt
	$(SIMULATOR_EXE) sim tb/oac_model_pkg.sv tb/oac_model_check.sv --top oac_model_check \
	  +vectors=$(MODEL_CHECK_DIR)/bad_vectors.txt > $(MODEL_CHECK_DIR)/bad_vectors.log 2>&1; status=$$?; \
	  grep MISMATCH $(MODEL_CHECK_DIR)/bad_vectors.log | head -2; \
	  if [ $$status -eq 0 ] || ! grep -q '^MODEL FAIL' $(MODEL_CHECK_DIR)/bad_vectors.log; then \
	    echo "model-check-test: FAIL, the changed vector passed"; exit 1; fi; \
	  echo "model-check-test: pass, the changed vector was refused"
