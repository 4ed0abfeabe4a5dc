# Closed loop of the top-level testbench

CLOSED_LOOP_BUILD := $(BUILD)/tb_top
CLOSED_LOOP_SHORT := closed_loop_harness,closed_loop_cold,closed_loop_trigger,closed_loop_trigger_lost,closed_loop_trigger_load,closed_canary_code,closed_canary_sample,closed_canary_issue
CLOSED_LOOP_CHECK := $(BUILD)/closed_loop_tb/closed_loop_check
CLOSED_LOOP_LIBS  := $(BUILD)/model/adapt/libtxlc_adapt.a $(BUILD)/model/libtxlc_bitexact.a

.PHONY: closed-loop-short closed-loop-full closed-loop-check

# The testbench links the analog path model, so every build of it needs the adaptation library
tb-top-build tb-top-both tb-top-selftest: model-adapt

closed-loop-short: tb-top-both
	python3 tb/top/run_tests.py --mode short --jobs 3 --build $(CLOSED_LOOP_BUILD) --tests $(CLOSED_LOOP_SHORT)

# From cold for 26 ms in A and B, outside CI
closed-loop-full: tb-top-both
	python3 tb/top/run_tests.py --closed-full --jobs 2 --build $(CLOSED_LOOP_BUILD)

# The lockstep model with the restore domain model in place of the RTL must equal Loop, and
# must not once a restore-domain message is dropped
closed-loop-check: model-adapt model-bitexact
	@mkdir -p $(dir $(CLOSED_LOOP_CHECK))
	g++ -O2 -std=c++17 -Wall -Wextra -Itb/top -Imodel/adapt/include -Imodel/adapt/src -Imodel/analog/include \
	    -Imodel/bitexact/include tb/top/tb_closed_loop_check.cpp $(CLOSED_LOOP_LIBS) -o $(CLOSED_LOOP_CHECK)
	$(CLOSED_LOOP_CHECK) 4
	@echo "closed-loop-check: dropping one restore-domain message, a failure is expected"
	@if TB_CLOSED_CHECK_DROP_EVENT=1 $(CLOSED_LOOP_CHECK) 2 > $(dir $(CLOSED_LOOP_CHECK))break.log 2>&1; then \
	    tail -n 3 $(dir $(CLOSED_LOOP_CHECK))break.log; \
	    echo "closed-loop-check: the dropped message was not caught"; exit 1; \
	else \
	    grep -E "MISS|FAIL" $(dir $(CLOSED_LOOP_CHECK))break.log | head -3; \
	    echo "closed-loop-check: dropped message caught as expected"; \
	fi
