# Leakage estimator

ESTIMATOR_BUILD   := $(BUILD)/estimator
ESTIMATOR_RTL     := rtl/adapt/leakage_estimator.sv rtl/adapt/estimator_sums.sv \
                     rtl/adapt/estimator_accumulator.sv rtl/adapt/estimator_results.sv \
                     rtl/adapt/estimator_energy.sv rtl/adapt/estimator_measure.sv \
                     rtl/adapt/estimator_divider.sv rtl/adapt/estimator_solve.sv \
                     rtl/adapt/estimator_solve_engine.sv rtl/adapt/estimator_solve_divider.sv \
                     rtl/adapt/estimator_solve_program.sv rtl/dsp/dsp_mult18.sv
ESTIMATOR_CELLS   := $(shell yosys-config --datdir)/ecp5/cells_bb.v
ESTIMATOR_TB      := tb/unit/estimator
ESTIMATOR_MODEL   := model/adapt/src/estimator.cpp model/adapt/include/txlc/adapt.h
ESTIMATOR_SEEDS   ?= 1 2 3
ESTIMATOR_CONFIGS := a:0:0 b0:1:0 b1:1:1

.PHONY: estimator-lint estimator-smoke estimator-smoke-break estimator-ooc estimator-ooc-runs \
        estimator-ooc-report

# Lint the unit in A and in both B halves with Verilator and read_slang, then compile it with Icarus
estimator-lint:
	@mkdir -p $(ESTIMATOR_BUILD)/lint
	@fail=0; \
	for cfg in 0:0 1:0 1:1; do \
	    variant=$${cfg%:*}; half=$${cfg#*:}; log=$(ESTIMATOR_BUILD)/lint/estimator-$$variant$$half; \
	    if verilator --lint-only -Wall -GVARIANT=$$variant -GHALF=$$half --top-module leakage_estimator \
	            $(ESTIMATOR_RTL) > $$log.verilator 2>&1; then \
	        echo "estimator-lint: verilator VARIANT=$$variant HALF=$$half clean"; \
	    else \
	        cat $$log.verilator; fail=$$((fail + 1)); \
	        echo "estimator-lint: verilator VARIANT=$$variant HALF=$$half FAILED"; \
	    fi; \
	    if yosys -q -p "read_slang --top leakage_estimator -G VARIANT=$$variant -G HALF=$$half \
	            $(ESTIMATOR_CELLS) $(ESTIMATOR_RTL); hierarchy -check -top leakage_estimator" \
	            > $$log.slang 2>&1; then \
	        echo "estimator-lint: read_slang VARIANT=$$variant HALF=$$half clean"; \
	    else \
	        cat $$log.slang; fail=$$((fail + 1)); \
	        echo "estimator-lint: read_slang VARIANT=$$variant HALF=$$half FAILED"; \
	    fi; \
	done; \
	for define in "" -DVARIANT_B; do \
	    log=$(ESTIMATOR_BUILD)/lint/iverilog$$define; \
	    if iverilog -g2012 $$define -o $$log.vvp $(ESTIMATOR_TB)/smoke_tb.sv $(ESTIMATOR_RTL) > $$log.log 2>&1 && \
	            ! grep -qiE 'warning|sorry' $$log.log; then \
	        echo "estimator-lint: iverilog $${define:-A} clean"; \
	    else \
	        cat $$log.log; fail=$$((fail + 1)); \
	        echo "estimator-lint: iverilog $${define:-A} FAILED"; \
	    fi; \
	done; \
	echo "estimator-lint: $$fail failed"; test $$fail -eq 0

# Vectors from the model: variant, DET_WINDOW, slots, seed, snapshot request slots
ESTIMATOR_CASES := a:A:6:10500:1:100,4800 b:B:6:5600:2:100,3000 a8:A:8:9000:3:300 b9:B:9:6000:4:200
estimator_case   = $(word $(2),$(subst :, ,$(filter $(1):%,$(ESTIMATOR_CASES))))

$(ESTIMATOR_BUILD)/smoke_vectors: $(ESTIMATOR_TB)/smoke_vectors.cpp $(ESTIMATOR_MODEL)
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -Wextra -Imodel/adapt/include -Imodel/bitexact/include -o $@ \
	    $(ESTIMATOR_TB)/smoke_vectors.cpp model/adapt/src/estimator.cpp

$(ESTIMATOR_BUILD)/%.stim $(ESTIMATOR_BUILD)/%.exp &: $(ESTIMATOR_BUILD)/smoke_vectors
	$< $(call estimator_case,$*,2) $(call estimator_case,$*,3) $(call estimator_case,$*,4) \
	    $(call estimator_case,$*,5) $(call estimator_case,$*,6) $(ESTIMATOR_BUILD)/$*.stim $(ESTIMATOR_BUILD)/$*.exp

$(ESTIMATOR_BUILD)/smoke_a.vvp: $(ESTIMATOR_TB)/smoke_tb.sv $(ESTIMATOR_RTL)
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ $(ESTIMATOR_TB)/smoke_tb.sv $(ESTIMATOR_RTL)

$(ESTIMATOR_BUILD)/smoke_b.vvp: $(ESTIMATOR_TB)/smoke_tb.sv $(ESTIMATOR_RTL)
	@mkdir -p $(@D)
	iverilog -g2012 -DVARIANT_B -o $@ $(ESTIMATOR_TB)/smoke_tb.sv $(ESTIMATOR_RTL)

ESTIMATOR_NAMES := $(foreach c,$(ESTIMATOR_CASES),$(firstword $(subst :, ,$(c))))

# Replay every case against the model, then show that a corrupted expectation fails
estimator-smoke: $(ESTIMATOR_BUILD)/smoke_a.vvp $(ESTIMATOR_BUILD)/smoke_b.vvp \
        $(foreach n,$(ESTIMATOR_NAMES),$(ESTIMATOR_BUILD)/$(n).stim)
	@fail=0; \
	for name in $(ESTIMATOR_NAMES); do \
	    case $$name in b*) vvp=smoke_b;; *) vvp=smoke_a;; esac; \
	    window=$$(echo "$(ESTIMATOR_CASES)" | tr ' ' '\n' | grep "^$$name:" | cut -d: -f3); \
	    echo "estimator-smoke: case $$name, DET_WINDOW $$window"; \
	    if vvp -n $(ESTIMATOR_BUILD)/$$vvp.vvp +stimulus=$(ESTIMATOR_BUILD)/$$name.stim \
	            +expected=$(ESTIMATOR_BUILD)/$$name.exp +window=$$window > $(ESTIMATOR_BUILD)/$$name.log 2>&1 && \
	            grep -q '^smoke: PASS' $(ESTIMATOR_BUILD)/$$name.log; then \
	        grep -E '^smoke: [0-9]+ checks' $(ESTIMATOR_BUILD)/$$name.log; \
	    else \
	        grep -E 'MISMATCH|FAIL|error|checks' $(ESTIMATOR_BUILD)/$$name.log | head -n 20; fail=$$((fail + 1)); \
	    fi; \
	done; \
	echo "estimator-smoke: $$(($(words $(ESTIMATOR_NAMES)) - fail)) of $(words $(ESTIMATOR_NAMES)) cases passed"; \
	test $$fail -eq 0
	@$(MAKE) --no-print-directory estimator-smoke-break

