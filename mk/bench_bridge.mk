# Unit bench of the AHB bridge, with a late first stage in every synchronizer

BENCH_BRIDGE_WORK ?= $(BUILD)/bench_bridge
BENCH_BRIDGE_TIMEOUT ?= 120
BENCH_BRIDGE_ARGS ?=

# The bench's sync_2ff replaces the one in rtl, so that a first stage can take its input late
BENCH_BRIDGE_SOURCES := rtl/hawfinch_pkg.sv tb/sync_2ff_meta.sv rtl/rst_sync.sv rtl/ahb_bridge.sv \
  tb/bridge_tb.sv

.PHONY: bench-bridge
bench-bridge: SHELL := /bin/bash

$(BENCH_BRIDGE_WORK)/bridge_tb.vvp: $(BENCH_BRIDGE_SOURCES)
	@mkdir -p $(BENCH_BRIDGE_WORK)
	@echo "bench-bridge: compiling ahb_bridge with the synchronizer model, messages in $(BENCH_BRIDGE_WORK)/compile.log"
	@iverilog -g2012 -o $@ -s bridge_tb $(BENCH_BRIDGE_SOURCES) > $(BENCH_BRIDGE_WORK)/compile.log 2>&1 || \
	  { cat $(BENCH_BRIDGE_WORK)/compile.log; echo "bench-bridge: FAIL, the bench does not compile"; exit 1; }

bench-bridge: $(BENCH_BRIDGE_WORK)/bridge_tb.vvp
	@echo "bench-bridge: read and write around core resets, hresetn during a write, back-to-back transfers"
	@set -o pipefail; SECONDS=0; log=$(BENCH_BRIDGE_WORK)/bench.log; \
	timeout $(BENCH_BRIDGE_TIMEOUT) vvp -n $< $(BENCH_BRIDGE_ARGS) 2>&1 | tee $$log || \
	  { echo "bench-bridge: FAIL, the simulation stopped after $$SECONDS s"; exit 1; }; \
	if ! grep -q '^bridge_tb: PASS$$' $$log; then \
	  summary=$$(sed -n 's/^bridge_tb: FAIL, //p' $$log); \
	  echo "bench-bridge: FAIL, $${summary:-the run did not reach its end} ($$SECONDS s)"; exit 1; fi; \
	echo "bench-bridge: PASS ($$SECONDS s)"
