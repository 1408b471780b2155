# Bench runs that fail on the design and are listed as misses in signoff/pending. They are not in
# the sign-off run list, so this target builds the bench on its own (Verilator, with the
# same SRAM models as the flow's platform) and runs each miss; it fails while any miss fails.

BENCH_MISS_WORK ?= $(BUILD)/bench_misses
BENCH_MISS_RUNS := stale_write
BENCH_MISS_MODELS := tb/cell_models.sv $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
BENCH_MISS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hawfinch.json"))["files"]))')

.PHONY: bench-misses
bench-misses: SHELL := /bin/bash
bench-misses:
	mkdir -p $(BENCH_MISS_WORK)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir $(BENCH_MISS_WORK)/obj \
	  --cc --main --exe --top-module hawfinch_tb -o bench -Itb -Irtl \
	  $(BENCH_MISS_MODELS) $(BENCH_MISS_RTL) tb/hawfinch_tb.sv > $(BENCH_MISS_WORK)/build.log 2>&1
	$(MAKE) -s -C $(BENCH_MISS_WORK)/obj -f Vhawfinch_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(BENCH_MISS_WORK)/build.log 2>&1
	@missed=""; for run in $(BENCH_MISS_RUNS); do \
	  timeout 60 $(BENCH_MISS_WORK)/obj/bench +test=$$run +period_ns=7.142 > $(BENCH_MISS_WORK)/$$run.log 2>&1; \
	  if tail -n 20 $(BENCH_MISS_WORK)/$$run.log | grep -q "^BENCH PASS"; then echo "bench-misses: $$run passes"; \
	  else missed="$$missed $$run"; grep -h "BENCH FAIL" $(BENCH_MISS_WORK)/$$run.log; grep -h "$$run: reset of" $(BENCH_MISS_WORK)/$$run.log | head -n 6; \
	  echo "bench-misses: $$run fails, log in $(BENCH_MISS_WORK)/$$run.log"; fi; done; \
	if [ -n "$$missed" ]; then echo "bench-misses: FAIL,$$missed still miss"; exit 1; fi; \
	echo "bench-misses: PASS, every listed miss now passes"