# Change the rho of one window in a copy of the expectation of case a; the replay must fail
estimator-smoke-break: $(ESTIMATOR_BUILD)/smoke_a.vvp $(ESTIMATOR_BUILD)/a.stim
	@awk '!done && $$1 == "W" && $$2 == "20" { $$60 = ($$60 == "0") ? "1" : "0"; done = 1 } { print }' \
	    $(ESTIMATOR_BUILD)/a.exp > $(ESTIMATOR_BUILD)/a_break.exp
	@echo "estimator-smoke-break: replaying case a with the rho of window 20 changed, a failure is expected"
	@if cmp -s $(ESTIMATOR_BUILD)/a.exp $(ESTIMATOR_BUILD)/a_break.exp; then \
	    echo "estimator-smoke-break: the corrupted copy is identical, nothing was tested"; exit 1; fi
	@if vvp -n $(ESTIMATOR_BUILD)/smoke_a.vvp +stimulus=$(ESTIMATOR_BUILD)/a.stim \
	        +expected=$(ESTIMATOR_BUILD)/a_break.exp +window=6 > $(ESTIMATOR_BUILD)/a_break.log 2>&1; then \
	    echo "estimator-smoke-break: the corrupted rho was not caught"; exit 1; \
	else \
	    grep -E '^MISMATCH|^smoke: [0-9]+ checks' $(ESTIMATOR_BUILD)/a_break.log; \
	    echo "estimator-smoke-break: corrupted rho caught as expected"; \
	fi

# Out-of-context timing at 164 MHz of A and both B halves, three seeds each
ESTIMATOR_OOC     := $(ESTIMATOR_BUILD)/ooc
ESTIMATOR_NAMES_O := $(foreach c,$(ESTIMATOR_CONFIGS),$(firstword $(subst :, ,$(c))))
estimator_config   = $(word $(2),$(subst :, ,$(filter $(1):%,$(ESTIMATOR_CONFIGS))))
ESTIMATOR_RUNS    := $(foreach n,$(ESTIMATOR_NAMES_O),$(foreach s,$(ESTIMATOR_SEEDS),$(ESTIMATOR_OOC)/$(n)_s$(s).pnr))

$(ESTIMATOR_OOC)/%.json: $(ESTIMATOR_RTL)
	@mkdir -p $(@D)
	@echo "estimator-ooc: synthesizing $*"
	@yosys -q -l $(ESTIMATOR_OOC)/$*.synth.log -p "read_slang --top leakage_estimator \
	    -G VARIANT=$(call estimator_config,$*,2) -G HALF=$(call estimator_config,$*,3) \
	    $(ESTIMATOR_CELLS) $(ESTIMATOR_RTL); \
	    synth_ecp5 -nowidelut -top leakage_estimator -json $@; tee -q -o $(ESTIMATOR_OOC)/$*.stat stat" > /dev/null

