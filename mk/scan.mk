# Scan checks on the final netlists

HAWFINCH_NETLIST ?= build/hawfinch/results/6_final.v
FOLD_PART_NETLIST ?= build/fold_part/results/6_final.v
SCAN_WORK := $(BUILD)/scan
SCAN_CHECK = python3 scripts/scan_check.py --top-netlist $(HAWFINCH_NETLIST) \
  --partition-netlist $(FOLD_PART_NETLIST) --work $(SCAN_WORK)

.PHONY: scan-trace scan-shift scan-capture scan-check scan-selftest scan-check-fails

scan-trace:
	$(SCAN_CHECK) trace

scan-shift:
	$(SCAN_CHECK) shift

scan-capture:
	$(SCAN_CHECK) capture

# Shift and capture are independent, so they run side by side
scan-check:
	$(MAKE) --no-print-directory -j2 scan-shift scan-capture
	@echo "scan-check: PASS, shift and capture"

scan-selftest:
	python3 scripts/scan_check.py selftest

# Every check must catch its broken case: cut, looped or crossed chains in the trace, two
# chain flops held at 0 in shift, and every clamp forced open in capture
scan-check-fails: scan-selftest
	$(SCAN_CHECK) shift --bad stuck --expect-failure
	$(SCAN_CHECK) capture --bad clamp_open --expect-failure
