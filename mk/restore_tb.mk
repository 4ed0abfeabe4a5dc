# Restore domain unit testbench

RESTORE_TB_BUILD := $(BUILD)/restore-tb
RESTORE_TB_DIR   := tb/unit/restore
RESTORE_TB_FILES := $(RESTORE_TB_DIR)/tb_restore.sv $(RESTORE_TB_DIR)/restore_tests.svh \
                    $(RESTORE_TB_DIR)/restore_dac_model.sv
RESTORE_TB_STAMP := $(RESTORE_TB_BUILD)/sources.sha256
RESTORE_TB_JOBS  ?= $(JOBS)

# Compile the C++ without optimization, which builds in well under a minute
# where -Os took four, and the tests still run in seconds.
RESTORE_TB_FLAGS := --binary --timing -j $(RESTORE_TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
                    -y rtl/restore -y rtl/common -y rtl/ctrl -y rtl/top -I$(RESTORE_TB_DIR)

.PHONY: restore-test restore-test-break restore-tb-build restore-tb-clean FORCE

# Rebuild only when a source changes content
$(RESTORE_TB_STAMP): FORCE
	@mkdir -p $(@D)
	@cat rtl/restore/*.sv rtl/common/*.sv rtl/ctrl/*.sv rtl/top/*.sv \
	    $(RESTORE_TB_FILES) $(RESTORE_TB_DIR)/tb_restore_dac.sv \
	    mk/restore_tb.mk 2>/dev/null | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Build the testbench once per variant, and the bus model self-test
$(RESTORE_TB_BUILD)/%/Vtb: $(RESTORE_TB_STAMP)
	@test -f rtl/restore/restore_domain.sv || { echo "restore-tb: rtl/restore/restore_domain.sv missing"; exit 1; }
	@echo "restore-tb: building variant $* with verilator --timing"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	verilator $(RESTORE_TB_FLAGS) -GVARIANT=$(if $(filter B,$*),1,0) --Mdir $(@D) --top-module tb_restore \
	  -o Vtb $(RESTORE_TB_DIR)/restore_dac_model.sv $(RESTORE_TB_DIR)/tb_restore.sv \
	  > $(RESTORE_TB_BUILD)/build-$*.log 2>&1 || { grep -E "%Error" $(RESTORE_TB_BUILD)/build-$*.log | head -20; exit 1; }

# The bus model self-test runs in Icarus, because its unknown-level check
# needs four-state values
$(RESTORE_TB_BUILD)/dac.vvp: $(RESTORE_TB_STAMP)
	@echo "restore-tb: building the DAC bus model self-test with iverilog"
	iverilog -g2012 -o $@ $(RESTORE_TB_DIR)/restore_dac_model.sv $(RESTORE_TB_DIR)/tb_restore_dac.sv

restore-tb-build: $(RESTORE_TB_BUILD)/A/Vtb $(RESTORE_TB_BUILD)/B/Vtb $(RESTORE_TB_BUILD)/dac.vvp

restore-test: restore-tb-build
	python3 $(RESTORE_TB_DIR)/run_restore.py --build $(RESTORE_TB_BUILD) --mode test --jobs $(RESTORE_TB_JOBS)

restore-test-break: restore-tb-build
	python3 $(RESTORE_TB_DIR)/run_restore.py --build $(RESTORE_TB_BUILD) --mode break --jobs $(RESTORE_TB_JOBS)

restore-tb-clean:
	rm -rf $(RESTORE_TB_BUILD)
