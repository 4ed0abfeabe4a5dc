# Tap controller unit testbench

TAP_TB_OUT    := $(BUILD)/tap_tb
TAP_TB_DIR    := tb/unit/tap_controller
TAP_TB_MODEL  ?= model
TAP_TB_JOBS   ?= 3
TAP_TB_RTL_DIR ?= rtl/adapt
TAP_TB_RTL     = $(TAP_TB_RTL_DIR)/tap_pkg.sv $(filter-out $(TAP_TB_RTL_DIR)/tap_pkg.sv,$(wildcard $(TAP_TB_RTL_DIR)/tap_*.sv))

# Model objects for the trace generator, the replay and the stand-in
TAP_TB_MODEL_FLAGS := -O2 -std=c++17 -Wall -Wextra -MMD -MP -I$(TAP_TB_MODEL)/adapt/include \
                      -I$(TAP_TB_MODEL)/adapt/src -I$(TAP_TB_MODEL)/analog/include -I$(TAP_TB_MODEL)/bitexact \
                      -I$(TAP_TB_MODEL)/bitexact/include -I$(TAP_TB_DIR)
TAP_TB_MODEL_SRC   := $(wildcard $(TAP_TB_MODEL)/adapt/src/*.cpp) $(wildcard $(TAP_TB_MODEL)/analog/src/*.cpp) \
                      $(filter-out %_dpi.cpp,$(wildcard $(TAP_TB_MODEL)/bitexact/src/*.cpp))
TAP_TB_MODEL_OBJ   := $(patsubst $(TAP_TB_MODEL)/%.cpp,$(TAP_TB_OUT)/model/%.o,$(TAP_TB_MODEL_SRC))
TAP_TB_MODEL_LIB   := $(TAP_TB_OUT)/libtap_tb_model.a
TAP_TB_TOOL_SRC    := $(TAP_TB_DIR)/trace.cpp $(TAP_TB_DIR)/trace_gen.cpp $(TAP_TB_DIR)/model_replay.cpp
TAP_TB_TOOL_OBJ    := $(patsubst $(TAP_TB_DIR)/%.cpp,$(TAP_TB_OUT)/tools/%.o,$(TAP_TB_TOOL_SRC))

$(TAP_TB_OUT)/model/%.o: $(TAP_TB_MODEL)/%.cpp
	@mkdir -p $(dir $@)
	g++ $(TAP_TB_MODEL_FLAGS) -c $< -o $@

$(TAP_TB_OUT)/tools/%.o: $(TAP_TB_DIR)/%.cpp
	@mkdir -p $(dir $@)
	g++ $(TAP_TB_MODEL_FLAGS) -c $< -o $@

$(TAP_TB_MODEL_LIB): $(TAP_TB_MODEL_OBJ)
	rm -f $@
	ar rcs $@ $^

$(TAP_TB_OUT)/tools/trace_gen: $(TAP_TB_OUT)/tools/trace_gen.o $(TAP_TB_OUT)/tools/trace.o $(TAP_TB_MODEL_LIB)
	g++ -o $@ $^

$(TAP_TB_OUT)/tools/model_replay: $(TAP_TB_OUT)/tools/model_replay.o $(TAP_TB_OUT)/tools/trace.o $(TAP_TB_MODEL_LIB)
	g++ -o $@ $^

-include $(wildcard $(TAP_TB_OUT)/model/*/*/*.d $(TAP_TB_OUT)/tools/*.d)

# One Verilator build per variant and branch, of the RTL or of the stand-in on the model
# $(1) output folder, $(2) variant, $(3) branch, $(4) design sources, $(5) extra C++
# Compile the generated C++ at -O1, which builds in half the time of -O2, and the harness at -O2
TAP_TB_OPT    ?= -O1
TAP_TB_VFLAGS  = --cc --exe --build -j $(TAP_TB_JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
                 -MAKEFLAGS "OPT_FAST=$(TAP_TB_OPT) OPT_SLOW=$(TAP_TB_OPT) OPT_GLOBAL=$(TAP_TB_OPT)" \
                 -Irtl/common -y rtl/common --top-module tap_controller
tap_tb_verilate = mkdir -p $(1) && verilator $(TAP_TB_VFLAGS) -GVARIANT=$(2) -GBRANCH=$(3) -Mdir $(1) \
    -CFLAGS "-std=c++17 -O2 -DTB_VARIANT=$(2) -DTB_BRANCH=$(3) -I$(CURDIR)/$(TAP_TB_DIR) \
        -I$(CURDIR)/$(TAP_TB_MODEL)/adapt/include -I$(CURDIR)/$(TAP_TB_MODEL)/bitexact/include" \
    $(4) $(CURDIR)/$(TAP_TB_DIR)/tb_tap_controller.cpp $(CURDIR)/$(TAP_TB_DIR)/trace.cpp $(5) \
    > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; echo "tap-controller-test: build in $(1) FAILED"; exit 1; }

TAP_TB_TARGETS := A0:0:0 A1:0:1 B0:1:0
TAP_TB_HARNESS := $(TAP_TB_DIR)/tb_tap_controller.cpp $(TAP_TB_DIR)/trace.cpp $(TAP_TB_DIR)/trace.h

TAP_TB_STANDIN_CPP = $(CURDIR)/$(TAP_TB_DIR)/standin/standin.cpp $(CURDIR)/$(TAP_TB_MODEL_LIB)

# Copies of the design with the top renamed, for the fault wrapper
$(TAP_TB_OUT)/fault-rtl/src/stamp: $(wildcard $(TAP_TB_RTL_DIR)/tap_*.sv)
	@test -f $(TAP_TB_RTL_DIR)/tap_controller.sv || { echo "tap-controller-test-break: $(TAP_TB_RTL_DIR)/tap_controller.sv is missing, FAIL"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D) && cp $(TAP_TB_RTL_DIR)/tap_*.sv $(@D)/
	@sed -i 's/^module tap_controller\b/module tap_controller_core/' $(@D)/tap_controller.sv
	@grep -q '^module tap_controller_core' $(@D)/tap_controller.sv || \
	    { echo "tap-controller-test-break: no module line to rename in the copy, FAIL"; exit 1; }
	@touch $@

$(TAP_TB_OUT)/fault-standin/src/stamp: $(TAP_TB_DIR)/standin/tap_controller.sv
	@rm -rf $(@D) && mkdir -p $(@D) && cp $< $(@D)/
	@sed -i 's/^module tap_controller\b/module tap_controller_core/' $(@D)/tap_controller.sv
	@touch $@

define tap_tb_targets
$(TAP_TB_OUT)/rtl/$(1)/Vtap_controller: $(wildcard $(TAP_TB_RTL_DIR)/tap_*.sv) $(TAP_TB_HARNESS)
	@test -f $(TAP_TB_RTL_DIR)/tap_controller.sv || { echo "tap-controller-test: $(TAP_TB_RTL_DIR)/tap_controller.sv is missing, FAIL"; exit 1; }
	@echo "tap-controller-test: building the RTL testbench for $(1)"
	@rm -rf $$(@D)
	@$$(call tap_tb_verilate,$$(@D),$(2),$(3),-y $(TAP_TB_RTL_DIR) $$(TAP_TB_RTL),)

$(TAP_TB_OUT)/standin/$(1)/Vtap_controller: $(TAP_TB_DIR)/standin/tap_controller.sv $(TAP_TB_DIR)/standin/standin.cpp \
        $(TAP_TB_HARNESS) $(TAP_TB_MODEL_LIB)
	@echo "tap-controller-selfcheck: building the stand-in testbench for $(1)"
	@rm -rf $$(@D)
	@$$(call tap_tb_verilate,$$(@D),$(2),$(3),$(TAP_TB_DIR)/standin/tap_controller.sv,$$(TAP_TB_STANDIN_CPP))

$(TAP_TB_OUT)/fault-rtl/$(1)/Vtap_controller: $(TAP_TB_OUT)/fault-rtl/src/stamp $(TAP_TB_DIR)/fault_wrapper.sv $(TAP_TB_HARNESS)
	@echo "tap-controller-test-break: building the RTL copy under the fault wrapper for $(1)"
	@rm -rf $$(@D)
	@$$(call tap_tb_verilate,$$(@D),$(2),$(3),-y $(TAP_TB_OUT)/fault-rtl/src $(TAP_TB_OUT)/fault-rtl/src/tap_pkg.sv \
	    $$(filter-out %/tap_pkg.sv,$$(wildcard $(TAP_TB_OUT)/fault-rtl/src/tap_*.sv)) $(TAP_TB_DIR)/fault_wrapper.sv,)

$(TAP_TB_OUT)/fault-standin/$(1)/Vtap_controller: $(TAP_TB_OUT)/fault-standin/src/stamp $(TAP_TB_DIR)/fault_wrapper.sv \
        $(TAP_TB_DIR)/standin/standin.cpp $(TAP_TB_HARNESS) $(TAP_TB_MODEL_LIB)
	@echo "tap-controller-selfcheck: building the stand-in copy under the fault wrapper for $(1)"
	@rm -rf $$(@D)
	@$$(call tap_tb_verilate,$$(@D),$(2),$(3),$(TAP_TB_OUT)/fault-standin/src/tap_controller.sv \
	    $(TAP_TB_DIR)/fault_wrapper.sv,$$(TAP_TB_STANDIN_CPP))
endef
$(foreach target,$(TAP_TB_TARGETS),$(eval $(call tap_tb_targets,$(word 1,$(subst :, ,$(target))),$(word 2,$(subst :, ,$(target))),$(word 3,$(subst :, ,$(target))))))

TAP_TB_TOOLS    := $(TAP_TB_OUT)/tools/trace_gen $(TAP_TB_OUT)/tools/model_replay
TAP_TB_RUN       = python3 $(TAP_TB_DIR)/run_tests.py --build $(TAP_TB_OUT) --jobs $(TAP_TB_JOBS) \
                   $(if $(TAP_TB_TOLERANCE),--tolerance $(TAP_TB_TOLERANCE)) \
                   $(if $(TAP_TB_STATUS_TOLERANCE),--status-tolerance $(TAP_TB_STATUS_TOLERANCE))
tap_tb_bins      = $(foreach target,$(2),$(TAP_TB_OUT)/$(1)/$(target)/Vtap_controller)

.PHONY: tap-controller-test tap-controller-test-full tap-controller-test-break tap-controller-selfcheck \
        tap-controller-selfcheck-full tap-controller-traces tap-tb-clean

# Replay the model's traces into the RTL, short cases and full ones
tap-controller-test: $(TAP_TB_TOOLS) $(call tap_tb_bins,rtl,A0 B0)
	@$(TAP_TB_RUN) --set ci --dut rtl --mode test

tap-controller-test-full: $(TAP_TB_TOOLS) $(call tap_tb_bins,rtl,A0 A1 B0)
	@$(TAP_TB_RUN) --set full --dut rtl --mode test

# Port faults planted in a copy of the RTL, each of which must fail its case
tap-controller-test-break: $(TAP_TB_TOOLS) $(call tap_tb_bins,rtl,A0 B0) $(call tap_tb_bins,fault-rtl,A0 B0)
	@$(TAP_TB_RUN) --set ci --dut rtl --mode break

# The replay into the model itself and into the stand-in on the model, with planted differences
tap-controller-selfcheck: $(TAP_TB_TOOLS) $(call tap_tb_bins,standin,A0 B0) $(call tap_tb_bins,fault-standin,A0 B0)
	@$(TAP_TB_RUN) --set ci --dut standin --mode selfcheck

tap-controller-selfcheck-full: $(TAP_TB_TOOLS) $(call tap_tb_bins,standin,A0 A1 B0) $(call tap_tb_bins,fault-standin,A0 B0)
	@$(TAP_TB_RUN) --set full --dut standin --mode selfcheck

tap-controller-traces: $(TAP_TB_TOOLS)
	@$(TAP_TB_RUN) --set full --mode traces

tap-tb-clean:
	rm -rf $(TAP_TB_OUT)
