# Tap-gradient history of the analog tap controller

TAP_HISTORY_OUT   ?= $(BUILD)/tap_history
TAP_HISTORY_RTL   := rtl/adapt/tap_history.sv
TAP_HISTORY_TB    := tb/unit/tap_history/tb_tap_history.cpp
TAP_HISTORY_MODEL := model/adapt/src/history.cpp
TAP_HISTORY_INC   := -I$(CURDIR)/model/adapt/include -I$(CURDIR)/model/bitexact/include
TAP_HISTORY_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
TAP_HISTORY_SEED2 := 2

# Planted faults for the break run: name, text in the RTL, replacement
TAP_HISTORY_FAULTS := full-at-254:since_good\ ==\ 8\'hff:since_good\ ==\ 8\'hfe \
                      step-saturation:16\'h7fff:16\'h7ffe \
                      mark-bit:36\'h1_0000_0000:36\'h2_0000_0000

.PHONY: tap-history-lint tap-history-test tap-history-test-break tap-history-ooc

tap-history-lint:
	@mkdir -p $(TAP_HISTORY_OUT)/lint
	@echo "tap-history-lint: verilator -Wall"
	@verilator --lint-only -Wall $(TAP_HISTORY_RTL)
	@echo "tap-history-lint: iverilog -g2012"
	@iverilog -g2012 -o $(TAP_HISTORY_OUT)/lint/tap_history.vvp $(TAP_HISTORY_RTL) \
	    > $(TAP_HISTORY_OUT)/lint/iverilog.log 2>&1 || { cat $(TAP_HISTORY_OUT)/lint/iverilog.log; exit 1; }
	@if grep -qiE 'warning|sorry' $(TAP_HISTORY_OUT)/lint/iverilog.log; then \
	    cat $(TAP_HISTORY_OUT)/lint/iverilog.log; echo "tap-history-lint: iverilog FAILED"; exit 1; fi
	@echo "tap-history-lint: read_slang"
	@yosys -q -p "read_slang $(TAP_HISTORY_CELLS) $(TAP_HISTORY_RTL) --top tap_history; \
	    hierarchy -check -top tap_history"
	@echo "tap-history-lint: PASS"

# Build the Verilator model of an RTL file with the harness and the model's History class
# $(1) RTL file, $(2) output folder
tap_history_build = mkdir -p $(2) && \
    { verilator --cc --exe --build -j 4 -Wall -Wno-fatal --top-module tap_history -Mdir $(2) \
        -CFLAGS "-std=c++17 -O1 $(TAP_HISTORY_INC)" \
        $(1) $(CURDIR)/$(TAP_HISTORY_TB) $(CURDIR)/$(TAP_HISTORY_MODEL) > $(2)/build.log 2>&1 \
      || { tail -n 30 $(2)/build.log; exit 1; }; }

$(TAP_HISTORY_OUT)/sim/Vtap_history: $(TAP_HISTORY_RTL) $(TAP_HISTORY_TB) $(TAP_HISTORY_MODEL)
	@echo "tap-history-test: building the testbench with verilator"
	@$(call tap_history_build,$(TAP_HISTORY_RTL),$(TAP_HISTORY_OUT)/sim)

# Compare with the model, then show that each planted fault fails
tap-history-test: $(TAP_HISTORY_OUT)/sim/Vtap_history
	@set -o pipefail; $(TAP_HISTORY_OUT)/sim/Vtap_history | tee $(TAP_HISTORY_OUT)/test.log
	@grep -q '^tap_history: PASS$$' $(TAP_HISTORY_OUT)/test.log
	@$(MAKE) --no-print-directory tap-history-test-break

