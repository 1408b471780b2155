# Hawfinch-PAT build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 6
BUILD := build

export FLOW_HOME PDK_ROOT NUM_CORES
export TMPDIR ?= /tmp

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# The platform's list less sg13g2_slgcp_1, which is the clock gate of both levels
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Run ORFS for block $(1) with every result under the folder $(2)
orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(2)) \
  RESULTS_DIR=$(abspath $(2))/results \
  LOG_DIR=$(abspath $(2))/logs \
  REPORTS_DIR=$(abspath $(2))/reports \
  OBJECTS_DIR=$(abspath $(2))/objects \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  NUM_CORES=$(NUM_CORES)

include flow/fold_part/rules.mk
-include flow/hawfinch/rules.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: all
all: handoff

# Sign-off checks of the sources at both levels
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: function-hawfinch function-fold_part
function-hawfinch function-fold_part: function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/$*.function

# Early sign-off: the partition's placed database, the top's synthesized netlist
.PHONY: early-fold_part early-hawfinch
early-fold_part: $(FOLD_PART_RESULTS)/3_3_place_gp.odb
	signoff run signoff/fold_part.toml --early $< --out $(BUILD)/signoff/fold_part.early

early-hawfinch: $(HAWFINCH_RESULTS)/1_synth.odb
	signoff run signoff/hawfinch.toml --early $(HAWFINCH_RESULTS)/1_synth.v --out $(BUILD)/signoff/hawfinch.early

# The floorplan check must reject a known bad floorplan
.PHONY: check-floorplan-fails
check-floorplan-fails:
	@echo "check-floorplan-fails: expecting tests/cases/floorplan_bad_rotated.def to fail"
	@if $(MAKE) --no-print-directory fold_part-check FLOORPLAN_DEF=tests/cases/floorplan_bad_rotated.def; then \
	  echo "check-floorplan-fails: FAIL, the bad floorplan passed"; exit 1; \
	else echo "check-floorplan-fails: PASS, the bad floorplan was rejected"; fi

# The check of each stage's written constraints must reject a bound widened by the flow
.PHONY: sdc-exceptions-fails
sdc-exceptions-fails:
	@echo "sdc-exceptions-fails: expecting tests/cases/sdc_exceptions_widened.sdc to fail"
	python3 scripts/sdc_exceptions.py tests/cases/sdc_exceptions_reference.sdc tests/cases/sdc_exceptions_reference.sdc
	@if python3 scripts/sdc_exceptions.py tests/cases/sdc_exceptions_reference.sdc tests/cases/sdc_exceptions_widened.sdc; then \
	  echo "sdc-exceptions-fails: FAIL, the widened bound passed"; exit 1; \
	else echo "sdc-exceptions-fails: PASS, the widened bound was rejected"; fi

# Continuous integration, the README's test command
.PHONY: ci
ci:
	python3 tests/run_model_selftest.py
	$(MAKE) --no-print-directory scan-selftest
	$(MAKE) --no-print-directory function-hawfinch
	$(MAKE) --no-print-directory function-fold_part
	$(MAKE) --no-print-directory ci-fold_part
	$(MAKE) --no-print-directory check-floorplan-fails
	$(MAKE) --no-print-directory fold_part-views FOLD_PART_ABSTRACT_ODB=3_place.odb
	$(MAKE) --no-print-directory early-fold_part
	$(MAKE) --no-print-directory early-hawfinch
	$(MAKE) --no-print-directory upf-check
	$(MAKE) --no-print-directory upf-check-fails
	$(MAKE) --no-print-directory flat-timing-partial-fails
	$(MAKE) --no-print-directory handoff-files-fails
	$(MAKE) --no-print-directory sdc-exceptions-fails
	@echo "ci: 14 passed, 0 failed"

# Every level from a clean checkout to GDS, then the full sign-off of each and the project's own
# checks on the final netlists. Every check runs, and the target fails if any of them failed.
OWN_CHECKS := fold_part-route-clock hawfinch-route-clock scan-trace scan-check scan-check-fails \
  four-state-turnover four-state-turnover-fails four-state-track four-state-track-fails \
  four-state-dwell four-state-dwell-fails four-state-timeout four-state-timeout-fails \
  four-state-clocks-fails bist-netlist bist-netlist-fails flat-timing flat-timing-fails \
  antenna antenna-fails upf-check-final upf-check-fails targets-floorplan targets-layout \
  targets-layout-fails targets-clock targets-clock-fails targets-bench targets-bench-fails \
  boundary-compare handoff-files handoff-files-fails

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory fold_part-gds
	$(MAKE) --no-print-directory fold_part-views
	$(MAKE) --no-print-directory hawfinch-gds hawfinch-views
	failed=""; \
	signoff run signoff/fold_part.toml --out $(BUILD)/signoff/fold_part || failed="$$failed fold_part"; \
	signoff run signoff/hawfinch.toml --out $(BUILD)/signoff/hawfinch || failed="$$failed hawfinch"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: no run or check failed; each sign-off verdict is in its log"
