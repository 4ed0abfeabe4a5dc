# Capture path and SDRAM controller: lint, smoke test, out-of-context timing

CAPTURE_BUILD  ?= $(BUILD)/capture-rtl
CAPTURE_MODELS := rtl/sim/ecp5/IDDRX1F.v rtl/sim/ecp5/ODDRX1F.v rtl/sim/ecp5/PDPW16KD.v
CAPTURE_COMMON := rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/gray_counter.sv
CAPTURE_RTL    := rtl/capture/capture_fifo.sv rtl/capture/capture_writer.sv rtl/capture/capture_regs.sv \
                  rtl/capture/capture_sdram.sv rtl/capture/capture_pins.sv rtl/capture/capture_path.sv
CAPTURE_SMOKE  := tb/unit/capture/smoke_capture.sv
CAPTURE_CELLS  := $(shell yosys-config --datdir)/ecp5/cells_bb.v
CAPTURE_SEEDS  ?= 1 2 3

.PHONY: capture-lint capture-lint-break capture-smoke capture-smoke-break capture-ooc capture-pins

# Lint the unit in both variants with every tool, then the primitive models
capture-lint:
	@mkdir -p $(CAPTURE_BUILD)/lint
	@fail=0; \
	for variant in 0 1; do \
	    log=$(CAPTURE_BUILD)/lint/verilator_$$variant.log; \
	    if verilator --lint-only -Wall flow/lint.vlt -GVARIANT=$$variant --top-module capture_path \
	            $(CAPTURE_MODELS) $(CAPTURE_COMMON) $(CAPTURE_RTL) > $$log 2>&1; then \
	        echo "capture-lint: verilator -Wall VARIANT=$$variant clean"; \
	    else \
	        grep -E '^%' $$log | head -20; fail=$$((fail + 1)); \
	        echo "capture-lint: verilator -Wall VARIANT=$$variant FAILED"; \
	    fi; \
	    log=$(CAPTURE_BUILD)/lint/iverilog_$$variant.log; \
	    if iverilog -g2012 -Pcapture_path.VARIANT=$$variant -s capture_path -o $(CAPTURE_BUILD)/lint/capture_$$variant.vvp \
	            $(CAPTURE_MODELS) $(CAPTURE_COMMON) $(CAPTURE_RTL) > $$log 2>&1 && \
	            ! grep -qiE 'warning|sorry|error' $$log; then \
	        echo "capture-lint: iverilog -g2012 VARIANT=$$variant clean"; \
	    else \
	        head -20 $$log; fail=$$((fail + 1)); \
	        echo "capture-lint: iverilog -g2012 VARIANT=$$variant FAILED"; \
	    fi; \
	    log=$(CAPTURE_BUILD)/lint/slang_$$variant.log; \
	    if yosys -q -l $$log -p "read_slang $(CAPTURE_CELLS) $(CAPTURE_COMMON) $(CAPTURE_RTL) --top capture_path \
	            -G VARIANT=$$variant; hierarchy -check -top capture_path" > /dev/null 2>&1; then \
	        echo "capture-lint: yosys read_slang VARIANT=$$variant clean"; \
	    else \
	        grep -iE 'error' $$log | head -20; fail=$$((fail + 1)); \
	        echo "capture-lint: yosys read_slang VARIANT=$$variant FAILED"; \
	    fi; \
	done; \
	if verilator --lint-only -Wall $(CAPTURE_MODELS) --top-module IDDRX1F > $(CAPTURE_BUILD)/lint/models.log 2>&1 && \
	        verilator --lint-only -Wall $(CAPTURE_MODELS) --top-module ODDRX1F >> $(CAPTURE_BUILD)/lint/models.log 2>&1 && \
	        verilator --lint-only -Wall $(CAPTURE_MODELS) --top-module PDPW16KD >> $(CAPTURE_BUILD)/lint/models.log 2>&1; then \
	    echo "capture-lint: verilator -Wall primitive models clean"; \
	else \
	    grep -E '^%' $(CAPTURE_BUILD)/lint/models.log | head -20; fail=$$((fail + 1)); \
	    echo "capture-lint: verilator -Wall primitive models FAILED"; \
	fi; \
	if [ $$fail -eq 0 ]; then echo "capture-lint: PASS"; else echo "capture-lint: FAIL, $$fail checks"; exit 1; fi

