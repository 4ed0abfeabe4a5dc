# Line coverage of the RTL under the short top-level test list, outside CI

COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_JOBS  ?= 4

.PHONY: coverage coverage-build

# Build both variants with line coverage into a folder of their own, two cores each
coverage-build: model-bitexact model-adapt tb-top-regs-check
	@TB_TOP_COVERAGE=1 TB_TOP_JOBS=2 bash tb/top/build.sh A $(COVERAGE_BUILD)/tb_top & a=$$!; \
	 TB_TOP_COVERAGE=1 TB_TOP_JOBS=2 bash tb/top/build.sh B $(COVERAGE_BUILD)/tb_top & b=$$!; \
	 wait $$a; status_a=$$?; wait $$b; status_b=$$?; test $$status_a -eq 0 -a $$status_b -eq 0

# Run the short list, merge the runs that passed and judge the total against the target
coverage: coverage-build
	@status=0; \
	python3 tools/coverage.py run --build $(COVERAGE_BUILD)/tb_top --out $(COVERAGE_BUILD) --jobs $(COVERAGE_JOBS) \
	    || status=1; \
	python3 tools/coverage.py table $(COVERAGE_BUILD)/merged.info --out $(COVERAGE_BUILD)/table.md || status=1; \
	exit $$status
