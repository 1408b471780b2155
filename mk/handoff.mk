# Hand-off views of both levels

HANDOFF ?= $(BUILD)/handoff
HANDOFF_RUN ?=
HANDOFF_CORNERS := slow typ fast
HANDOFF_PART_WORK ?= $(FOLD_PART_WORK)
HANDOFF_PART_VIEWS ?= $(FOLD_PART_VIEWS)
HANDOFF_TOP_WORK ?= $(HAWFINCH_WORK)
HANDOFF_TOP_VIEWS ?= $(HAWFINCH_OWN_VIEWS)

# Files of one level, each with the log of the step that wrote it: $(1) design, $(2) work folder,
# $(3) views, $(4) modes. Each Liberty view must come from a session on its own corner's SPEF.
HANDOFF_LEVEL = \
  --file $(1).gds $(2)/results/6_final.gds $(2)/logs/6_1_merge.log \
  --file $(1).v $(2)/results/6_final.v $(2)/logs/6_report.log \
  --file $(1).lef $(3)/$(1).lef $(2)/logs/abstract_slow.log \
  --expect $(2)/logs/abstract_slow.log "$(1).lef" \
  $(foreach corner,$(HANDOFF_CORNERS), \
    --file $(1)_$(corner).lib $(3)/$(1)_$(corner).lib $(2)/logs/abstract_$(corner).log \
    --expect $(2)/logs/abstract_$(corner).log "corner $(corner), parasitics extracted for this corner" \
    --file $(1)_$(corner).spef $(2)/objects/6_final_$(corner).spef $(2)/logs/6_extract.log) \
  $(foreach mode,$(4),--file $(1)_$(mode).sdc constraints/$(1)_$(mode).sdc -) \
  --file $(1).upf upf/$(1).upf -

.PHONY: handoff handoff-files
handoff:
	$(MAKE) --no-print-directory fold_part-gds fold_part-views hawfinch-gds hawfinch-views
	$(MAKE) --no-print-directory handoff-files

# Gather the files as they stand, without running any flow step
handoff-files:
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --run "$(HANDOFF_RUN)" \
	  $(call HANDOFF_LEVEL,fold_part,$(HANDOFF_PART_WORK),$(HANDOFF_PART_VIEWS),$(FOLD_PART_MODES)) \
	  $(call HANDOFF_LEVEL,hawfinch,$(HANDOFF_TOP_WORK),$(HANDOFF_TOP_VIEWS),$(HAWFINCH_MODES))

# The manifest step must fail on an empty file, and on a Liberty view written from the nominal
# parasitics
HANDOFF_FAILS_WORK ?= $(BUILD)/handoff_fails

.PHONY: handoff-files-fails
handoff-files-fails:
	mkdir -p $(HANDOFF_FAILS_WORK)
	@if python3 scripts/handoff_manifest.py --folder $(HANDOFF_FAILS_WORK)/empty --file hawfinch.upf upf/hawfinch.upf - \
	    --file hawfinch.lef tests/cases/handoff_empty.lef - > $(HANDOFF_FAILS_WORK)/empty.log 2>&1; then \
	  echo "handoff-files-fails: FAIL, an empty LEF passed"; exit 1; \
	elif grep '^handoff_manifest: FAIL hawfinch.lef: .* is missing or empty' $(HANDOFF_FAILS_WORK)/empty.log; then \
	  echo "handoff-files-fails: the empty LEF was rejected"; \
	else echo "handoff-files-fails: FAIL, the empty LEF failed for another reason"; \
	  tail -3 $(HANDOFF_FAILS_WORK)/empty.log; exit 1; fi
	@if python3 scripts/handoff_manifest.py --folder $(HANDOFF_FAILS_WORK)/nominal \
	    --file hawfinch.upf upf/hawfinch.upf - --expect tests/cases/handoff_abstract_nominal.log \
	    "corner slow, parasitics extracted for this corner" > $(HANDOFF_FAILS_WORK)/nominal.log 2>&1; then \
	  echo "handoff-files-fails: FAIL, a view from the nominal parasitics passed"; exit 1; \
	elif grep '^handoff_manifest: FAIL .*handoff_abstract_nominal.log does not say' $(HANDOFF_FAILS_WORK)/nominal.log; then \
	  echo "handoff-files-fails: PASS, the empty LEF and the view from the nominal parasitics were rejected"; \
	else echo "handoff-files-fails: FAIL, the nominal view failed for another reason"; \
	  tail -3 $(HANDOFF_FAILS_WORK)/nominal.log; exit 1; fi

