# Solve engine of the analog tap controller

TAP_ENGINE_OUT       ?= $(BUILD)/tap_engine
TAP_ENGINE_GEN       := tools/tap_engine_program.py
TAP_ENGINE_ROM       := rtl/adapt/tap_engine_program.sv
TAP_ENGINE_PKG       := rtl/adapt/tap_pkg.sv
TAP_ENGINE_RTL       := $(TAP_ENGINE_PKG) rtl/adapt/tap_engine.sv rtl/adapt/tap_engine_mult18.sv $(TAP_ENGINE_ROM)
TAP_ENGINE_VEC_SRC   := tb/unit/tap_engine/tap_engine_vectors.cpp
TAP_ENGINE_TB        := tb/unit/tap_engine/tb_tap_engine.cpp
TAP_ENGINE_MODEL     := model/adapt/src/estimator.cpp
TAP_ENGINE_INC       := -I$(CURDIR)/model/adapt/include -I$(CURDIR)/model/bitexact/include
TAP_ENGINE_CELLS     := $(shell yosys-config --datdir)/ecp5/cells_bb.v
TAP_ENGINE_VEC       := $(TAP_ENGINE_OUT)/tap_engine_vectors
TAP_ENGINE_CASES     ?= 2000
TAP_ENGINE_CI_CASES  ?= 600
TAP_ENGINE_SEEDS     ?= 2 3

# Planted faults: name, text, replacement
TAP_ENGINE_GEN_FAULT := held-quotient-bits:quotient_bits=37:quotient_bits=36
TAP_ENGINE_RTL_FAULT := product-rounding:d1 << 29:d1 << 28

.PHONY: tap-engine-program tap-engine-program-update tap-engine-lint tap-engine-model-check \
        tap-engine-model-check-break tap-engine-test tap-engine-test-full tap-engine-test-break tap-engine-ooc

# Regenerate the ROM into the build folder and compare it with the committed one
tap-engine-program:
	@mkdir -p $(TAP_ENGINE_OUT)
	@python3 $(TAP_ENGINE_GEN) --cycles --check $(TAP_ENGINE_ROM) --package $(TAP_ENGINE_PKG)

tap-engine-program-update:
	@python3 $(TAP_ENGINE_GEN) --cycles --output $(TAP_ENGINE_ROM) --package $(TAP_ENGINE_PKG) --update-package

tap-engine-lint:
	@mkdir -p $(TAP_ENGINE_OUT)/lint
	@echo "tap-engine-lint: verilator -Wall"
	@verilator --lint-only -Wall $(TAP_ENGINE_RTL) --top-module tap_engine
	@echo "tap-engine-lint: iverilog -g2012"
	@iverilog -g2012 -s tap_engine -o $(TAP_ENGINE_OUT)/lint/tap_engine.vvp $(TAP_ENGINE_RTL) \
	    > $(TAP_ENGINE_OUT)/lint/iverilog.log 2>&1 || { cat $(TAP_ENGINE_OUT)/lint/iverilog.log; exit 1; }
	@if grep -qiE 'warning|sorry|error' $(TAP_ENGINE_OUT)/lint/iverilog.log; then \
	    cat $(TAP_ENGINE_OUT)/lint/iverilog.log; echo "tap-engine-lint: iverilog FAILED"; exit 1; fi
	@echo "tap-engine-lint: read_slang"
	@yosys -q -p "read_slang $(TAP_ENGINE_CELLS) $(TAP_ENGINE_RTL) --top tap_engine; hierarchy -check -top tap_engine"
	@echo "tap-engine-lint: PASS"

