# Analog path model, estimator and tap controller, closed-loop runs

ADAPT_OUT      := $(BUILD)/model/adapt
ADAPT_CXX      ?= g++
ADAPT_FLAGS    := -O2 -std=c++17 -Wall -Wextra -MMD -MP -Imodel/adapt/include -Imodel/adapt/src \
                  -Imodel/analog/include -Imodel/bitexact/include
ADAPT_SRC      := $(wildcard model/adapt/src/*.cpp) $(wildcard model/analog/src/*.cpp)
ADAPT_OBJ      := $(patsubst model/%.cpp,$(ADAPT_OUT)/obj/%.o,$(ADAPT_SRC))
ADAPT_LIB      := $(ADAPT_OUT)/libtxlc_adapt.a
ADAPT_TESTS    := $(ADAPT_OUT)/adapt_tests
ADAPT_RUN      := $(ADAPT_OUT)/adapt_run
ADAPT_DATAPATH := $(BUILD)/model/libtxlc_bitexact.a
ADAPT_RUNS     := $(ADAPT_OUT)/runs

# Closed-loop runs as scenario_variant, with _nofix for the fault runs without their fix
ADAPT_FAULTS   := $(foreach fault,a b c d e crcerr,$(foreach variant,A B,$(if $(filter crcerr,$(fault)),$(fault),fault-$(fault))_$(variant) $(if $(filter crcerr,$(fault)),$(fault),fault-$(fault))_$(variant)_nofix))
ADAPT_RUN_LIST := long_A spectrum_A spectrum_B cold_A cold_B power_A power_B taperr_A taperr_B coldseq_A coldseq_B \
                  limits_A limits_B limits-burst_A limits-burst_B restore_A restore_B \
                  compare-corr_A compare-power_A compare-power-total_A $(ADAPT_FAULTS)
ADAPT_RUN_LOGS := $(patsubst %,$(ADAPT_RUNS)/%.log,$(ADAPT_RUN_LIST))

.PHONY: model-adapt model-adapt-test model-adapt-test-break model-runs

model-adapt: $(ADAPT_LIB) $(ADAPT_TESTS) $(ADAPT_RUN)

$(ADAPT_OUT)/obj/%.o: model/%.cpp
	@mkdir -p $(dir $@)
	$(ADAPT_CXX) $(ADAPT_FLAGS) -c $< -o $@

$(ADAPT_LIB): $(ADAPT_OBJ)
	rm -f $@
	ar rcs $@ $^

$(ADAPT_TESTS): $(ADAPT_OUT)/obj/adapt/tests/test_adapt.o $(ADAPT_LIB)
	$(ADAPT_CXX) -O2 -std=c++17 -o $@ $^

$(ADAPT_RUN): $(ADAPT_OUT)/obj/adapt/runs/adapt_run.o $(ADAPT_LIB) $(ADAPT_DATAPATH)
	$(ADAPT_CXX) -O2 -std=c++17 -o $@ $^

-include $(wildcard $(ADAPT_OUT)/obj/*/*/*.d)

# Run the unit tests, then show that a planted wrong expectation fails them
model-adapt-test: $(ADAPT_TESTS)
	$(ADAPT_TESTS)
	$(MAKE) --no-print-directory model-adapt-test-break

model-adapt-test-break: $(ADAPT_TESTS)
	@echo "model-adapt-test-break: running with TXLC_ADAPT_SELFTEST_BREAK=1, a failure is expected"
	@if TXLC_ADAPT_SELFTEST_BREAK=1 $(ADAPT_TESTS) >$(ADAPT_OUT)/break.log 2>&1; then \
	    tail -n 3 $(ADAPT_OUT)/break.log; \
	    echo "model-adapt-test-break: the planted wrong expectation was not caught"; exit 1; \
	else \
	    grep -E '^FAIL|passed, .* failed' $(ADAPT_OUT)/break.log; \
	    echo "model-adapt-test-break: planted wrong expectation caught as expected"; \
	fi

# Each run keeps its log and interval table; a miss is judged by the summary, not here
$(ADAPT_RUNS)/%.log: $(ADAPT_RUN)
	@mkdir -p $(ADAPT_RUNS)
	@name='$*'; scenario=$${name%%_*}; rest=$${name#*_}; variant=$${rest%%_*}; \
	    flag=''; case "$$name" in *_nofix) flag='--without-fix';; esac; \
	    echo "model-runs: $(ADAPT_RUN) $$scenario $$variant $$flag"; \
	    $(ADAPT_RUN) $$scenario $$variant $$flag --csv $(ADAPT_RUNS)/$*.csv > $@.part 2>&1; \
	    echo "exit $$?" >> $@.part; mv $@.part $@

model-runs: $(ADAPT_RUN_LOGS)
	@echo "model-runs: model sources sha256 $$(cat $$(find model/analog model/adapt model/bitexact mk/model_adapt.mk -type f | LC_ALL=C sort) | sha256sum | cut -c1-16)"
	@bash model/adapt/runs/summary.sh $(ADAPT_RUN_LOGS)

# Record the controller calls of a few runs and show that the trace leaves their logs unchanged
ADAPT_TRACE_OUT  := $(ADAPT_OUT)/trace
ADAPT_TRACE_RUNS := cold_B limits_A fault-b_A fault-e_B
ADAPT_TRACE_KINDS := reset write_settings on_detect act_slot on_window on_readback on_restore_done \
                     on_step_limit_ack snapshot_start snapshot_result

.PHONY: model-adapt-trace

model-adapt-trace: $(ADAPT_RUN) $(patsubst %,$(ADAPT_RUNS)/%.log,$(ADAPT_TRACE_RUNS))
	@mkdir -p $(ADAPT_TRACE_OUT)
	@status=0; for name in $(ADAPT_TRACE_RUNS); do \
	    scenario=$${name%%_*}; variant=$${name#*_}; \
	    echo "model-adapt-trace: $(ADAPT_RUN) $$scenario $$variant --trace $(ADAPT_TRACE_OUT)/$$name.trace"; \
	    rm -f $(ADAPT_TRACE_OUT)/$$name.trace; \
	    $(ADAPT_RUN) $$scenario $$variant --csv /dev/null --trace $(ADAPT_TRACE_OUT)/$$name.trace \
	        > $(ADAPT_TRACE_OUT)/$$name.log 2>&1; echo "exit $$?" >> $(ADAPT_TRACE_OUT)/$$name.log; \
	    if cmp -s $(ADAPT_TRACE_OUT)/$$name.log $(ADAPT_RUNS)/$$name.log; then \
	        echo "model-adapt-trace: $$name log identical, $$(wc -l < $(ADAPT_TRACE_OUT)/$$name.trace) calls"; \
	    else \
	        echo "model-adapt-trace: $$name log differs from the untraced run"; status=1; \
	    fi; \
	done; \
	for kind in $(ADAPT_TRACE_KINDS); do \
	    count=$$(cat $(patsubst %,$(ADAPT_TRACE_OUT)/%.trace,$(ADAPT_TRACE_RUNS)) | grep -c "^$$kind "); \
	    echo "model-adapt-trace: $$kind $$count calls"; \
	    if [ "$$count" -eq 0 ]; then echo "model-adapt-trace: no $$kind call recorded"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "model-adapt-trace: PASS"; else echo "model-adapt-trace: FAIL"; exit 1; fi
