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
