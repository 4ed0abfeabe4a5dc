# Supervisor rules of the analog tap controller

TAP_SUPERVISOR_OUT    ?= $(BUILD)/top_integration/tap_supervisor
TAP_SUPERVISOR_RTL    := rtl/adapt/tap_supervisor.sv
TAP_SUPERVISOR_TB     := tb/unit/tap_supervisor/tb_tap_supervisor.cpp
TAP_SUPERVISOR_FAULTS := tb/unit/tap_supervisor/faults.txt
TAP_SUPERVISOR_MODEL  := $(addprefix $(CURDIR)/model/adapt/src/,controller.cpp estimator.cpp history.cpp timeline.cpp)
TAP_SUPERVISOR_INC    := -I$(CURDIR)/model/adapt/include -I$(CURDIR)/model/bitexact/include
TAP_SUPERVISOR_CELLS  := $(shell yosys-config --datdir)/ecp5/cells_bb.v
TAP_SUPERVISOR_COUNT  ?= 30000

.PHONY: tap-supervisor-lint tap-supervisor-test tap-supervisor-test-break

lint: tap-supervisor-lint
test: tap-supervisor-test

tap-supervisor-lint:
	@mkdir -p $(TAP_SUPERVISOR_OUT)/lint
	@for variant in 0 1; do \
	    echo "tap-supervisor-lint: verilator -Wall, VARIANT $$variant"; \
	    verilator --lint-only -Wall -GVARIANT=$$variant $(TAP_SUPERVISOR_RTL) || exit 1; \
	    echo "tap-supervisor-lint: read_slang, VARIANT $$variant"; \
	    yosys -q -p "read_slang $(TAP_SUPERVISOR_CELLS) $(TAP_SUPERVISOR_RTL) --top tap_supervisor \
	        -G VARIANT=$$variant; hierarchy -check -top tap_supervisor" || exit 1; \
	done
	@echo "tap-supervisor-lint: iverilog -g2012"
	@iverilog -g2012 -o $(TAP_SUPERVISOR_OUT)/lint/tap_supervisor.vvp $(TAP_SUPERVISOR_RTL) \
	    > $(TAP_SUPERVISOR_OUT)/lint/iverilog.log 2>&1 || { cat $(TAP_SUPERVISOR_OUT)/lint/iverilog.log; exit 1; }
	@if grep -qiE 'warning|sorry' $(TAP_SUPERVISOR_OUT)/lint/iverilog.log; then \
	    cat $(TAP_SUPERVISOR_OUT)/lint/iverilog.log; echo "tap-supervisor-lint: FAIL"; exit 1; fi
	@echo "tap-supervisor-lint: PASS"

# Build the Verilator model of an RTL file for one variant with the harness and the model's controller
# $(1) RTL file, $(2) output folder, $(3) variant number
tap_supervisor_build = mkdir -p $(2) && \
    { verilator --cc --exe --build -j 3 -Wall -Wno-fatal --top-module tap_supervisor -GVARIANT=$(3) -Mdir $(2) \
        -CFLAGS "-std=c++17 -O1 -DTB_VARIANT=$(3) $(TAP_SUPERVISOR_INC)" \
        $(1) $(CURDIR)/$(TAP_SUPERVISOR_TB) $(TAP_SUPERVISOR_MODEL) > $(2)/build.log 2>&1 \
      || { tail -n 30 $(2)/build.log; exit 1; }; }

$(TAP_SUPERVISOR_OUT)/sim_%/Vtap_supervisor: $(TAP_SUPERVISOR_RTL) $(TAP_SUPERVISOR_TB) $(TAP_SUPERVISOR_MODEL)
	@echo "tap-supervisor-test: building the testbench for VARIANT $*"
	@$(call tap_supervisor_build,$(TAP_SUPERVISOR_RTL),$(TAP_SUPERVISOR_OUT)/sim_$*,$*)

# Compare both variants with the model, then show that each planted fault fails
tap-supervisor-test: $(TAP_SUPERVISOR_OUT)/sim_0/Vtap_supervisor $(TAP_SUPERVISOR_OUT)/sim_1/Vtap_supervisor
	@set -o pipefail; for variant in 0 1; do \
	    $(TAP_SUPERVISOR_OUT)/sim_$$variant/Vtap_supervisor $(TAP_SUPERVISOR_COUNT) \
	        | tee $(TAP_SUPERVISOR_OUT)/test_$$variant.log || exit 1; \
	    grep -qE '^tap_supervisor [AB]: PASS$$' $(TAP_SUPERVISOR_OUT)/test_$$variant.log || exit 1; \
	done
	@$(MAKE) --no-print-directory tap-supervisor-test-break

tap-supervisor-test-break:
	@caught=0; total=0; \
	while IFS='|' read -r name old new status; do \
	    [ -n "$$name" ] || continue; \
	    case "$$status" in equivalent*) echo "tap-supervisor-test-break: $$name stays listed, $$status"; continue;; esac; \
	    total=$$((total + 1)); \
	    dir=$(TAP_SUPERVISOR_OUT)/break/$$name; mkdir -p $$dir; \
	    if ! python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	        sys.exit(1) if text.count(sys.argv[3]) != 1 else open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4]))' \
	        $(TAP_SUPERVISOR_RTL) $$dir/tap_supervisor.sv "$$old" "$$new"; then \
	        echo "tap-supervisor-test-break: $$name does not match the RTL exactly once"; continue; fi; \
	    echo "tap-supervisor-test-break: $$name planted, a failure is expected"; \
	    missed=0; \
	    for variant in 0 1; do \
	        $(call tap_supervisor_build,$$dir/tap_supervisor.sv,$$dir/sim_$$variant,$$variant) || { missed=1; break; }; \
	        if $$dir/sim_$$variant/Vtap_supervisor 20000 > $$dir/test_$$variant.log 2>&1; then \
	            echo "tap-supervisor-test-break: $$name not caught in VARIANT $$variant"; missed=1; \
	        else \
	            grep -m 1 '^MISMATCH' $$dir/test_$$variant.log; grep 'checks,' $$dir/test_$$variant.log | tail -n 1; \
	        fi; \
	    done; \
	    if [ $$missed -eq 0 ]; then echo "tap-supervisor-test-break: $$name caught"; caught=$$((caught + 1)); fi; \
	done < $(TAP_SUPERVISOR_FAULTS); \
	echo "tap-supervisor-test-break: $$caught of $$total planted faults caught in both variants"; \
	if [ $$total -gt 0 ] && [ $$caught -eq $$total ]; then echo "tap-supervisor-test-break: PASS"; \
	else echo "tap-supervisor-test-break: FAIL"; exit 1; fi