# Lint a copy of the writer with a width mismatch planted; Verilator must reject it
capture-lint-break:
	@mkdir -p $(CAPTURE_BUILD)/lint-break
	@sed "s/group_count + 2'd1/group_count + 3'd1/" rtl/capture/capture_writer.sv \
	    > $(CAPTURE_BUILD)/lint-break/capture_writer.sv
	@if cmp -s rtl/capture/capture_writer.sv $(CAPTURE_BUILD)/lint-break/capture_writer.sv; then \
	    echo "capture-lint-break: the fault was not planted, FAIL"; exit 1; fi
	@echo "capture-lint-break: linting the writer with a width mismatch, a failure is expected"
	@if verilator --lint-only -Wall flow/lint.vlt --top-module capture_path $(CAPTURE_MODELS) $(CAPTURE_COMMON) \
	        $(filter-out rtl/capture/capture_writer.sv,$(CAPTURE_RTL)) $(CAPTURE_BUILD)/lint-break/capture_writer.sv \
	        > $(CAPTURE_BUILD)/lint-break/verilator.log 2>&1; then \
	    echo "capture-lint-break: the planted fault passed lint, FAIL"; exit 1; \
	else \
	    grep -E '^%Warning' $(CAPTURE_BUILD)/lint-break/verilator.log | head -2; \
	    echo "capture-lint-break: PASS, the planted fault was caught"; \
	fi

# Compile the smoke test per variant and planted fault
$(CAPTURE_BUILD)/smoke/smoke_%.vvp: $(CAPTURE_SMOKE) $(CAPTURE_MODELS) $(CAPTURE_COMMON) $(CAPTURE_RTL)
	@mkdir -p $(@D)
	@variant=$$(echo $* | cut -d_ -f1); fault=$$(echo $* | cut -s -d_ -f2); \
	defines=""; [ "$$variant" = b ] && defines="-DVARIANT_B"; [ -n "$$fault" ] && defines="$$defines -DSMOKE_FAULT=$$fault"; \
	echo "capture-smoke: iverilog smoke_$*"; \
	iverilog -g2012 $$defines -s smoke_capture -o $@ $(CAPTURE_MODELS) $(CAPTURE_COMMON) $(CAPTURE_RTL) $(CAPTURE_SMOKE)

# Capture three pages and read them back, in A and in B
capture-smoke: $(CAPTURE_BUILD)/smoke/smoke_a.vvp $(CAPTURE_BUILD)/smoke/smoke_b.vvp
	@fail=0; \
	for variant in a b; do \
	    echo "capture-smoke: running variant $$variant"; \
	    log=$(CAPTURE_BUILD)/smoke/smoke_$$variant.log; \
	    timeout 900 vvp -n $(CAPTURE_BUILD)/smoke/smoke_$$variant.vvp > $$log 2>&1; \
	    grep -E '^smoke:' $$log | grep -vE 'ERROR' ; grep -E 'ERROR' $$log | head -5; \
	    if ! grep -q '^smoke: PASS' $$log; then fail=$$((fail + 1)); fi; \
	done; \
	if [ $$fail -eq 0 ]; then echo "capture-smoke: PASS"; else echo "capture-smoke: FAIL, $$fail variants"; exit 1; fi

# Plant a corrupted read word and a stricter tRCD in the smoke model; each run must fail
capture-smoke-break: $(CAPTURE_BUILD)/smoke/smoke_a_1.vvp $(CAPTURE_BUILD)/smoke/smoke_a_2.vvp
	@missed=0; \
	for fault in 1 2; do \
	    echo "capture-smoke-break: planted fault $$fault, a failure is expected"; \
	    log=$(CAPTURE_BUILD)/smoke/smoke_a_$$fault.log; \
	    timeout 900 vvp -n $(CAPTURE_BUILD)/smoke/smoke_a_$$fault.vvp > $$log 2>&1; \
	    if grep -q '^smoke: FAIL' $$log; then \
	        grep -m 1 'ERROR' $$log; echo "capture-smoke-break: fault $$fault caught"; \
	    else \
	        echo "capture-smoke-break: fault $$fault missed"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "capture-smoke-break: PASS"; else echo "capture-smoke-break: FAIL"; exit 1; fi

# Out of context at 4/3 of every clock. nextpnr places I/O logic only at constrained pads,
# so the DDR pin cells and the tristate buffers become ports after synthesis.
CAPTURE_OOC := $(CAPTURE_BUILD)/ooc
CAPTURE_CUT := select -set pin_in t:ODDRX1F %ci:+[D0,D1] t:\$$_TBUF_ %ci:+[A,E] %u w:* %i; expose @pin_in; \
               delete t:ODDRX1F t:IDDRX1F t:\$$_TBUF_; setundef -undriven -expose; opt_clean

$(CAPTURE_OOC)/capture_path.json: $(CAPTURE_COMMON) $(CAPTURE_RTL)
	@mkdir -p $(@D)
	@echo "capture-ooc: yosys synth_ecp5 -nowidelut capture_path"
	yosys -q -l $(CAPTURE_OOC)/synth.log -p "read_slang $(CAPTURE_CELLS) $(CAPTURE_COMMON) $(CAPTURE_RTL) --top capture_path; \
	    synth_ecp5 -nowidelut -top capture_path; tee -q -o $(CAPTURE_OOC)/stat_full.txt stat; \
	    $(CAPTURE_CUT); tee -q -o $(CAPTURE_OOC)/stat.txt stat; write_json $@"

