# Tap controller sequencer, sum banks and wrapper: lint, smoke test, out-of-context timing

TAP_SEQUENCER_BUILD ?= $(BUILD)/tap_sequencer
TAP_SEQUENCER_RTL   := rtl/adapt/tap_pkg.sv rtl/adapt/tap_history.sv rtl/adapt/tap_supervisor.sv rtl/adapt/tap_sums.sv \
                       rtl/adapt/tap_sequencer.sv rtl/adapt/tap_controller.sv
TAP_SEQUENCER_ENGINE := rtl/adapt/tap_engine_mult18.sv rtl/adapt/tap_engine_program.sv rtl/adapt/tap_engine.sv
TAP_SEQUENCER_STUBS := tb/unit/tap_sequencer_smoke/stubs/tap_engine.sv
TAP_SEQUENCER_SMOKE := tb/unit/tap_sequencer_smoke/tb_tap_sequencer_smoke.sv
TAP_SEQUENCER_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
TAP_SEQUENCER_SEED2 := 2

# Planted faults for the smoke test: name, text in the sequencer, replacement
TAP_SEQUENCER_FAULTS := move-limit:'move_gap <= 16'"'"'(step_limit)':'move_gap <= 16'"'"'(step_limit) + 16'"'"'d200' \
                        look-ahead:'la_block       <= dither != '"'"'0;':'la_block       <= 1'"'"'b0;' \
                        convergence:'mul_margin  <= ONE_DECIBEL;':'mul_margin  <= 16'"'"'d1024;'

.PHONY: tap-controller-lint tap-controller-lint-break tap-sequencer-smoke tap-sequencer-smoke-break \
        tap-sequencer-ooc tap-controller-ooc

# Lint the wrapper with everything under it in both variants
# $(1) sources, $(2) log folder
tap_controller_lint = \
    fail=0; mkdir -p $(2); \
    for variant in 0 1; do \
        if verilator --lint-only -Wall flow/lint.vlt -GVARIANT=$$variant --top-module tap_controller $(1) \
                > $(2)/verilator_$$variant.log 2>&1; then \
            echo "tap-controller-lint: verilator -Wall VARIANT=$$variant clean"; \
        else \
            grep -E '^%' $(2)/verilator_$$variant.log | head -20; fail=$$((fail + 1)); \
            echo "tap-controller-lint: verilator -Wall VARIANT=$$variant FAILED"; \
        fi; \
        if iverilog -g2012 -Ptap_controller.VARIANT=$$variant -s tap_controller -o $(2)/tap_controller_$$variant.vvp \
                $(1) > $(2)/iverilog_$$variant.log 2>&1 && ! grep -qiE 'warning|sorry|error' $(2)/iverilog_$$variant.log; then \
            echo "tap-controller-lint: iverilog -g2012 VARIANT=$$variant clean"; \
        else \
            head -20 $(2)/iverilog_$$variant.log; fail=$$((fail + 1)); \
            echo "tap-controller-lint: iverilog -g2012 VARIANT=$$variant FAILED"; \
        fi; \
        if yosys -q -l $(2)/slang_$$variant.log -p "read_slang $(TAP_SEQUENCER_CELLS) $(1) --top tap_controller \
                -G VARIANT=$$variant; hierarchy -check -top tap_controller" > /dev/null 2>&1; then \
            echo "tap-controller-lint: yosys read_slang VARIANT=$$variant clean"; \
        else \
            tail -20 $(2)/slang_$$variant.log; fail=$$((fail + 1)); \
            echo "tap-controller-lint: yosys read_slang VARIANT=$$variant FAILED"; \
        fi; \
    done

tap-controller-lint:
	@$(call tap_controller_lint,$(TAP_SEQUENCER_RTL) $(TAP_SEQUENCER_ENGINE),$(TAP_SEQUENCER_BUILD)/lint); \
	python3 tb/unit/tap_sequencer_smoke/check_constants.py > $(TAP_SEQUENCER_BUILD)/lint/constants.log 2>&1 \
	    || { cat $(TAP_SEQUENCER_BUILD)/lint/constants.log; fail=$$((fail + 1)); }; \
	tail -n 1 $(TAP_SEQUENCER_BUILD)/lint/constants.log; \
	if [ $$fail -ne 0 ]; then echo "tap-controller-lint: FAIL ($$fail)"; exit 1; fi; \
	echo "tap-controller-lint: PASS"

