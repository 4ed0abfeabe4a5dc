# Lint, synthesis, packing and place and route of txlc_top

VARIANT ?= A
SEED    ?= 1
PLACER  ?= heap
RUN_DIR  = $(if $(filter heap,$(PLACER)),pnr_seed$(SEED),pnr_$(PLACER)_seed$(SEED))
UNIT    ?= txlc_register_bus
ADAPT   ?= 1
FLOW_ENV := BUILD=$(BUILD) ADAPT=$(ADAPT)

.PHONY: lint-top synth pack ooc pnr pnr-both pnr-seeds bitstream

lint: lint-top

lint-top:
	$(FLOW_ENV) flow/lint.sh

synth:
	$(FLOW_ENV) flow/synth.sh $(VARIANT)

pack: synth
	$(FLOW_ENV) flow/pack.sh $(VARIANT)

ooc:
	$(FLOW_ENV) flow/ooc.sh $(UNIT)

pnr: synth
	$(FLOW_ENV) flow/pnr.sh $(VARIANT) $(SEED) $(PLACER)

# Run both variants side by side, one core each
pnr-both:
	$(FLOW_ENV) flow/synth.sh A
	$(FLOW_ENV) flow/synth.sh B
	$(FLOW_ENV) flow/pnr.sh A $(SEED) $(PLACER) > $(BUILD)/flow/pnr_A.out 2>&1 & \
	$(FLOW_ENV) flow/pnr.sh B $(SEED) $(PLACER) > $(BUILD)/flow/pnr_B.out 2>&1 & \
	wait %1; a=$$?; wait %2; b=$$?; \
	cat $(BUILD)/flow/pnr_A.out $(BUILD)/flow/pnr_B.out; \
	test $$a -eq 0 && test $$b -eq 0
	flow/bitstream.sh $(BUILD)/flow/A/$(RUN_DIR)
	flow/bitstream.sh $(BUILD)/flow/B/$(RUN_DIR)

# Bitstream of one routed run
bitstream:
	flow/bitstream.sh $(BUILD)/flow/$(VARIANT)/$(RUN_DIR)

# Four seeds of one variant on its current netlist
pnr-seeds:
	$(FLOW_ENV) flow/seeds.sh $(VARIANT) "1 2 3 4" $(PLACER)
