# Flat timing across both levels

FLAT_WORK ?= $(BUILD)/flat
FLAT_THREADS ?= 2
FLAT_TOP_RESULTS ?= $(HAWFINCH_RESULTS)
FLAT_PART_RESULTS ?= $(FOLD_PART_RESULTS)
FLAT_PART_SPEF ?= $(FOLD_PART_WORK)/objects/6_final
FLAT_PART_VIEWS ?= $(HAWFINCH_VIEWS)
FLAT_TOP_SPEF = $(FLAT_WORK)/hawfinch/6_final
FLAT_TOP_STAMP = $(FLAT_WORK)/hawfinch/6_final_odb.txt

# Record the top's final database as it stands. The top's own rules are never run from here,
# so that a check never restarts the top's flow, and the parasitics follow the database's contents.
.PHONY: flat-top-database
$(FLAT_TOP_STAMP): flat-top-database
	mkdir -p $(@D)
	cd $(abspath $(FLAT_TOP_RESULTS)) && md5sum 6_final.odb 6_final.v > $(abspath $@).new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Extract the top's final database at each corner. The top's rules extract it too, for its
# views, but only when the views are built, and they are never run from here.
$(FLAT_TOP_SPEF)_fast.spef: $(FLAT_TOP_STAMP) flow/lib/extract.tcl
	$(HAWFINCH_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=flat_extract \
	  SESSION_ODB=6_final.odb WORK_HOME=$(abspath $(FLAT_WORK)) RESULTS_DIR=$(abspath $(FLAT_TOP_RESULTS)) \
	  OBJECTS_DIR=$(abspath $(FLAT_WORK))/hawfinch LOG_DIR=$(abspath $(FLAT_WORK))/logs \
	  REPORTS_DIR=$(abspath $(FLAT_WORK))/reports NUM_CORES=$(FLAT_THREADS)
	test -s $(FLAT_TOP_SPEF)_slow.spef
	test -s $@

.PHONY: flat-extract
flat-extract: $(FLAT_TOP_SPEF)_fast.spef

# Libraries of each corner, without the partition's view, since its netlist is read instead
FLAT_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib
FLAT_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(1)_c2_bm_bist_$(2).lib
FLAT_LIBS_slow = $(call FLAT_CELL_LIB,slow_1p08V_125C) $(call FLAT_SRAM_LIB,1P_256x64,slow_1p08V_125C) \
  $(call FLAT_SRAM_LIB,2P_256x32,slow_1p08V_125C)
FLAT_LIBS_fast = $(call FLAT_CELL_LIB,fast_1p32V_m40C) $(call FLAT_SRAM_LIB,1P_256x64,fast_1p32V_m55C) \
  $(call FLAT_SRAM_LIB,2P_256x32,fast_1p32V_m55C)
FLAT_RUNS = $(foreach mode,$(HAWFINCH_MODES),$(mode).slow $(mode).fast)

# Parasitics as sta can read them against the final netlists. The netlists leave out the
# antenna diodes, so sta drops every resistor on a diode's pin, and a net whose route passes
# through a diode falls apart there. The script turns those pins into inner nodes that carry
# the diode's input capacitance from the corner's Liberty.
FLAT_SPEF = $(FLAT_WORK)/spef
FLAT_SPEF_FIX = python3 scripts/spef_physical_cells.py --netlist $(1) --liberty $(firstword $(FLAT_LIBS_$(2))) \
  --report $(basename $(3))_pins.txt $(4) $(3)

$(FLAT_SPEF)/hawfinch_%.spef: $(FLAT_TOP_SPEF)_fast.spef scripts/spef_physical_cells.py
	mkdir -p $(@D)
	$(call FLAT_SPEF_FIX,$(FLAT_TOP_RESULTS)/6_final.v,$*,$@,$(FLAT_TOP_SPEF)_$*.spef)

$(FLAT_SPEF)/fold_part_%.spef: $(FOLD_PART_FINAL_SPEF) scripts/spef_physical_cells.py
	mkdir -p $(@D)
	$(call FLAT_SPEF_FIX,$(FLAT_PART_RESULTS)/6_final.v,$*,$@,$(FLAT_PART_SPEF)_$*.spef)

FLAT_SPEF_FILES = $(foreach corner,slow fast,$(FLAT_SPEF)/hawfinch_$(corner).spef $(FLAT_SPEF)/fold_part_$(corner).spef)

# Setup at slow and hold at fast in every mode of the top, each in a session of its own
FLAT_TIME = FLAT_CORNER=$(2) FLAT_MODE=$(1) FLAT_SDC=constraints/hawfinch_$(1).sdc \
  FLAT_TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v FLAT_PART_NETLIST=$(FLAT_PART_RESULTS)/6_final.v \
  FLAT_TOP_SPEF=$(FLAT_SPEF)/hawfinch_$(2).spef FLAT_PART_SPEF=$(3) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
  FLAT_REPORT=$(FLAT_WORK)/reports/$(4).txt \
  sta -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(FLAT_WORK)/logs/$(4).log 2>&1

$(FLAT_WORK)/reports/%.txt: $(FLAT_SPEF_FILES) scripts/flat_timing.tcl $(HAWFINCH_SDC)
	mkdir -p $(@D) $(FLAT_WORK)/logs
	rm -f $@
	$(call FLAT_TIME,$(basename $*),$(subst .,,$(suffix $*)),$(FLAT_SPEF)/fold_part_$(subst .,,$(suffix $*)).spef,$*) || true
	tail -3 $(FLAT_WORK)/logs/$*.log

.PHONY: flat-timing flat-timing-fails
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_WORK)/reports/$(run).txt)
	@grep -h '^flat_timing: [A-Z]' $(foreach run,$(FLAT_RUNS),$(FLAT_WORK)/logs/$(run).log) | tee $(FLAT_WORK)/summary.txt
	@test $$(grep -c '^flat_timing: PASS' $(FLAT_WORK)/summary.txt) -eq $(words $(FLAT_RUNS)) || \
	  { echo "flat-timing: FAIL"; exit 1; }
	@echo "flat-timing: PASS, $(words $(FLAT_RUNS)) runs"