# Show that the lint fails on a copy of the sum banks with a width mismatch
tap-controller-lint-break:
	@dir=$(TAP_SEQUENCER_BUILD)/lint-break; mkdir -p $$dir; \
	sed 's/assign est_rd_addr = {stream_snap, issue_word};/assign est_rd_addr = {stream_snap, issue_word, 1'"'"'b0};/' \
	    rtl/adapt/tap_sums.sv > $$dir/tap_sums.sv; \
	if cmp -s rtl/adapt/tap_sums.sv $$dir/tap_sums.sv; then echo "tap-controller-lint-break: fault not planted"; exit 1; fi; \
	$(call tap_controller_lint,$(filter-out rtl/adapt/tap_sums.sv,$(TAP_SEQUENCER_RTL)) $$dir/tap_sums.sv \
	    $(TAP_SEQUENCER_ENGINE),$$dir); \
	if ! grep -q 'Warning-WIDTH.*lint-break/tap_sums.sv' $$dir/verilator_0.log $$dir/verilator_1.log; then \
	    echo "tap-controller-lint-break: FAIL, no lint warning names the planted width mismatch"; exit 1; fi; \
	echo "tap-controller-lint-break: PASS, the planted fault failed the lint"

# Build the smoke test from a sequencer file: $(1) sequencer source, $(2) output folder
tap_sequencer_smoke_build = mkdir -p $(2) && \
    verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_tap_sequencer_smoke -Mdir $(2) $(filter-out rtl/adapt/tap_sequencer.sv,$(TAP_SEQUENCER_RTL)) \
        $(1) $(TAP_SEQUENCER_STUBS) $(TAP_SEQUENCER_SMOKE) > $(2)/build.log 2>&1 || { tail -n 30 $(2)/build.log; exit 1; }

$(TAP_SEQUENCER_BUILD)/smoke/Vtb_tap_sequencer_smoke: $(TAP_SEQUENCER_RTL) $(TAP_SEQUENCER_STUBS) $(TAP_SEQUENCER_SMOKE)
	@echo "tap-sequencer-smoke: building with verilator, log in $(@D)/build.log"
	@$(call tap_sequencer_smoke_build,rtl/adapt/tap_sequencer.sv,$(@D))

# Reset through load, measure and ramp into track and the canceller snapshot, with a stand-in engine whose
# fixed results make every phase come in a short run
tap-sequencer-smoke: $(TAP_SEQUENCER_BUILD)/smoke/Vtb_tap_sequencer_smoke
	@set -o pipefail; $< | tee $(TAP_SEQUENCER_BUILD)/smoke/run.log
	@grep -q '^tap-sequencer-smoke: PASS$$' $(TAP_SEQUENCER_BUILD)/smoke/run.log

# Plant each fault in a copy of the sequencer and fail unless the smoke test catches it
tap-sequencer-smoke-break:
	@caught=0; total=0; \
	for fault in $(TAP_SEQUENCER_FAULTS); do \
	    IFS=: read -r name old new <<< "$$fault"; total=$$((total + 1)); \
	    dir=$(TAP_SEQUENCER_BUILD)/break/$$name; mkdir -p $$dir; \
	    OLD="$$old" NEW="$$new" python3 -c 'import os,sys; s=open(sys.argv[1]).read(); \
	        o=os.environ["OLD"]; sys.exit(2) if s.count(o)!=1 else None; \
	        open(sys.argv[2],"w").write(s.replace(o,os.environ["NEW"]))' \
	        rtl/adapt/tap_sequencer.sv $$dir/tap_sequencer.sv \
	        || { echo "tap-sequencer-smoke-break: $$name does not match the sequencer once"; continue; }; \
	    echo "tap-sequencer-smoke-break: $$name planted, a failure is expected"; \
	    $(call tap_sequencer_smoke_build,$$dir/tap_sequencer.sv,$$dir/sim); \
	    if $$dir/sim/Vtb_tap_sequencer_smoke > $$dir/run.log 2>&1 && grep -q '^tap-sequencer-smoke: PASS$$' $$dir/run.log; then \
	        echo "tap-sequencer-smoke-break: $$name NOT caught"; \
	    else \
	        grep -m1 'FAIL' $$dir/run.log; caught=$$((caught + 1)); \
	        echo "tap-sequencer-smoke-break: $$name caught"; \
	    fi; \
	done; \
	if [ $$caught -ne $$total ]; then echo "tap-sequencer-smoke-break: FAIL ($$caught of $$total caught)"; exit 1; fi; \
	echo "tap-sequencer-smoke-break: PASS ($$caught of $$total caught)"

