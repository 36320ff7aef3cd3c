BUILD ?= build
PYTHON ?= python3
BENCH_DESIGN ?= mma_top
BENCH_DIR := $(BUILD)/tb/$(BENCH_DESIGN)
BENCH_THREADS ?= 4

bench_json = $(PYTHON) -c "import json, sys; d = json.load(open('designs/$(BENCH_DESIGN).json')); $(1)"
BENCH_FILES = $(shell $(call bench_json,print(' '.join(d['files'] + ['sim/fakeram7_64x256.sv', 'sim/fakeregfile_128x64.sv', 'sim/ICGx1_ASAP7_75t_R.sv'] + d['bench']['files']))))
BENCH_DEFINES = $(shell $(call bench_json,print(' '.join('+define+' + name for name in d.get('defines', []) + d['bench'].get('defines', [])))))

.PHONY: cases model-test bench

# EXPECTED STREAMS FROM THE REFERENCE MODEL
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases.py --lanes-package rtl/mma_lanes_pkg_l16.sv --out tests/cases_l16

model-test:
	$(PYTHON) model/test_mma_model.py

# EVERY RUN IN PLAIN VERILATOR
# A run passes only when its last line of its own is BENCH PASS.
bench:
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps --top-module mma_tb \
	    $(BENCH_DEFINES) -Mdir $(BENCH_DIR)/obj $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }
	@$(call bench_json,print('\n'.join(d['bench']['plusargs']))) > $(BENCH_DIR)/runs.txt
	@status=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	    $(BENCH_DIR)/obj/Vmma_tb $$args +period_ns=0.6896 > $(BENCH_DIR)/$$name.log 2>&1; \
	    last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	        echo "pass $$args"; \
	    else \
	        echo "FAIL $$args: $$last"; status=1; \
	    fi; \
	    grep '^FIGURE' $(BENCH_DIR)/$$name.log || true; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status