# The check must fail when the partitions carry no parasitics, and when a net's parasitics
# break at a diode's pin
flat-timing-fails: $(FLAT_SPEF)/hawfinch_slow.spef flat-timing-partial-fails
	mkdir -p $(FLAT_WORK)/logs
	@if $(call FLAT_TIME,acq,slow,tests/cases/flat_timing_no_nets.spef,bad_spef); then \
	  echo "flat-timing-fails: FAIL, a partition without parasitics passed"; exit 1; \
	elif grep '^flat_timing: FAIL .* have no parasitics' $(FLAT_WORK)/logs/bad_spef.log; then \
	  echo "flat-timing-fails: PASS, the run without the partition's parasitics failed on them"; \
	else echo "flat-timing-fails: FAIL, the run failed for another reason"; tail -3 $(FLAT_WORK)/logs/bad_spef.log; exit 1; fi

# A small top with two partitions and a diode on a route at each level: read as written, two
# drivers keep only part of their parasitics, and with the diode pins turned into nodes none does
FLAT_CASE = tests/cases/flat_partial
FLAT_CASE_WORK = $(FLAT_WORK)/partial_case
FLAT_CASE_TIME = FLAT_CORNER=slow FLAT_MODE=$(2) FLAT_SDC=$(FLAT_CASE).sdc FLAT_TOP_DESIGN=flat_top \
  FLAT_PART_DESIGN=flat_part FLAT_PARTITIONS="u_p0 u_p1" FLAT_TOP_NETLIST=$(FLAT_CASE)_top.v \
  FLAT_PART_NETLIST=$(FLAT_CASE)_part.v FLAT_TOP_SPEF=$(1)_top.spef FLAT_PART_SPEF=$(1)_part.spef \
  FLAT_LIBS="$(call FLAT_CELL_LIB,slow_1p08V_125C)" FLAT_REPORT=$(FLAT_CASE_WORK)/$(2).txt \
  sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > $(FLAT_CASE_WORK)/$(2).log 2>&1

.PHONY: flat-timing-partial-fails
flat-timing-partial-fails:
	mkdir -p $(FLAT_CASE_WORK)
	@if $(call FLAT_CASE_TIME,$(FLAT_CASE),raw); then \
	  echo "flat-timing-partial-fails: FAIL, the case with broken nets passed"; exit 1; \
	elif grep '^flat_timing: FAIL 2 drivers with loads have partial parasitics' $(FLAT_CASE_WORK)/raw.log; then \
	  grep '^flat_timing: partial' $(FLAT_CASE_WORK)/raw.log; \
	else echo "flat-timing-partial-fails: FAIL, the case failed for another reason"; tail -3 $(FLAT_CASE_WORK)/raw.log; exit 1; fi
	$(foreach level,top part,python3 scripts/spef_physical_cells.py --netlist $(FLAT_CASE)_$(level).v \
	  --liberty $(call FLAT_CELL_LIB,slow_1p08V_125C) $(FLAT_CASE)_$(level).spef $(FLAT_CASE_WORK)/fixed_$(level).spef &&) true
	@if $(call FLAT_CASE_TIME,$(FLAT_CASE_WORK)/fixed,fixed); then \
	  echo "flat-timing-partial-fails: PASS, the case failed on its two broken nets and passed once they were joined"; \
	else echo "flat-timing-partial-fails: FAIL, the case still fails with the diode pins as nodes"; \
	  tail -3 $(FLAT_CASE_WORK)/fixed.log; exit 1; fi
