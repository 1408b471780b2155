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
	$(MAKE) --no-print-directory bench-bridge
	$(MAKE) --no-print-directory bench-hyp4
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
	$(MAKE) --no-print-directory lef-keepout-fails
	$(MAKE) --no-print-directory tm2-spacing-fails
	@echo "ci: 18 passed, 0 failed"

# Every level from a clean checkout to GDS, then the full sign-off of each and the project's own
# checks on the final netlists. Every check runs, and the target fails if any of them failed.
# The partition's sign-off runs beside the top's flow, and the own checks beside the top's
# sign-off, each with its own cores (8 for a flow, SIGNOFF_JOBS for a sign-off); the checks that
# read the top sign-off's bench logs run after it. A sign-off's output is in $(BUILD)/signoff/NAME.log.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this build's figures.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
OWN_CHECKS := fold_part-route-clock hawfinch-route-clock scan-trace scan-check scan-check-fails \
  four-state-turnover four-state-turnover-fails four-state-track four-state-track-fails \
  four-state-dwell four-state-dwell-fails four-state-timeout four-state-timeout-fails \
  four-state-clocks-fails bist-netlist bist-netlist-fails flat-timing flat-timing-fails \
  antenna antenna-fails tm2-spacing tm2-spacing-fails upf-check-final upf-check-fails targets-floorplan targets-layout \
  targets-layout-fails targets-clock targets-clock-fails boundary-compare handoff-files \
  handoff-files-fails lef-keepout-fails
OWN_CHECKS_AFTER_SIGNOFF := targets-bench targets-bench-fails
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1) \
  > $(BUILD)/signoff/$(1).log 2>&1

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory fold_part-gds
	$(MAKE) --no-print-directory fold_part-views
	mkdir -p $(BUILD)/signoff
	failed=""; \
	echo "signoff: fold_part sign-off beside the top's flow, output in $(BUILD)/signoff/fold_part.log"; \
	( $(call signoff_run,fold_part) ) & part=$$!; \
	$(MAKE) --no-print-directory hawfinch-gds hawfinch-views || failed="$$failed hawfinch-gds"; \
	wait $$part || failed="$$failed fold_part"; \
	tail -n 3 $(BUILD)/signoff/fold_part.log; \
	case "$$failed" in *hawfinch-gds*) echo "signoff: FAIL in$$failed, and the top has no layout to judge"; exit 1;; esac; \
	echo "signoff: hawfinch sign-off beside the own checks, output in $(BUILD)/signoff/hawfinch.log"; \
	( $(call signoff_run,hawfinch) ) & top=$$!; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	wait $$top || failed="$$failed hawfinch"; \
	tail -n 3 $(BUILD)/signoff/hawfinch.log; \
	for check in $(OWN_CHECKS_AFTER_SIGNOFF); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: no run or check failed; each sign-off verdict is in its log"