$(TAP_ENGINE_VEC): $(TAP_ENGINE_VEC_SRC) $(TAP_ENGINE_MODEL) $(wildcard model/adapt/include/txlc/*.h)
	@mkdir -p $(TAP_ENGINE_OUT)
	@echo "tap-engine: building the vector writer against the model"
	@g++ -O2 -std=c++17 -Wall -Wextra $(TAP_ENGINE_INC) $(TAP_ENGINE_VEC_SRC) $(TAP_ENGINE_MODEL) -o $@

$(TAP_ENGINE_OUT)/vectors_%.txt: $(TAP_ENGINE_VEC)
	@$(TAP_ENGINE_VEC) $* $@

# The simulator must reproduce every model result; then a planted generator fault must fail it
tap-engine-model-check: $(TAP_ENGINE_OUT)/vectors_$(TAP_ENGINE_CASES).txt
	@python3 $(TAP_ENGINE_GEN) --simulate $< | tee $(TAP_ENGINE_OUT)/model_check.log
	@grep -q 'simulate PASS' $(TAP_ENGINE_OUT)/model_check.log
	@$(MAKE) --no-print-directory tap-engine-model-check-break

tap-engine-model-check-break: $(TAP_ENGINE_OUT)/vectors_$(TAP_ENGINE_CASES).txt
	@IFS=: read -r name old new <<< "$(TAP_ENGINE_GEN_FAULT)"; dir=$(TAP_ENGINE_OUT)/break/$$name; mkdir -p $$dir; \
	sed "s/$$old/$$new/" $(TAP_ENGINE_GEN) > $$dir/tap_engine_program.py; \
	if cmp -s $(TAP_ENGINE_GEN) $$dir/tap_engine_program.py; then \
	    echo "tap-engine-model-check-break: $$name changed nothing"; exit 1; fi; \
	echo "tap-engine-model-check-break: $$name planted in the generator, a failure is expected"; \
	if python3 $$dir/tap_engine_program.py --simulate $< --limit 400 > $$dir/simulate.log 2>&1; then \
	    tail -n 2 $$dir/simulate.log; echo "tap-engine-model-check-break: $$name was not caught"; exit 1; fi; \
	grep -E 'kernel runs' $$dir/simulate.log; \
	echo "tap-engine-model-check-break: $$name caught as expected"

# Build the Verilator model of the engine with the harness
# $(1) RTL files, $(2) output folder
tap_engine_build = mkdir -p $(2) && \
    { verilator --cc --exe --build -j 2 -Wall -Wno-fatal -O3 --top-module tap_engine -Mdir $(2) \
        -CFLAGS "-std=c++17 -O1" $(1) $(CURDIR)/$(TAP_ENGINE_TB) > $(2)/build.log 2>&1 \
      || { tail -n 30 $(2)/build.log; exit 1; }; }

$(TAP_ENGINE_OUT)/sim/Vtap_engine: $(TAP_ENGINE_RTL) $(TAP_ENGINE_TB)
	@echo "tap-engine-test: building the testbench with verilator"
	@$(call tap_engine_build,$(TAP_ENGINE_RTL),$(TAP_ENGINE_OUT)/sim)

# CI part: the first cases of the vectors; tap-engine-test-full runs all of them
tap-engine-test: $(TAP_ENGINE_OUT)/sim/Vtap_engine $(TAP_ENGINE_OUT)/vectors_$(TAP_ENGINE_CASES).txt
	@set -o pipefail; $< $(TAP_ENGINE_OUT)/vectors_$(TAP_ENGINE_CASES).txt $(TAP_ENGINE_PKG) $(TAP_ENGINE_CI_CASES) \
	    | tee $(TAP_ENGINE_OUT)/test.log
	@grep -q '^tap_engine: PASS$$' $(TAP_ENGINE_OUT)/test.log

tap-engine-test-full: $(TAP_ENGINE_OUT)/sim/Vtap_engine $(TAP_ENGINE_OUT)/vectors_$(TAP_ENGINE_CASES).txt
	@set -o pipefail; $< $(TAP_ENGINE_OUT)/vectors_$(TAP_ENGINE_CASES).txt $(TAP_ENGINE_PKG) \
	    | tee $(TAP_ENGINE_OUT)/test_full.log
	@grep -q '^tap_engine: PASS$$' $(TAP_ENGINE_OUT)/test_full.log

tap-engine-test-break: $(TAP_ENGINE_OUT)/vectors_$(TAP_ENGINE_CASES).txt
	@IFS=: read -r name old new <<< "$(TAP_ENGINE_RTL_FAULT)"; dir=$(TAP_ENGINE_OUT)/break/$$name; mkdir -p $$dir; \
	sed "s/$$old/$$new/" rtl/adapt/tap_engine.sv > $$dir/tap_engine.sv; \
	if cmp -s rtl/adapt/tap_engine.sv $$dir/tap_engine.sv; then \
	    echo "tap-engine-test-break: $$name changed nothing"; exit 1; fi; \
	echo "tap-engine-test-break: $$name planted in the RTL, a failure is expected"; \
	$(call tap_engine_build,$(TAP_ENGINE_PKG) $$dir/tap_engine.sv rtl/adapt/tap_engine_mult18.sv $(TAP_ENGINE_ROM),$$dir/sim); \
	if $$dir/sim/Vtap_engine $< $(TAP_ENGINE_PKG) 200 > $$dir/test.log 2>&1; then \
	    tail -n 2 $$dir/test.log; echo "tap-engine-test-break: $$name was not caught"; exit 1; fi; \
	grep -E 'cases,' $$dir/test.log; \
	echo "tap-engine-test-break: $$name caught as expected"

# Out of context at 4/3 of dp_clk: flow/ooc.sh on its seed, then further seeds side by side on the same
# netlist; fails unless every seed meets the clock
tap-engine-ooc:
	@status=0; OOC_SOURCES="$(TAP_ENGINE_RTL)" BUILD=$(TAP_ENGINE_OUT) flow/ooc.sh tap_engine || status=1; \
	out=$(TAP_ENGINE_OUT)/flow/ooc/tap_engine; \
	for seed in $(TAP_ENGINE_SEEDS); do \
	    CLOCK_SCALE=1.33333 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $$out/tap_engine.json \
	        --out-of-context --pre-pack flow/clocks.py --freq 164 --seed $$seed --report $$out/report_$$seed.json \
	        --log $$out/pnr_$$seed.log --quiet & \
	done; wait; \
	for seed in $(TAP_ENGINE_SEEDS); do \
	    python3 flow/report.py --log $$out/pnr_$$seed.log --report $$out/report_$$seed.json \
	        --title "tap_engine out of context, seed $$seed" || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "tap-engine-ooc: PASS"; else echo "tap-engine-ooc: FAIL"; fi; \
	exit $$status