define estimator_pnr_rule
$(ESTIMATOR_OOC)/$(1)_s$(2).pnr: $(ESTIMATOR_OOC)/$(1).json
	@echo "estimator-ooc: placing and routing $(1) seed $(2), clocks at 4/3"
	@CLOCK_SCALE=1.33333 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	    --pre-pack flow/clocks.py --freq 164 --seed $(2) --json $$< \
	    --report $(ESTIMATOR_OOC)/$(1)_s$(2).json --log $(ESTIMATOR_OOC)/$(1)_s$(2).log --quiet \
	    > /dev/null 2>&1; echo $$$$? > $$@
endef
$(foreach n,$(ESTIMATOR_NAMES_O),$(foreach s,$(ESTIMATOR_SEEDS),$(eval $(call estimator_pnr_rule,$(n),$(s)))))

.PRECIOUS: $(ESTIMATOR_OOC)/%.json

# Place and route three runs side by side on the shared machine
ESTIMATOR_OOC_JOBS ?= 3

estimator-ooc:
	@$(MAKE) --no-print-directory -j$(ESTIMATOR_OOC_JOBS) estimator-ooc-runs
	@$(MAKE) --no-print-directory estimator-ooc-report

estimator-ooc-runs: $(ESTIMATOR_RUNS)

# Routed Fmax, hold and cells per run; a missing figure or a miss at 164 MHz fails
estimator-ooc-report:
	@fail=0; \
	printf '%-6s %5s %10s %7s %6s %5s  %s\n' config seed Fmax_MHz COMB MULT EBR hold | tee $(ESTIMATOR_OOC)/summary.txt; \
	for name in $(ESTIMATOR_NAMES_O); do for seed in $(ESTIMATOR_SEEDS); do \
	    log=$(ESTIMATOR_OOC)/$${name}_s$$seed.log; \
	    fmax=$$(grep -E "Max frequency for clock +'dp_clk'" $$log 2>/dev/null | tail -n 1 | \
	        sed -E 's/.*: ([0-9.]+) MHz.*/\1/'); \
	    comb=$$(grep -E '^Info:[[:space:]]+TRELLIS_COMB:' $$log 2>/dev/null | head -n 1 | awk '{print $$3}'); \
	    mult=$$(grep -E '^Info:[[:space:]]+MULT18X18D:' $$log 2>/dev/null | head -n 1 | awk '{print $$3}'); \
	    ebr=$$(grep -E '^Info:[[:space:]]+DP16KD:' $$log 2>/dev/null | head -n 1 | awk '{print $$3}'); \
	    comb=$${comb%%/*}; mult=$${mult%%/*}; ebr=$${ebr%%/*}; \
	    hold=$$(python3 flow/report.py --log $$log --report $(ESTIMATOR_OOC)/$${name}_s$$seed.json 2>/dev/null | \
	        grep -E '^hold: ' | sed -E 's/^hold: //'); \
	    [ -n "$$fmax" ] || { fmax=missing; fail=$$((fail + 1)); }; \
	    case "$$hold" in "0 violations"*) ;; "") hold=missing; fail=$$((fail + 1));; *) fail=$$((fail + 1));; esac; \
	    printf '%-6s %5s %10s %7s %6s %5s  %s\n' $$name $$seed $$fmax $$comb $$mult $$ebr "$$hold" \
	        | tee -a $(ESTIMATOR_OOC)/summary.txt; \
	    if [ "$$fmax" != missing ] && awk "BEGIN { exit !($$fmax < 164) }"; then fail=$$((fail + 1)); fi; \
	done; done; \
	echo "estimator-ooc: $$fail misses of 164 MHz, hold failures or missing figures"; test $$fail -eq 0

# Regenerate the solve program and compare it with the committed ROM
ESTIMATOR_PROGRAM ?= rtl/adapt/estimator_solve_program.sv

.PHONY: estimator-program
estimator-program:
	@mkdir -p $(ESTIMATOR_BUILD)
	@python3 tools/estimator_solve_program.py $(ESTIMATOR_BUILD)/estimator_solve_program.sv
	@if cmp -s $(ESTIMATOR_BUILD)/estimator_solve_program.sv $(ESTIMATOR_PROGRAM); then \
	    echo "estimator-program: PASS, $(ESTIMATOR_PROGRAM) matches its generator"; \
	else \
	    diff $(ESTIMATOR_BUILD)/estimator_solve_program.sv $(ESTIMATOR_PROGRAM) | head -n 6; \
	    echo "estimator-program: FAIL, $(ESTIMATOR_PROGRAM) differs from its generator"; exit 1; \
	fi
