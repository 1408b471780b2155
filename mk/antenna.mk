# Strict antenna check on the GDS

ANTENNA_WORK ?= $(BUILD)/antenna
ANTENNA_GDS ?= $(BUILD)/hawfinch/results/6_final.gds
ANTENNA_TOP ?= hawfinch
ANTENNA_THREADS ?= 2
ANTENNA_TIMEOUT ?= 10800
ANTENNA_MAX_RATIO ?= 220
ANTENNA_MAX_VIA_RATIO ?= 22
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)

ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA_WORK)/strict.drc
ANTENNA_REPORT = $(ANTENNA_WORK)/$(ANTENNA_TOP).lyrdb
ANTENNA_LOG = $(ANTENNA_WORK)/$(ANTENNA_TOP).log

.PHONY: antenna antenna-fails
antenna antenna-fails: SHELL := /bin/bash

# Build the stricter deck from the kit's own. A diode then protects a gate only on the layers
# that already join it, and every gate is judged against the limits without a diode.
# Each edit must match exactly one line, or the kit's deck has changed and the copy is not trusted.
$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.new
	@for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area' \
	  "script_dir = '$(ANTENNA_KIT_DECKS)'"; do \
	  count=$$(grep -cF "$$edit" $@.new); \
	  if [ "$$count" != 1 ]; then echo "antenna: FAIL, the edit \"$$edit\" is in $$count lines of the deck"; exit 1; fi; \
	done
	@changed=$$(diff $< $@.new | grep -c '^>'); \
	if [ "$$changed" != 4 ]; then echo "antenna: FAIL, $$changed lines of the kit's deck changed, not 4"; exit 1; fi
	mv $@.new $@
	@echo "antenna: strict deck written to $@, all four edits applied"

# Run the deck on the top's GDS and judge its report
antenna: $(ANTENNA_DECK)
	@test -s $(ANTENNA_GDS) || { echo "antenna: FAIL, $(ANTENNA_GDS) is missing"; exit 1; }
	@echo "antenna: $(ANTENNA_GDS), top cell $(ANTENNA_TOP), log in $(ANTENNA_LOG)"
	@rm -f $(ANTENNA_REPORT)
	@set -o pipefail; SECONDS=0; \
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_REPORT)) -rd threads=$(ANTENNA_THREADS) \
	  2>&1 | tee $(ANTENNA_LOG) || { echo "antenna: FAIL, klayout stopped after $$SECONDS s"; exit 1; }; \
	echo "antenna: deck finished in $$SECONDS s"
	python3 scripts/antenna_check.py $(ANTENNA_REPORT) --max-ratio $(ANTENNA_MAX_RATIO) \
	  --max-via-ratio $(ANTENNA_MAX_VIA_RATIO)

# Three gates on 400 um wires. The bare one and the one whose diode joins only on Metal3 must
# be flagged (two gates each), and the one with its diode on Metal2 must not.
antenna-fails: $(ANTENNA_DECK)
	mkdir -p $(ANTENNA_WORK)
	$(ANTENNA_PYTHON) tests/cases/antenna_long_wire.py \
	  --kit-gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --out $(ANTENNA_WORK)/antenna_bad.gds --top antenna_bad
	@set -o pipefail; log=$(ANTENNA_WORK)/antenna_bad.check.log; \
	if $(MAKE) --no-print-directory antenna ANTENNA_GDS=$(ANTENNA_WORK)/antenna_bad.gds ANTENNA_TOP=antenna_bad \
	  2>&1 | grep --line-buffered -v 'Memory Usage' | tee $$log; then \
	  echo "antenna-fails: FAIL, the long wires passed"; exit 1; fi; \
	grep -q '^antenna_check: FAIL, 4 gates over the ratio limit and 0 other' $$log || \
	  { echo "antenna-fails: FAIL, the check did not fail on exactly the four gates"; exit 1; }; \
	echo "antenna-fails: PASS, the bare wire and the wire with its diode on Metal3 were flagged"
