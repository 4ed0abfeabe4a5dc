# Top-level testbench

TB_TOP_BUILD := $(BUILD)/tb_top
VARIANT      ?= A

.PHONY: tb-top-build tb-top-both tb-top-selftest tb-top-short tb-top-full tb-top-regs-check

tb-top-build: model-bitexact tb-top-regs-check
	bash tb/top/build.sh $(VARIANT) $(TB_TOP_BUILD)

# Check that the register table still matches the register map
tb-top-regs-check:
	@mkdir -p $(TB_TOP_BUILD)
	python3 tb/top/gen_regs.py --out $(TB_TOP_BUILD)/tb_regs.svh
	@diff -u tb/top/tb_regs.svh $(TB_TOP_BUILD)/tb_regs.svh || \
	    { echo "tb-top-regs-check: tb/top/tb_regs.svh is stale, run python3 tb/top/gen_regs.py"; exit 1; }

tb-top-selftest: model-bitexact
	bash tb/top/build.sh selftest $(TB_TOP_BUILD)
	python3 tb/top/run_tests.py --build $(TB_TOP_BUILD) --tests selftest

# Build both variants side by side, four cores each
tb-top-both: model-bitexact tb-top-regs-check
	bash tb/top/build.sh selftest $(TB_TOP_BUILD)
	@TB_TOP_JOBS=4 bash tb/top/build.sh A $(TB_TOP_BUILD) & a=$$!; \
	 TB_TOP_JOBS=4 bash tb/top/build.sh B $(TB_TOP_BUILD) & b=$$!; \
	 wait $$a; status_a=$$?; wait $$b; status_b=$$?; test $$status_a -eq 0 -a $$status_b -eq 0

tb-top-short: tb-top-both
	python3 tb/top/run_tests.py --mode short --jobs 8 --build $(TB_TOP_BUILD)

tb-top-full: tb-top-both
	python3 tb/top/run_tests.py --mode full --jobs 3 --build $(TB_TOP_BUILD)
