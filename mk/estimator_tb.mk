# Leakage estimator unit testbench

ESTIMATOR_TB_OUT   := $(BUILD)/estimator-tb
ESTIMATOR_TB_DIR   := tb/unit/estimator
ESTIMATOR_TB_CASES := tests/cases/estimator/cases.txt
ESTIMATOR_TB_TOP   ?= rtl/adapt/leakage_estimator.sv
ESTIMATOR_TB_RTL    = $(ESTIMATOR_TB_TOP) $(wildcard rtl/adapt/estimator_*.sv) rtl/dsp/dsp_mult18.sv
ESTIMATOR_TB_JOBS  ?= 4

# Model objects, built with the model's own flags
ESTIMATOR_TB_MODEL_FLAGS := -O2 -std=c++17 -Wall -Wextra -MMD -MP -Imodel/adapt/include -Imodel/adapt/src \
                            -Imodel/analog/include -Imodel/bitexact -Imodel/bitexact/include
ESTIMATOR_TB_MODEL_SRC   := $(wildcard model/adapt/src/*.cpp) $(wildcard model/analog/src/*.cpp) \
                            $(wildcard model/bitexact/src/*.cpp)
ESTIMATOR_TB_MODEL_OBJ   := $(patsubst model/%.cpp,$(ESTIMATOR_TB_OUT)/model/%.o,$(ESTIMATOR_TB_MODEL_SRC))
ESTIMATOR_TB_MODEL_LIB   := $(ESTIMATOR_TB_OUT)/libestimator_model.a

$(ESTIMATOR_TB_OUT)/model/%.o: model/%.cpp
	@mkdir -p $(dir $@)
	g++ $(ESTIMATOR_TB_MODEL_FLAGS) -c $< -o $@

$(ESTIMATOR_TB_MODEL_LIB): $(ESTIMATOR_TB_MODEL_OBJ)
	rm -f $@
	ar rcs $@ $^

-include $(wildcard $(ESTIMATOR_TB_OUT)/model/*/*/*.d)

# One Verilator build per variant, which fails when the RTL is missing
ESTIMATOR_TB_CPP := $(ESTIMATOR_TB_DIR)/estimator_tb.cpp $(ESTIMATOR_TB_DIR)/estimator_stimulus.cpp \
                    $(ESTIMATOR_TB_DIR)/estimator_expect.cpp
ESTIMATOR_TB_HDR := $(wildcard $(ESTIMATOR_TB_DIR)/*.h)

# Verilate the testbench into $(1) for VARIANT $(2) with the RTL files $(3)
estimator_tb_verilate = verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style -GVARIANT=$(2) \
    -Irtl/adapt -Irtl/dsp --top-module tb_leakage_estimator -Mdir $(1) \
    -CFLAGS "-std=c++17 -O2 -DESTIMATOR_TB_VARIANT=$(2) -I$(CURDIR)/$(ESTIMATOR_TB_DIR) \
        -I$(CURDIR)/model/adapt/include -I$(CURDIR)/model/bitexact/include" \
    $(ESTIMATOR_TB_DIR)/tb_leakage_estimator.sv $(3) \
    $(addprefix $(CURDIR)/,$(ESTIMATOR_TB_CPP)) $(CURDIR)/$(ESTIMATOR_TB_MODEL_LIB) > $(1)/build.log 2>&1

define estimator_tb_build
$(ESTIMATOR_TB_OUT)/$(1)/Vtb_leakage_estimator: $(ESTIMATOR_TB_DIR)/tb_leakage_estimator.sv $(wildcard $(ESTIMATOR_TB_RTL)) \
        $(ESTIMATOR_TB_CPP) $(ESTIMATOR_TB_HDR) $(ESTIMATOR_TB_MODEL_LIB)
	@test -f $(ESTIMATOR_TB_TOP) || { echo "estimator-test: $(ESTIMATOR_TB_TOP) is missing"; exit 1; }
	@echo "estimator-test: building the testbench for variant $(1)"
	@mkdir -p $(ESTIMATOR_TB_OUT)/$(1)
	@$(call estimator_tb_verilate,$(ESTIMATOR_TB_OUT)/$(1),$(2),$(ESTIMATOR_TB_RTL)) || \
	    { tail -n 30 $(ESTIMATOR_TB_OUT)/$(1)/build.log; echo "estimator-test: build for variant $(1) FAILED"; exit 1; }
endef
$(eval $(call estimator_tb_build,A,0))
$(eval $(call estimator_tb_build,B,1))

ESTIMATOR_TB_BINS := $(ESTIMATOR_TB_OUT)/A/Vtb_leakage_estimator $(ESTIMATOR_TB_OUT)/B/Vtb_leakage_estimator

# The same testbench against a model-based stand-in, to check the testbench itself
define estimator_tb_mock
$(ESTIMATOR_TB_OUT)/mock$(1)/Vtb_leakage_estimator: $(ESTIMATOR_TB_CPP) $(ESTIMATOR_TB_DIR)/estimator_mock.cpp \
        $(ESTIMATOR_TB_HDR) $(ESTIMATOR_TB_MODEL_LIB)
	@mkdir -p $$(@D)
	g++ -std=c++17 -O2 -Wall -Wextra -DESTIMATOR_TB_MOCK -DESTIMATOR_TB_VARIANT=$(2) -I$(ESTIMATOR_TB_DIR) \
	    -Imodel/adapt/include -Imodel/bitexact/include -o $$@ $(ESTIMATOR_TB_CPP) \
	    $(ESTIMATOR_TB_DIR)/estimator_mock.cpp $(ESTIMATOR_TB_MODEL_LIB)
endef
$(eval $(call estimator_tb_mock,A,0))
$(eval $(call estimator_tb_mock,B,1))

.PHONY: estimator-test estimator-test-break estimator-tb-build estimator-tb-selftest

estimator-tb-build: $(ESTIMATOR_TB_BINS)

# Predict the solved windows with the step count of the solve program ROM
ESTIMATOR_TB_SOLVE_STEPS = $(shell grep -o "assign steps = 10'd[0-9]*" rtl/adapt/estimator_solve_program.sv | sed "s/.*'d//")
ESTIMATOR_TB_RULE        = --solve-steps $(ESTIMATOR_TB_SOLVE_STEPS)

# Run every case in its variant's build under $(1), a few side by side
define estimator_tb_cases
	@test -n "$(ESTIMATOR_TB_SOLVE_STEPS)" || { echo "$(2): no step count in the solve program ROM"; exit 1; }
	@echo "$(2): solve program of $(ESTIMATOR_TB_SOLVE_STEPS) steps"
	@mkdir -p $(ESTIMATOR_TB_OUT)/logs$(1)
	@$(ESTIMATOR_TB_OUT)/$(1)A/Vtb_leakage_estimator --cases $(ESTIMATOR_TB_CASES) --list \
	    > $(ESTIMATOR_TB_OUT)/logs$(1)/cases.txt
	@test -s $(ESTIMATOR_TB_OUT)/logs$(1)/cases.txt || { echo "$(2): no cases in $(ESTIMATOR_TB_CASES)"; exit 1; }
	@echo "$(2): $$(wc -l < $(ESTIMATOR_TB_OUT)/logs$(1)/cases.txt) cases from $(ESTIMATOR_TB_CASES)"
	@xargs -P $(ESTIMATOR_TB_JOBS) -L 1 sh -c '$(ESTIMATOR_TB_OUT)/$(1)$$1/Vtb_leakage_estimator \
	    --cases $(ESTIMATOR_TB_CASES) --case $$0 $(ESTIMATOR_TB_RULE) > $(ESTIMATOR_TB_OUT)/logs$(1)/$$0.log 2>&1; \
	    echo "$(2): $$0 ($$1) $$(tail -n 1 $(ESTIMATOR_TB_OUT)/logs$(1)/$$0.log)"' \
	    < $(ESTIMATOR_TB_OUT)/logs$(1)/cases.txt
	@fail=0; total=0; \
	while read -r name variant; do \
	    total=$$((total + 1)); log=$(ESTIMATOR_TB_OUT)/logs$(1)/$$name.log; \
	    if [ "$$(tail -n 1 $$log)" != "PASS $$name" ]; then \
	        fail=$$((fail + 1)); \
	        echo "$(2): $$name failed, first mismatch:"; \
	        { grep -E '^(FIRST|ERROR)' $$log || grep '%Error' $$log || tail -n 1 $$log; } | head -n 1 | sed 's/^/    /'; \
	    fi; \
	done < $(ESTIMATOR_TB_OUT)/logs$(1)/cases.txt; \
	echo "$(2): $$((total - fail)) of $$total cases passed"; \
	if [ $$fail -eq 0 ]; then echo "$(2): PASS"; else echo "$(2): FAIL"; exit 1; fi
endef

# Plant each fault in one case, whose field must match without the fault and mismatch with it
ESTIMATOR_TB_PLANTS := sum-off-by-one:a_shaped_w8:window:2:p0_i \
                       detect-early:a_shaped_w8:window:2:det_valid \
                       rho-off-by-one:b_shaped_w8:window:3:det_rho \
                       flag-inverted:a_shaped_w8:window:1:det_ref_stale \
                       solve-early:b_shaped_w8:window:2:sol_valid \
                       weight-bit:b_shaped_w8:window:2:sol_w_q5 \
                       window-skipped:a_narrow_w6:window:0:sol_solved \
                       snapshot-sum:a_snapshot_w6:snapshot:0:r_odd3_q \
                       snapshot-weight:b_snapshot_w8:snapshot:0:snap_w_i0 \
                       snapshot-let-out:a_done_w6:cancelled:0:snap_done \
                       snapshot-dropped:a_done_w6:snapshot:0:snap_done \
                       cancel-engine-free:a_solve_w6:window:65:sol_solved \
                       cancel-engine-held:a_end_w6:window:256:sol_solved

define estimator_tb_plants
	@test -n "$(ESTIMATOR_TB_SOLVE_STEPS)" || { echo "$(2): no step count in the solve program ROM"; exit 1; }
	@mkdir -p $(ESTIMATOR_TB_OUT)/break$(1)
	@missed=0; \
	for plant in $(ESTIMATOR_TB_PLANTS); do \
	    IFS=: read -r fault name result index field <<< "$$plant"; \
	    variant=$$(echo $$name | cut -c1 | tr ab AB); log=$(ESTIMATOR_TB_OUT)/break$(1)/$$fault.log; \
	    $(ESTIMATOR_TB_OUT)/$(1)$$variant/Vtb_leakage_estimator --cases $(ESTIMATOR_TB_CASES) --case $$name \
	        $(ESTIMATOR_TB_RULE) --plant $$fault --baseline > $(ESTIMATOR_TB_OUT)/break$(1)/$$fault.baseline.log 2>&1; \
	    if ! grep -q "^baseline of fault $$fault" $(ESTIMATOR_TB_OUT)/break$(1)/$$fault.baseline.log || \
	            grep -qE '^ERROR|%Error' $(ESTIMATOR_TB_OUT)/break$(1)/$$fault.baseline.log || \
	            grep -q "^MISMATCH $$result $$index field $$field " $(ESTIMATOR_TB_OUT)/break$(1)/$$fault.baseline.log; then \
	        echo "$(2): $$field of $$result $$index already fails in $$name, so $$fault cannot be shown"; \
	        { grep -E "^MISMATCH $$result $$index field $$field |^ERROR|%Error" \
	            $(ESTIMATOR_TB_OUT)/break$(1)/$$fault.baseline.log || \
	            tail -n 1 $(ESTIMATOR_TB_OUT)/break$(1)/$$fault.baseline.log; } | head -n 1 | sed 's/^/    /'; \
	        missed=$$((missed + 1)); continue; \
	    fi; \
	    echo "$(2): $$fault in case $$name, whose $$field of $$result $$index matches without it, a failure is expected"; \
	    if $(ESTIMATOR_TB_OUT)/$(1)$$variant/Vtb_leakage_estimator --cases $(ESTIMATOR_TB_CASES) \
	            --case $$name $(ESTIMATOR_TB_RULE) --plant $$fault > $$log 2>&1; then \
	        echo "$(2): $$fault was not caught, the run passed"; missed=$$((missed + 1)); \
	    elif grep -q "^MISMATCH $$result $$index field $$field " $$log; then \
	        grep -m 1 "^MISMATCH $$result $$index field $$field " $$log | sed 's/^/    /'; \
	    else \
	        echo "$(2): $$fault failed the run but not as its planted mismatch"; \
	        { grep -E '^(FIRST|ERROR)|%Error' $$log || tail -n 1 $$log; } | head -n 1 | sed 's/^/    /'; missed=$$((missed + 1)); \
	    fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "$(2): PASS, every planted fault caught"; \
	else echo "$(2): FAIL, $$missed planted faults not caught or not shown"; exit 1; fi
endef

# Plant each fault of the list in a copy of its RTL file and run its case, which must pass on the RTL as it
# is and show the listed mismatch with the fault
ESTIMATOR_TB_FAULTS := $(ESTIMATOR_TB_DIR)/faults.txt

define estimator_tb_rtl_faults
	@test -s $(ESTIMATOR_TB_FAULTS) || { echo "$(1): no faults in $(ESTIMATOR_TB_FAULTS)"; exit 1; }
	@missed=0; total=0; \
	while IFS='|' read -r fault file old new name result field; do \
	    case "$$fault" in ''|'#'*) continue;; esac; \
	    total=$$((total + 1)); variant=$$(echo $$name | cut -c1 | tr ab AB); \
	    number=$$(test $$variant = A && echo 0 || echo 1); dir=$(ESTIMATOR_TB_OUT)/fault-$$fault; mkdir -p $$dir/obj; \
	    if ! python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	            sys.exit(1) if text.count(sys.argv[3]) != 1 else open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4]))' \
	            $$file $$dir/$$(basename $$file) "$$old" "$$new"; then \
	        echo "$(1): $$fault does not match $$file exactly once"; missed=$$((missed + 1)); continue; fi; \
	    $(ESTIMATOR_TB_OUT)/$$variant/Vtb_leakage_estimator --cases $(ESTIMATOR_TB_CASES) --case $$name \
	        $(ESTIMATOR_TB_RULE) > $$dir/baseline.log 2>&1; \
	    if [ "$$(tail -n 1 $$dir/baseline.log)" != "PASS $$name" ]; then \
	        echo "$(1): $$name fails without $$fault, so the fault cannot be shown"; missed=$$((missed + 1)); continue; fi; \
	    echo "$(1): building $$fault into a copy of $$file for variant $$variant"; \
	    rtl=$$(echo $(ESTIMATOR_TB_RTL) | tr ' ' '\n' | grep -vx $$file | tr '\n' ' ')$$dir/$$(basename $$file); \
	    if ! $(call estimator_tb_verilate,$$dir/obj,$$number,$$rtl); then \
	        tail -n 20 $$dir/obj/build.log; echo "$(1): $$fault does not build"; missed=$$((missed + 1)); continue; fi; \
	    echo "$(1): $$fault in case $$name, which passes without it, a failure is expected"; \
	    if $$dir/obj/Vtb_leakage_estimator --cases $(ESTIMATOR_TB_CASES) --case $$name $(ESTIMATOR_TB_RULE) \
	            > $$dir/run.log 2>&1; then \
	        echo "$(1): $$fault was not caught, the run passed"; missed=$$((missed + 1)); \
	    elif grep -q "^MISMATCH $$result field $$field " $$dir/run.log; then \
	        grep -m 1 "^MISMATCH $$result field $$field " $$dir/run.log | sed 's/^/    /'; \
	        grep "mismatches by field" $$dir/run.log | sed 's/^/    /'; \
	    else \
	        echo "$(1): $$fault failed the run but not as its listed mismatch"; \
	        { grep -E '^(FIRST|ERROR)' $$dir/run.log || tail -n 1 $$dir/run.log; } | head -n 1 | sed 's/^/    /'; \
	        missed=$$((missed + 1)); \
	    fi; \
	done < $(ESTIMATOR_TB_FAULTS); \
	if [ $$total -gt 0 ] && [ $$missed -eq 0 ]; then echo "$(1): PASS, all $$total RTL faults caught"; \
	else echo "$(1): FAIL, $$missed of $$total RTL faults not caught or not shown"; exit 1; fi
endef

ESTIMATOR_TB_MOCKS := $(ESTIMATOR_TB_OUT)/mockA/Vtb_leakage_estimator $(ESTIMATOR_TB_OUT)/mockB/Vtb_leakage_estimator

# Build both variants side by side, whatever -j the caller gave
estimator-test:
	@$(MAKE) --no-print-directory -j2 estimator-tb-build
	$(call estimator_tb_cases,,estimator-test)

estimator-test-break:
	@$(MAKE) --no-print-directory -j2 estimator-tb-build
	$(call estimator_tb_plants,,estimator-test-break)
	$(call estimator_tb_rtl_faults,estimator-test-break)

# Run the cases and the planted faults against the stand-in instead of the RTL
estimator-tb-selftest: $(ESTIMATOR_TB_MOCKS)
	$(call estimator_tb_cases,mock,estimator-tb-selftest)
	$(call estimator_tb_plants,mock,estimator-tb-selftest)
