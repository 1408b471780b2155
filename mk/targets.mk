# Specification targets that signoff does not judge

TARGETS_WORK ?= $(BUILD)/targets
TARGETS_THREADS ?= 2
TARGETS_BENCH_LOGS ?= $(BUILD)/signoff/hawfinch/bench
TARGETS_RUN_ARGS = LOG_DIR=$(abspath $(TARGETS_WORK))/logs REPORTS_DIR=$(abspath $(TARGETS_WORK))/reports \
  NUM_CORES=$(TARGETS_THREADS)

# Partition port registers may lie as far from the top's clk_core mean as signoff allows the
# top's own port registers in a block with macros
TARGETS_CLOCK_OFFSET_NS ?= 0.5

.PHONY: targets-final-databases targets-floorplan targets-layout targets-layout-fails \
  targets-clock targets-clock-fails targets-bench targets-bench-fails

# The final databases are read as they stand, so that a check never restarts a flow
targets-final-databases:
	@for file in $(FOLD_PART_RESULTS)/2_floorplan.odb $(FOLD_PART_RESULTS)/6_final.odb \
	  $(HAWFINCH_RESULTS)/2_floorplan.odb $(HAWFINCH_RESULTS)/6_final.odb; do \
	  test -s $$file || { echo "targets: FAIL, $$file is missing"; exit 1; }; done

