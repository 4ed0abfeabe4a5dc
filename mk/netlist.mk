# Smoke test of the synthesized netlist against the RTL, outside CI

NETLIST_BUILD   := $(BUILD)/netlist
NETLIST_VARIANT ?= B
NETLIST_RUN     ?= +run_mf=4

# Planted fault: the first LUT in front of the canceller's output register of branch 0, inverted
NETLIST_FAULT   := lane_pair\[0\]\.canceller\.out_i

.PHONY: netlist-smoke netlist-smoke-break

# Write the netlist, build it beside the RTL and compare their pins
# $(1) folder, $(2) extra arguments of tb/netlist/prepare.py
netlist_smoke = \
    BUILD=$(BUILD) tb/netlist/netlist.sh $(NETLIST_VARIANT) $(1) $(2) && \
    NETLIST_JOBS=$(JOBS) bash tb/netlist/build.sh $(NETLIST_VARIANT) $(1)/txlc_top_netlist.v $(1)/sim && \
    echo "netlist-smoke: running $(1)/sim/Vtb $(NETLIST_RUN)" && \
    { time $(1)/sim/Vtb $(NETLIST_RUN) > $(1)/run.log 2>&1; } 2> $(1)/time.txt; \
    grep -E '^\[.*netlist:|ERROR' $(1)/run.log | head -40; grep real $(1)/time.txt; grep '^TEST' $(1)/run.log

netlist-smoke: model-bitexact model-adapt
	@$(call netlist_smoke,$(NETLIST_BUILD)/$(NETLIST_VARIANT))
	@grep -q '^TEST netlist_smoke $(NETLIST_VARIANT) PASS' $(NETLIST_BUILD)/$(NETLIST_VARIANT)/run.log

netlist-smoke-break: model-bitexact model-adapt
	@echo "netlist-smoke-break: one LUT of the netlist inverted, a failure is expected"
	@$(call netlist_smoke,$(NETLIST_BUILD)/$(NETLIST_VARIANT)-fault,--invert-lut '$(NETLIST_FAULT)')
	@if grep -q '^TEST netlist_smoke $(NETLIST_VARIANT) PASS' $(NETLIST_BUILD)/$(NETLIST_VARIANT)-fault/run.log || \
	    ! grep -q 'ERROR: .* differs from' $(NETLIST_BUILD)/$(NETLIST_VARIANT)-fault/run.log; then \
	    echo "netlist-smoke-break: the inverted LUT was not caught"; exit 1; fi
	@echo "netlist-smoke-break: the inverted LUT was caught as expected"
