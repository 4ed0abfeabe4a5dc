# Restore domain: lint, smoke test, out-of-context synthesis

RESTORE_BUILD   := $(BUILD)/restore
RESTORE_CELLS   := $(shell yosys-config --datdir)/ecp5/cells_bb.v
RESTORE_SOURCES := rtl/top/clk_bit_sync.sv rtl/top/clk_reset_sync.sv \
                   rtl/ctrl/ctrl_xfer.sv rtl/ctrl/ctrl_pair_reset.sv \
                   rtl/restore/restore_clock_monitor.sv rtl/restore/restore_dac_frame.sv \
                   rtl/restore/restore_dac_master.sv rtl/restore/restore_domain.sv
RESTORE_SMOKE   := tb/unit/restore/smoke_restore.sv
RESTORE_OOC     := $(RESTORE_BUILD)/flow/ooc/restore_domain
RESTORE_PNR     := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
                   --pre-pack flow/clocks.py --freq 164 --quiet

.PHONY: restore-lint restore-smoke restore-smoke-break restore-ooc
lint: restore-lint
test: restore-smoke

# Lint in both variants with Verilator, Icarus and read_slang
restore-lint:
	@mkdir -p $(RESTORE_BUILD)/lint
	@fail=0; \
	for variant in 0 1; do \
	    log=$(RESTORE_BUILD)/lint/variant$$variant; \
	    if verilator --lint-only -Wall -GVARIANT=$$variant flow/lint.vlt --top-module restore_domain \
	            $(RESTORE_SOURCES) > $$log.verilator 2>&1; then \
	        echo "restore-lint: verilator VARIANT=$$variant clean"; \
	    else \
	        cat $$log.verilator; fail=$$((fail + 1)); \
	        echo "restore-lint: verilator VARIANT=$$variant FAILED"; \
	    fi; \
	    if iverilog -g2012 -Prestore_domain.VARIANT=$$variant -s restore_domain -o $$log.vvp \
	            $(RESTORE_SOURCES) > $$log.iverilog 2>&1 && ! grep -qiE 'warning|sorry|error' $$log.iverilog; then \
	        echo "restore-lint: iverilog VARIANT=$$variant clean"; \
	    else \
	        cat $$log.iverilog; fail=$$((fail + 1)); \
	        echo "restore-lint: iverilog VARIANT=$$variant FAILED"; \
	    fi; \
	    if yosys -q -p "read_slang $(RESTORE_CELLS) $(RESTORE_SOURCES) --top restore_domain -G VARIANT=$$variant; \
	            hierarchy -check -top restore_domain" > $$log.slang 2>&1; then \
	        echo "restore-lint: read_slang VARIANT=$$variant clean"; \
	    else \
	        cat $$log.slang; fail=$$((fail + 1)); \
	        echo "restore-lint: read_slang VARIANT=$$variant FAILED"; \
	    fi; \
	done; \
	echo "restore-lint: $$fail failed"; test $$fail -eq 0

# Smoke test in A and B, passed only on its own PASS line and exit status
restore-smoke:
	@mkdir -p $(RESTORE_BUILD)/smoke
	@fail=0; \
	for variant in A B; do \
	    define=$$( [ $$variant = B ] && echo -DVARIANT_B ); \
	    log=$(RESTORE_BUILD)/smoke/smoke_$$variant.log; \
	    echo "restore-smoke: variant $$variant"; \
	    if iverilog -g2012 $$define -s smoke_restore -o $(RESTORE_BUILD)/smoke/smoke_$$variant.vvp \
	            $(RESTORE_SOURCES) $(RESTORE_SMOKE) && \
	            vvp -n $(RESTORE_BUILD)/smoke/smoke_$$variant.vvp | tee $$log && grep -q '^smoke: PASS' $$log; then \
	        echo "restore-smoke: variant $$variant PASS"; \
	    else \
	        fail=$$((fail + 1)); echo "restore-smoke: variant $$variant FAIL"; \
	    fi; \
	done; \
	echo "restore-smoke: $$fail failed"; test $$fail -eq 0

# Plant one fault at a time in a copy of the RTL, and fail unless the smoke test catches every one
restore-smoke-break:
	BUILD=$(RESTORE_BUILD) tb/unit/restore/smoke_break.sh $(RESTORE_SOURCES)

# Variant A through the common out-of-context script, then two more seeds of A and variant B side by side
restore-ooc:
	OOC_SOURCES="$(RESTORE_SOURCES)" BUILD=$(RESTORE_BUILD) flow/ooc.sh restore_domain
	@mkdir -p $(RESTORE_BUILD)/ooc_b
	@echo "restore-ooc: synthesis of variant B"
	yosys -q -l $(RESTORE_BUILD)/ooc_b/synth.log -p "read_slang $(RESTORE_CELLS) $(RESTORE_SOURCES) \
	    --top restore_domain -G VARIANT=1; synth_ecp5 -nowidelut -top restore_domain \
	    -json $(RESTORE_BUILD)/ooc_b/restore_domain.json; tee -q -o $(RESTORE_BUILD)/ooc_b/stat.txt stat" > /dev/null
	@echo "restore-ooc: nextpnr seeds 2 and 3 of A and the default seed of B, side by side"
	@CLOCK_SCALE=1.33333 $(RESTORE_PNR) --json $(RESTORE_OOC)/restore_domain.json --seed 2 \
	    --report $(RESTORE_OOC)/report_seed2.json --log $(RESTORE_OOC)/pnr_seed2.log & \
	CLOCK_SCALE=1.33333 $(RESTORE_PNR) --json $(RESTORE_OOC)/restore_domain.json --seed 3 \
	    --report $(RESTORE_OOC)/report_seed3.json --log $(RESTORE_OOC)/pnr_seed3.log & \
	CLOCK_SCALE=1.33333 $(RESTORE_PNR) --json $(RESTORE_BUILD)/ooc_b/restore_domain.json \
	    --report $(RESTORE_BUILD)/ooc_b/report.json --log $(RESTORE_BUILD)/ooc_b/pnr.log & \
	wait %1; s2=$$?; wait %2; s3=$$?; wait %3; sb=$$?; \
	python3 flow/report.py --log $(RESTORE_OOC)/pnr_seed2.log --report $(RESTORE_OOC)/report_seed2.json \
	    --title "restore_domain A seed 2, nextpnr exit $$s2" || s2=1; \
	python3 flow/report.py --log $(RESTORE_OOC)/pnr_seed3.log --report $(RESTORE_OOC)/report_seed3.json \
	    --title "restore_domain A seed 3, nextpnr exit $$s3" || s3=1; \
	python3 flow/report.py --log $(RESTORE_BUILD)/ooc_b/pnr.log --report $(RESTORE_BUILD)/ooc_b/report.json \
	    --title "restore_domain B default seed, nextpnr exit $$sb" || sb=1; \
	test $$s2 -eq 0 && test $$s3 -eq 0 && test $$sb -eq 0
