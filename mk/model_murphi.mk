# Murphi models of the capture path

MURPHI_BUILD                := $(BUILD)/murphi
MURPHI_DIR                  := formal/murphi
MURPHI_MODELS               := messages pipeline pipeline_long
MURPHI_FAULTS_messages      := 1 2 3
# Faults 3, 6 and 7 need a readback between two page writes with no refresh
# between them, which the scaled refresh timer never allows, so only the
# long-interval run can find them
MURPHI_FAULTS_pipeline      := 1 2 4 5
MURPHI_FAULTS_pipeline_long := 1 2 3 4 5 6 7

MURPHI_SOURCE_messages      := $(MURPHI_DIR)/messages.m
MURPHI_SOURCE_pipeline      := $(MURPHI_DIR)/pipeline.m
MURPHI_SOURCE_pipeline_long := $(MURPHI_BUILD)/source/pipeline_long.m

.PHONY: model-murphi model-murphi-selftest

# Refresh once per interval, so page writes and readbacks can meet without a refresh between them
$(MURPHI_SOURCE_pipeline_long): $(MURPHI_DIR)/pipeline.m
	@mkdir -p $(dir $@)
	@grep -q '^  REFRESH_CYCLES: T_REFI \* 600 / 1198;$$' $< || { echo "pipeline_long: FAIL, no refresh timer line in $<"; exit 1; }
	sed 's|^  REFRESH_CYCLES: T_REFI \* 600 / 1198;$$|  REFRESH_CYCLES: T_REFI;|' $< > $@

model-murphi: $(MURPHI_SOURCE_pipeline_long)
	@failed=0; \
	$(foreach name,$(MURPHI_MODELS),$(MURPHI_DIR)/run_model.sh $(MURPHI_SOURCE_$(name)) $(MURPHI_BUILD) pass \
	    || failed=$$((failed + 1));) \
	total=$$(echo $(MURPHI_MODELS) | wc -w); \
	echo "$$((total - failed)) passed, $$failed failed"; test $$failed -eq 0

# Every planted fault must make its model report an error
model-murphi-selftest: $(MURPHI_SOURCE_pipeline_long)
	@failed=0; total=0; \
	$(foreach name,$(MURPHI_MODELS),for fault in $(MURPHI_FAULTS_$(name)); do \
	    total=$$((total + 1)); \
	    $(MURPHI_DIR)/run_model.sh $(MURPHI_SOURCE_$(name)) $(MURPHI_BUILD) fail $$fault \
	        || failed=$$((failed + 1)); \
	done;) \
	echo "$$((total - failed)) passed, $$failed failed"; test $$failed -eq 0