# Out of context at 164 MHz, the sequencer and the sum banks each alone, default seed and seed 2
tap-sequencer-ooc:
	@fail=0; mkdir -p $(TAP_SEQUENCER_BUILD); \
	for unit in tap_sequencer tap_sums; do \
	    OOC_SOURCES="rtl/adapt/tap_pkg.sv rtl/adapt/$$unit.sv" BUILD=$(TAP_SEQUENCER_BUILD) flow/ooc.sh $$unit \
	        > $(TAP_SEQUENCER_BUILD)/ooc_$${unit}_default.txt 2>&1 || fail=$$((fail + 1)); \
	    cat $(TAP_SEQUENCER_BUILD)/ooc_$${unit}_default.txt; \
	    out=$(TAP_SEQUENCER_BUILD)/flow/ooc/$$unit; status=0; \
	    test -f $$out/$$unit.json || { echo "tap-sequencer-ooc: no netlist for $$unit"; fail=$$((fail + 1)); continue; }; \
	    echo "tap-sequencer-ooc: $$unit nextpnr-ecp5 --seed $(TAP_SEQUENCER_SEED2)"; \
	    CLOCK_SCALE=1.33333 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $$out/$$unit.json \
	        --out-of-context --pre-pack flow/clocks.py --freq 164 --seed $(TAP_SEQUENCER_SEED2) \
	        --report $$out/report_seed$(TAP_SEQUENCER_SEED2).json --log $$out/pnr_seed$(TAP_SEQUENCER_SEED2).log \
	        --quiet || status=$$?; \
	    python3 flow/report.py --log $$out/pnr_seed$(TAP_SEQUENCER_SEED2).log \
	        --report $$out/report_seed$(TAP_SEQUENCER_SEED2).json \
	        --title "unit $$unit, out of context, seed $(TAP_SEQUENCER_SEED2), nextpnr exit $$status" \
	        > $(TAP_SEQUENCER_BUILD)/ooc_$${unit}_seed$(TAP_SEQUENCER_SEED2).txt 2>&1 || fail=$$((fail + 1)); \
	    cat $(TAP_SEQUENCER_BUILD)/ooc_$${unit}_seed$(TAP_SEQUENCER_SEED2).txt; \
	    test $$status -eq 0 || fail=$$((fail + 1)); \
	done; \
	if [ $$fail -ne 0 ]; then echo "tap-sequencer-ooc: FAIL ($$fail)"; exit 1; fi; echo "tap-sequencer-ooc: PASS"

# Out of context at 164 MHz, the wrapper with the engine, the supervisor and the history, default seed and seed 2
tap-controller-ooc:
	@fail=0; mkdir -p $(TAP_SEQUENCER_BUILD); \
	OOC_SOURCES="$(TAP_SEQUENCER_RTL) $(TAP_SEQUENCER_ENGINE)" BUILD=$(TAP_SEQUENCER_BUILD) flow/ooc.sh tap_controller \
	    > $(TAP_SEQUENCER_BUILD)/ooc_tap_controller_default.txt 2>&1 || fail=$$((fail + 1)); \
	cat $(TAP_SEQUENCER_BUILD)/ooc_tap_controller_default.txt; \
	out=$(TAP_SEQUENCER_BUILD)/flow/ooc/tap_controller; status=0; \
	test -f $$out/tap_controller.json || { echo "tap-controller-ooc: no netlist, FAIL"; exit 1; }; \
	echo "tap-controller-ooc: nextpnr-ecp5 --seed $(TAP_SEQUENCER_SEED2)"; \
	CLOCK_SCALE=1.33333 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $$out/tap_controller.json \
	    --out-of-context --pre-pack flow/clocks.py --freq 164 --seed $(TAP_SEQUENCER_SEED2) \
	    --report $$out/report_seed$(TAP_SEQUENCER_SEED2).json --log $$out/pnr_seed$(TAP_SEQUENCER_SEED2).log \
	    --quiet || status=$$?; \
	python3 flow/report.py --log $$out/pnr_seed$(TAP_SEQUENCER_SEED2).log --report $$out/report_seed$(TAP_SEQUENCER_SEED2).json \
	    --title "unit tap_controller, out of context, seed $(TAP_SEQUENCER_SEED2), nextpnr exit $$status" \
	    > $(TAP_SEQUENCER_BUILD)/ooc_tap_controller_seed$(TAP_SEQUENCER_SEED2).txt 2>&1 || fail=$$((fail + 1)); \
	cat $(TAP_SEQUENCER_BUILD)/ooc_tap_controller_seed$(TAP_SEQUENCER_SEED2).txt; \
	test $$status -eq 0 || fail=$$((fail + 1)); \
	if [ $$fail -ne 0 ]; then echo "tap-controller-ooc: FAIL ($$fail)"; exit 1; fi; echo "tap-controller-ooc: PASS"