# Floorplan targets of both levels on their final databases, with the utilization of the first
# floorplan
targets-floorplan: targets-final-databases
	$(FOLD_PART_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=floorplan_fold_part \
	  FLOORPLAN_ODB=$(abspath $(FOLD_PART_RESULTS)/6_final.odb) \
	  FLOORPLAN_FIRST_ODB=$(abspath $(FOLD_PART_RESULTS)/2_floorplan.odb) \
	  FLOORPLAN_TARGETS=$(CURDIR)/flow/fold_part/floorplan_targets.toml $(TARGETS_RUN_ARGS)
	$(HAWFINCH_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=floorplan_hawfinch \
	  FLOORPLAN_ODB=$(abspath $(HAWFINCH_RESULTS)/6_final.odb) \
	  FLOORPLAN_FIRST_ODB=$(abspath $(HAWFINCH_RESULTS)/2_floorplan.odb) \
	  FLOORPLAN_TARGETS=$(CURDIR)/flow/hawfinch/floorplan_targets.toml $(TARGETS_RUN_ARGS)

# Channels, supply taps, keep-out and the utilization of the spine and the top's own regions
targets-layout: targets-final-databases
	$(HAWFINCH_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/layout_targets.py RUN_LOG_NAME_STEM=layout_hawfinch \
	  LAYOUT_ODB=$(abspath $(HAWFINCH_RESULTS)/6_final.odb) \
	  LAYOUT_FIRST_ODB=$(abspath $(HAWFINCH_RESULTS)/2_floorplan.odb) \
	  LAYOUT_TARGETS=$(CURDIR)/scripts/layout_targets.toml $(TARGETS_RUN_ARGS)

# Both layout checks must reject the bad top: a wide channel, a cell in the keep-out, a VDD tap
# missing, a VSS tap on the east edge, clk_core on the north edge and an empty spine
TARGETS_BAD_TOP := tests/cases/layout_bad_top.def
TARGETS_LAYOUT_MISSES := "FAIL channel u_fold2 to u_fold3" "FAIL keep-out southeast" "FAIL taps VDD:" \
  "FAIL taps VSS:" "FAIL utilization spine"

targets-layout-fails:
	@echo "targets-layout-fails: $(TARGETS_BAD_TOP) must fail both layout checks"
	@log=$(TARGETS_WORK)/logs/floorplan_bad_top.log; \
	if $(HAWFINCH_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=floorplan_bad_top \
	  FLOORPLAN_DEF=$(abspath $(TARGETS_BAD_TOP)) FLOORPLAN_TARGETS=$(CURDIR)/flow/hawfinch/floorplan_targets.toml \
	  $(TARGETS_RUN_ARGS) > /dev/null 2>&1; then echo "targets-layout-fails: FAIL, the floorplan check passed"; exit 1; fi; \
	grep '^FAIL pin clk_core' $$log || { echo "targets-layout-fails: FAIL, clk_core on the wrong edge was missed"; exit 1; }
	@log=$(TARGETS_WORK)/logs/layout_bad_top.log; \
	if $(HAWFINCH_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/layout_targets.py RUN_LOG_NAME_STEM=layout_bad_top \
	  LAYOUT_DEF=$(abspath $(TARGETS_BAD_TOP)) LAYOUT_TARGETS=$(CURDIR)/scripts/layout_targets.toml \
	  $(TARGETS_RUN_ARGS) > /dev/null 2>&1; then echo "targets-layout-fails: FAIL, the layout check passed"; exit 1; fi; \
	for miss in $(TARGETS_LAYOUT_MISSES); do \
	  grep -F "$$miss" $$log || { echo "targets-layout-fails: FAIL, no line '$$miss'"; exit 1; }; done
	@echo "targets-layout-fails: PASS, every bad item was caught"

# Insertion delay and skew of clk_core across both levels, from the two clock reports. The top's
# report places the partitions by their views, so each report must be newer than what it read.
TARGETS_CLOCK = python3 scripts/clock_targets.py --offset-ns $(TARGETS_CLOCK_OFFSET_NS)
TARGETS_CLOCK_ORDER := $(FOLD_PART_RESULTS)/6_final.odb:$(FOLD_PART_REPORTS)/route_clock.txt \
  $(foreach corner,slow typ fast,$(FOLD_PART_RESULTS)/6_final.odb:$(HAWFINCH_VIEWS)/fold_part_$(corner).lib \
  $(HAWFINCH_VIEWS)/fold_part_$(corner).lib:$(HAWFINCH_REPORTS)/route_clock.txt) \
  $(HAWFINCH_RESULTS)/6_final.odb:$(HAWFINCH_REPORTS)/route_clock.txt

targets-clock: targets-final-databases
	@for pair in $(TARGETS_CLOCK_ORDER); do \
	  older=$${pair%%:*}; newer=$${pair#*:}; \
	  test -s $$newer && ! test $$older -nt $$newer || \
	    { echo "targets-clock: FAIL, $$newer is missing or older than $$older"; exit 1; }; done
	$(TARGETS_CLOCK) --top-report $(HAWFINCH_REPORTS)/route_clock.txt \
	  --partition-report $(FOLD_PART_REPORTS)/route_clock.txt

# One partition 0.6 ns late at slow, and a top report without its fast corner
targets-clock-fails:
	@echo "targets-clock-fails: the reports in tests/cases must fail"
	@mkdir -p $(TARGETS_WORK)/logs
	@log=$(TARGETS_WORK)/logs/clock_bad.log; \
	if $(TARGETS_CLOCK) --top-report tests/cases/clock_bad_hawfinch.txt \
	  --partition-report tests/cases/clock_bad_fold_part.txt > $$log 2>&1; then \
	  cat $$log; echo "targets-clock-fails: FAIL, the bad reports passed"; exit 1; fi; \
	grep '^FAIL' $$log; \
	grep -q '^FAIL slow u_fold1/clk_core port registers' $$log && grep -q '^FAIL fast report' $$log || \
	  { echo "targets-clock-fails: FAIL, the late partition or the missing corner was missed"; exit 1; }
	@echo "targets-clock-fails: PASS, the late partition and the missing corner were caught"

# Fold rate, dwell gap and tracking latency from the bench runs of the top's sign-off
TARGETS_BENCH = python3 scripts/bench_figures.py --limits signoff/hawfinch.limits.toml

targets-bench:
	$(TARGETS_BENCH) $(TARGETS_BENCH_LOGS)

targets-bench-fails:
	@echo "targets-bench-fails: tests/cases/bench_figures_bad.log must fail"
	@mkdir -p $(TARGETS_WORK)/logs
	@log=$(TARGETS_WORK)/logs/bench_bad.log; \
	if $(TARGETS_BENCH) tests/cases/bench_figures_bad.log > $$log 2>&1; then \
	  cat $$log; echo "targets-bench-fails: FAIL, the bad figures passed"; exit 1; fi; \
	grep '^FAIL' $$log; \
	test $$(grep -c '^FAIL [a-z_]*:' $$log) -eq 3 || { echo "targets-bench-fails: FAIL, not every figure was caught"; exit 1; }
	@echo "targets-bench-fails: PASS, all three figures were caught"
