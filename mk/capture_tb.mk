# Capture path testbench and SDRAM model

CAPTURE_TB_BUILD   := $(BUILD)/capture-tb
CAPTURE_TB_DIR     := tb/unit/capture
CAPTURE_TB_CASES   := tests/cases/capture
CAPTURE_TB_RTL      = $(sort $(wildcard rtl/common/*.sv rtl/capture/*.sv)) $(sort $(wildcard rtl/sim/ecp5/*.v))
CAPTURE_TB_BENCH   := $(CAPTURE_TB_DIR)/tb_capture.sv $(CAPTURE_TB_DIR)/sdram_model.sv
CAPTURE_TB_HEADERS := $(CAPTURE_TB_DIR)/capture_stream.svh $(CAPTURE_TB_DIR)/tb_capture_checks.svh \
                      $(CAPTURE_TB_DIR)/tb_capture_host.svh $(CAPTURE_TB_DIR)/tb_capture_tests.svh
CAPTURE_TB_JOBS    ?= 12
CAPTURE_TB_RUN     := python3 $(CAPTURE_TB_DIR)/run_tests.py --build $(CAPTURE_TB_BUILD) --jobs $(CAPTURE_TB_JOBS)
CAPTURE_TB_VERILATOR_FLAGS := --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style

CAPTURE_TB_VVP := $(CAPTURE_TB_BUILD)/tb_capture_a.vvp $(CAPTURE_TB_BUILD)/tb_capture_b.vvp \
                  $(CAPTURE_TB_BUILD)/tb_sdram_model_a.vvp
CAPTURE_TB_VERILATED := $(CAPTURE_TB_BUILD)/verilator_a/Vtb_capture $(CAPTURE_TB_BUILD)/verilator_b/Vtb_capture

.PHONY: capture-test capture-test-break capture-full capture-tb-build

capture-tb-build: $(CAPTURE_TB_VVP) $(CAPTURE_TB_VERILATED)

# Icarus builds, one per variant
$(CAPTURE_TB_BUILD)/tb_capture_a.vvp: CAPTURE_TB_VARIANT := 0
$(CAPTURE_TB_BUILD)/tb_capture_b.vvp: CAPTURE_TB_VARIANT := 1

$(CAPTURE_TB_BUILD)/tb_capture_%.vvp: $(CAPTURE_TB_BENCH) $(CAPTURE_TB_HEADERS) $(CAPTURE_TB_RTL)
	@mkdir -p $(@D)
	@echo "capture-tb: iverilog tb_capture VARIANT=$(CAPTURE_TB_VARIANT)"
	@rm -f $@
	@iverilog -g2012 -Ptb_capture.VARIANT=$(CAPTURE_TB_VARIANT) -I$(CAPTURE_TB_DIR) -o $@ \
	    $(CAPTURE_TB_BENCH) $(CAPTURE_TB_RTL) > $@.log 2>&1; status=$$?; \
	    grep -v 'sorry: constant selects' $@.log; exit $$status

$(CAPTURE_TB_BUILD)/tb_sdram_model_a.vvp: $(CAPTURE_TB_DIR)/tb_sdram_model.sv $(CAPTURE_TB_DIR)/sdram_model.sv
	@mkdir -p $(@D)
	@echo "capture-tb: iverilog tb_sdram_model"
	iverilog -g2012 -o $@ $^

# Verilator builds for the long runs
$(CAPTURE_TB_BUILD)/verilator_a/Vtb_capture: CAPTURE_TB_VARIANT := 0
$(CAPTURE_TB_BUILD)/verilator_b/Vtb_capture: CAPTURE_TB_VARIANT := 1

$(CAPTURE_TB_BUILD)/verilator_%/Vtb_capture: $(CAPTURE_TB_BENCH) $(CAPTURE_TB_HEADERS) $(CAPTURE_TB_RTL)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "capture-tb: verilator tb_capture VARIANT=$(CAPTURE_TB_VARIANT), log in $(@D).log"
	@verilator $(CAPTURE_TB_VERILATOR_FLAGS) -GVARIANT=$(CAPTURE_TB_VARIANT) -I$(CAPTURE_TB_DIR) \
	    --top-module tb_capture -Mdir $(@D) -o Vtb_capture $(CAPTURE_TB_BENCH) $(CAPTURE_TB_RTL) \
	    > $(@D).log 2>&1 || (grep -E '%Error' $(@D).log | head -20; exit 1)

# Short run in CI, both variants
capture-test:
	@$(MAKE) --no-print-directory -j4 capture-tb-build
	@$(CAPTURE_TB_RUN) --cases $(CAPTURE_TB_CASES)/ci.cases --label capture-test

# Planted faults, each of which must be caught
capture-test-break:
	@$(MAKE) --no-print-directory -j4 capture-tb-build
	@$(CAPTURE_TB_RUN) --cases $(CAPTURE_TB_CASES)/break.cases --label capture-test-break

# Whole memory at the B rate, outside CI
capture-full: $(CAPTURE_TB_BUILD)/verilator_b/Vtb_capture
	@$(CAPTURE_TB_RUN) --cases $(CAPTURE_TB_CASES)/full.cases --label capture-full --time-limit 36000