# The top's LEF opens the south-east keep-out (scripts/lef_keepout.py, in hawfinch-views); the
# script must refuse a LEF with a pin in the keep-out and one whose obstruction it cannot split
.PHONY: lef-keepout-fails
lef-keepout-fails:
	mkdir -p $(HANDOFF_FAILS_WORK)
	@for case in pin:"pin clamp_en has a shape in the keep-out" polygon:"OBS statement not understood"; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  if python3 scripts/lef_keepout.py tests/cases/lef_keepout_$$name.lef --targets scripts/layout_targets.toml \
	      --level hawfinch --output $(HANDOFF_FAILS_WORK)/lef_keepout_$$name.lef > $(HANDOFF_FAILS_WORK)/lef_keepout_$$name.log 2>&1; then \
	    echo "lef-keepout-fails: FAIL, tests/cases/lef_keepout_$$name.lef passed"; exit 1; \
	  elif grep "^lef_keepout: FAIL .*$$expect" $(HANDOFF_FAILS_WORK)/lef_keepout_$$name.log; then :; \
	  else echo "lef-keepout-fails: FAIL, tests/cases/lef_keepout_$$name.lef failed for another reason"; \
	    tail -3 $(HANDOFF_FAILS_WORK)/lef_keepout_$$name.log; exit 1; fi; done
	@echo "lef-keepout-fails: PASS, the pin in the keep-out and the polygon obstruction were refused"

# Boundary of one partition instance at the top, timed once through the partition's Liberty
# view, as the top's flow sees it, and once through its netlist and parasitics. Both read the
# top's parasitics with the diode pins joined, as flat timing does.
BOUNDARY_INSTANCE ?= u_fold2
BOUNDARY_MODE ?= acq
BOUNDARY_THREADS ?= 2
BOUNDARY_WORK ?= $(BUILD)/boundary/$(BOUNDARY_INSTANCE)_$(BOUNDARY_MODE)
BOUNDARY_RUNS := view.slow flat.slow view.fast flat.fast

BOUNDARY_TIME = BOUNDARY_KIND=$(1) BOUNDARY_CORNER=$(2) BOUNDARY_INSTANCE=$(BOUNDARY_INSTANCE) \
  BOUNDARY_SDC=constraints/hawfinch_$(BOUNDARY_MODE).sdc BOUNDARY_TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v \
  BOUNDARY_TOP_SPEF=$(FLAT_SPEF)/hawfinch_$(2).spef BOUNDARY_LIBS="$(FLAT_LIBS_$(2))" \
  BOUNDARY_VIEW_LIB=$(HAWFINCH_VIEWS)/fold_part_$(2).lib BOUNDARY_PART_NETLIST=$(FLAT_PART_RESULTS)/6_final.v \
  BOUNDARY_PART_SPEF=$(FLAT_SPEF)/fold_part_$(2).spef BOUNDARY_OUTPUT=$(BOUNDARY_WORK)/$(1).$(2).txt \
  sta -no_init -no_splash -exit -threads $(BOUNDARY_THREADS) scripts/boundary_timing.tcl \
  > $(BOUNDARY_WORK)/$(1).$(2).log 2>&1

$(BOUNDARY_WORK)/%.txt: $(FLAT_SPEF_FILES) scripts/boundary_timing.tcl constraints/hawfinch_$(BOUNDARY_MODE).sdc
	mkdir -p $(@D)
	rm -f $@
	$(call BOUNDARY_TIME,$(basename $*),$(subst .,,$(suffix $*))) || { tail -5 $(BOUNDARY_WORK)/$*.log; exit 1; }
	tail -1 $(BOUNDARY_WORK)/$*.log

.PHONY: boundary-compare
boundary-compare: $(foreach run,$(BOUNDARY_RUNS),$(BOUNDARY_WORK)/$(run).txt) scripts/boundary_compare.py
	python3 scripts/boundary_compare.py --setup $(BOUNDARY_WORK)/view.slow.txt $(BOUNDARY_WORK)/flat.slow.txt \
	  --hold $(BOUNDARY_WORK)/view.fast.txt $(BOUNDARY_WORK)/flat.fast.txt \
	  --lef $(HAWFINCH_VIEWS)/fold_part.lef \
	  --title "Boundary of $(BOUNDARY_INSTANCE) in mode $(BOUNDARY_MODE): setup at slow, hold at fast" \
	  --output $(BOUNDARY_WORK)/boundary_compare.txt
