# Clock crossing check of the routed design

CROSSINGS_FLOW     ?= $(BUILD)/flow
CROSSINGS_BUILD    ?= $(BUILD)/crossings
CROSSINGS_SEED     ?= 1
CROSSINGS_VARIANTS ?= A B
CROSSINGS_FAULTS   := plain bypass clock noclock cphase sampler

.PHONY: crossing-check crossing-check-faults

# Check each variant's routed seed
crossing-check:
	@mkdir -p $(CROSSINGS_BUILD)
	@fail=0; \
	for variant in $(CROSSINGS_VARIANTS); do \
	    run=$(CROSSINGS_FLOW)/$$variant/pnr_seed$(CROSSINGS_SEED); \
	    echo "crossing-check: variant $$variant, $$run"; \
	    python3 tools/crossings.py $$run/routed.json --log $$run/pnr.log \
	        --work $(CROSSINGS_BUILD)/$${variant}_seed$(CROSSINGS_SEED) \
	        | tee $(CROSSINGS_BUILD)/$${variant}_seed$(CROSSINGS_SEED).txt; \
	    test $${PIPESTATUS[0]} -eq 0 || fail=$$((fail + 1)); \
	done; \
	if [ $$fail -eq 0 ]; then echo "crossing-check: PASS"; else echo "crossing-check: FAIL in $$fail variants"; exit 1; fi

# Plant each fault in a copy of the first variant and expect the check to fail
crossing-check-faults:
	@mkdir -p $(CROSSINGS_BUILD)/faults
	@variant=$(firstword $(CROSSINGS_VARIANTS)); \
	run=$(CROSSINGS_FLOW)/$$variant/pnr_seed$(CROSSINGS_SEED); \
	missed=0; \
	for fault in $(CROSSINGS_FAULTS) missing; do \
	    copy=$(CROSSINGS_BUILD)/faults/$$fault; \
	    rm -rf $$copy; \
	    if [ $$fault = missing ]; then \
	        mkdir -p $$copy && cp $$run/pnr.log $$copy/; \
	    else \
	        python3 tools/crossings.py $$run/routed.json --log $$run/pnr.log --plant $$fault --work $$copy || exit 1; \
	    fi; \
	    if python3 tools/crossings.py $$copy/routed.json --log $$copy/pnr.log --work $$copy \
	            > $(CROSSINGS_BUILD)/faults/$$fault.txt 2>&1; then \
	        echo "crossing-check-faults: $$fault not caught"; missed=$$((missed + 1)); \
	    else \
	        echo "crossing-check-faults: $$fault caught"; \
	        grep -E 'crossings: (error|FAIL)' $(CROSSINGS_BUILD)/faults/$$fault.txt | head -4; \
	    fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "crossing-check-faults: PASS"; else echo "crossing-check-faults: FAIL, $$missed faults missed"; exit 1; fi