$(CAPTURE_OOC)/clocks.py:
	@mkdir -p $(@D)
	@printf '%s\n' '# Generated by mk/capture.mk: every clock of capture_path at 4/3 of its frequency' \
	    'for net, frequency in {"sdram_clk": 204.8, "sdram_clk_shift": 204.8, "dp_clk": 163.84, "ctrl_clk": 40.96}.items():' \
	    '    if net in ctx.nets:' \
	    '        print("clocks: %s at %.2f MHz" % (net, frequency))' \
	    '        ctx.addClock(net, frequency)' > $@

capture-ooc: $(CAPTURE_OOC)/capture_path.json $(CAPTURE_OOC)/clocks.py
	@for seed in $(CAPTURE_SEEDS); do \
	    echo "capture-ooc: nextpnr-ecp5 --out-of-context seed $$seed"; \
	    ( nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $< \
	        --pre-pack $(CAPTURE_OOC)/clocks.py --freq 164 --seed $$seed \
	        --report $(CAPTURE_OOC)/report_$$seed.json --log $(CAPTURE_OOC)/pnr_$$seed.log --quiet > /dev/null 2>&1; \
	      echo $$? > $(CAPTURE_OOC)/exit_$$seed ) & \
	done; wait
	@fail=0; \
	for seed in $(CAPTURE_SEEDS); do \
	    python3 flow/report.py --log $(CAPTURE_OOC)/pnr_$$seed.log --report $(CAPTURE_OOC)/report_$$seed.json \
	        --title "capture_path out of context, seed $$seed, nextpnr exit $$(cat $(CAPTURE_OOC)/exit_$$seed)" \
	        > $(CAPTURE_OOC)/summary_$$seed.txt || fail=$$((fail + 1)); \
	    cat $(CAPTURE_OOC)/summary_$$seed.txt; \
	done; \
	if [ $$fail -eq 0 ]; then echo "capture-ooc: PASS"; else echo "capture-ooc: FAIL, $$fail of $(words $(CAPTURE_SEEDS)) seeds miss"; exit 1; fi

# Place the unit's SDRAM pins with the project's pinout in a small top level, so the DDR
# cells must pack into the I/O logic of their pads. The break run drops one pad site.
CAPTURE_PINS := $(CAPTURE_BUILD)/pins

$(CAPTURE_PINS)/smoke_pins.json: tb/unit/capture/smoke_pins.sv $(CAPTURE_COMMON) $(CAPTURE_RTL)
	@mkdir -p $(@D)
	@echo "capture-pins: yosys synth_ecp5 -nowidelut smoke_pins"
	yosys -q -l $(CAPTURE_PINS)/synth.log -p "read_slang $(CAPTURE_CELLS) $(CAPTURE_COMMON) $(CAPTURE_RTL) \
	    tb/unit/capture/smoke_pins.sv --top smoke_pins; synth_ecp5 -nowidelut -top smoke_pins -json $@"

capture-pins: $(CAPTURE_PINS)/smoke_pins.json
	@grep -E 'sdram|ref_clk_sdram|"rst_n"' constraints/txlc.lpf > $(CAPTURE_PINS)/sdram.lpf
	@grep -v '"sdram_a\[5\]"' $(CAPTURE_PINS)/sdram.lpf > $(CAPTURE_PINS)/sdram_break.lpf
	@fail=0; \
	for run in sdram sdram_break; do \
	    echo "capture-pins: nextpnr-ecp5 with $$run.lpf"; \
	    status=0; \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --lpf $(CAPTURE_PINS)/$$run.lpf \
	        --log $(CAPTURE_PINS)/$$run.log --quiet > /dev/null 2>&1 || status=$$?; \
	    packed=$$(grep -c 'IOLOGIC component capture.pins' $(CAPTURE_PINS)/$$run.log || true); \
	    echo "capture-pins: $$run, nextpnr exit $$status, $$packed of 57 pin registers in I/O logic"; \
	    if [ $$run = sdram ] && { [ $$status -ne 0 ] || [ $$packed -ne 57 ]; }; then fail=1; fi; \
	    if [ $$run = sdram_break ] && [ $$status -eq 0 ]; then \
	        echo "capture-pins: the pad left out was not reported"; fail=1; fi; \
	done; \
	grep -m 1 'ERROR' $(CAPTURE_PINS)/sdram_break.log || true; \
	if [ $$fail -eq 0 ]; then echo "capture-pins: PASS"; else echo "capture-pins: FAIL"; exit 1; fi