tap-history-test-break:
	@caught=0; total=0; \
	for fault in $(TAP_HISTORY_FAULTS); do \
	    IFS=: read -r name old new <<< "$$fault"; total=$$((total + 1)); \
	    dir=$(TAP_HISTORY_OUT)/break/$$name; mkdir -p $$dir; \
	    sed "s/$$old/$$new/" $(TAP_HISTORY_RTL) > $$dir/tap_history.sv; \
	    if cmp -s $(TAP_HISTORY_RTL) $$dir/tap_history.sv; then \
	        echo "tap-history-test-break: $$name changed nothing in the RTL"; continue; fi; \
	    echo "tap-history-test-break: $$name planted, a failure is expected"; \
	    $(call tap_history_build,$$dir/tap_history.sv,$$dir/sim); \
	    if $$dir/sim/Vtap_history > $$dir/test.log 2>&1; then \
	        echo "tap-history-test-break: $$name was not caught"; \
	    else \
	        grep -m 2 '^MISMATCH' $$dir/test.log; grep 'checks,' $$dir/test.log; \
	        echo "tap-history-test-break: $$name caught"; caught=$$((caught + 1)); \
	    fi; \
	done; \
	echo "tap-history-test-break: $$caught of $$total planted faults caught"; \
	if [ $$caught -eq $$total ]; then echo "tap-history-test-break: PASS"; \
	else echo "tap-history-test-break: FAIL"; exit 1; fi

# Out of context at 164 MHz: flow/ooc.sh with the default seed, then seed 2 on the same netlist
tap-history-ooc:
	@mkdir -p $(TAP_HISTORY_OUT)
	@set -o pipefail; OOC_SOURCES=$(TAP_HISTORY_RTL) BUILD=$(TAP_HISTORY_OUT) flow/ooc.sh tap_history \
	    | tee $(TAP_HISTORY_OUT)/ooc_default.txt
	@echo "tap-history-ooc: nextpnr-ecp5 --seed $(TAP_HISTORY_SEED2)"
	@out=$(TAP_HISTORY_OUT)/flow/ooc/tap_history; status=0; \
	CLOCK_SCALE=1.33333 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $$out/tap_history.json \
	    --out-of-context --pre-pack flow/clocks.py --freq 164 --seed $(TAP_HISTORY_SEED2) \
	    --report $$out/report_seed$(TAP_HISTORY_SEED2).json --log $$out/pnr_seed$(TAP_HISTORY_SEED2).log \
	    --quiet || status=$$?; \
	python3 flow/report.py --log $$out/pnr_seed$(TAP_HISTORY_SEED2).log \
	    --report $$out/report_seed$(TAP_HISTORY_SEED2).json \
	    --title "unit tap_history, out of context, seed $(TAP_HISTORY_SEED2), nextpnr exit $$status" \
	    | tee $(TAP_HISTORY_OUT)/ooc_seed$(TAP_HISTORY_SEED2).txt; \
	test $${PIPESTATUS[0]} -eq 0 && test $$status -eq 0

# Operation count and cycle budget of the tap controller, and its schedule from counted cycles against the model's
TAP_CONTROLLER_OUT      ?= $(BUILD)/tap_controller
TAP_CONTROLLER_COUNTED  := cold:A cold:B fault-b:A fault-b:B
TAP_CONTROLLER_SCHEDULE := cold:A cold:B coldseq:A coldseq:B power:A power:B taperr:A taperr:B \
                           limits-burst:A limits-burst:B fault-b:A fault-b:B
tap_controller_logs      = $(patsubst %,$(ADAPT_RUNS)/%.log,$(subst :,_,$(1)))

.PHONY: tap-controller-budget tap-controller-schedule

tap-controller-budget: $(call tap_controller_logs,$(TAP_CONTROLLER_COUNTED))
	python3 tools/tapctl_opcount.py --out $(TAP_CONTROLLER_OUT)/opcount --reference $(ADAPT_RUNS) \
	    --runs $(TAP_CONTROLLER_COUNTED)
	python3 tools/tapctl_budget.py --counts $(TAP_CONTROLLER_OUT)/opcount

tap-controller-schedule: $(call tap_controller_logs,$(TAP_CONTROLLER_SCHEDULE))
	python3 tools/tapctl_opcount.py --lanes 1 --out $(TAP_CONTROLLER_OUT)/schedule --reference $(ADAPT_RUNS) \
	    --runs $(TAP_CONTROLLER_SCHEDULE)
	python3 tools/tapctl_compare.py --reference $(ADAPT_RUNS) --schedules $(TAP_CONTROLLER_OUT)/schedule \
	    --runs $(subst :,_,$(TAP_CONTROLLER_SCHEDULE))
