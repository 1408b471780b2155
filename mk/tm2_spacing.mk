# TopMetal2 space beside wide lines (the kit's rule TM2.bR) on the top's GDS.
# The sign-off's deck leaves this recommended rule out, and the kit's own form
# of it flags nothing here, so scripts/tm2_wide_spacing.drc judges it.

TM2_SPACING_WORK ?= $(BUILD)/tm2_spacing
TM2_SPACING_GDS ?= $(BUILD)/hawfinch/results/6_final.gds
TM2_SPACING_TOP ?= hawfinch
TM2_SPACING_TIMEOUT ?= 1800
TM2_SPACING_PYTHON ?= $(or $(PYTHON_EXE),python3)
TM2_SPACING_DECK := scripts/tm2_wide_spacing.drc
TM2_SPACING_LOG = $(TM2_SPACING_WORK)/$(TM2_SPACING_TOP).log
TM2_SPACING_REPORT = $(TM2_SPACING_WORK)/$(TM2_SPACING_TOP).lyrdb

.PHONY: tm2-spacing tm2-spacing-fails
tm2-spacing tm2-spacing-fails: SHELL := /bin/bash

# Run the deck and judge its summary, which must agree with the report's items
tm2-spacing:
	@test -s $(TM2_SPACING_GDS) || { echo "tm2-spacing: FAIL, $(TM2_SPACING_GDS) is missing"; exit 1; }
	@mkdir -p $(TM2_SPACING_WORK)
	@rm -f $(TM2_SPACING_LOG) $(TM2_SPACING_REPORT)
	@set -o pipefail; SECONDS=0; \
	timeout $(TM2_SPACING_TIMEOUT) klayout -b -r $(TM2_SPACING_DECK) -rd input=$(abspath $(TM2_SPACING_GDS)) \
	  -rd topcell=$(TM2_SPACING_TOP) -rd report=$(abspath $(TM2_SPACING_REPORT)) 2>&1 | tee $(TM2_SPACING_LOG) \
	  || { echo "tm2-spacing: FAIL, klayout stopped after $$SECONDS s"; exit 1; }; \
	echo "tm2-spacing: deck finished in $$SECONDS s on $(TM2_SPACING_GDS), top cell $(TM2_SPACING_TOP)"
	@line=$$(grep '^tm2_wide_spacing: [0-9]* TopMetal2 polygons, [0-9]* wide parts, [0-9]* TM2.bR markers' $(TM2_SPACING_LOG)) \
	  || { echo "tm2-spacing: FAIL, the deck printed no summary"; exit 1; }; \
	count=$$(echo "$$line" | sed 's/.* \([0-9][0-9]*\) TM2.bR markers.*/\1/'); \
	items=$$(grep -c '<item>' $(TM2_SPACING_REPORT)) || items=0; \
	test -s $(TM2_SPACING_REPORT) || { echo "tm2-spacing: FAIL, no report"; exit 1; }; \
	if [ "$$items" != "$$count" ]; then echo "tm2-spacing: FAIL, the summary counts $$count markers and the report holds $$items"; exit 1; fi; \
	if [ "$$count" != 0 ]; then echo "tm2-spacing: FAIL, $$count TM2.bR markers in $(TM2_SPACING_TOP)"; exit 1; fi; \
	echo "tm2-spacing: PASS, no TM2.bR marker in $(TM2_SPACING_TOP)"

# Three pairs of 10 um lines (tests/cases/tm2_wide_spacing.py): only the one 4 um apart over
# 100 um must be flagged, once and at its gap's centre, and the kit's form must flag none
tm2-spacing-fails:
	@mkdir -p $(TM2_SPACING_WORK)
	$(TM2_SPACING_PYTHON) tests/cases/tm2_wide_spacing.py --out $(TM2_SPACING_WORK)/tm2_bad.gds --top tm2_bad
	@set -o pipefail; log=$(TM2_SPACING_WORK)/tm2_bad.check.log; \
	if $(MAKE) --no-print-directory tm2-spacing TM2_SPACING_GDS=$(TM2_SPACING_WORK)/tm2_bad.gds TM2_SPACING_TOP=tm2_bad \
	  2>&1 | tee $$log; then echo "tm2-spacing-fails: FAIL, the pair 4 um apart passed"; exit 1; fi; \
	grep -q '^tm2-spacing: FAIL, 1 TM2.bR markers in tm2_bad$$' $$log \
	  || { echo "tm2-spacing-fails: FAIL, the check did not fail on exactly one marker"; exit 1; }; \
	grep -q '^tm2_wide_spacing: marker at (12.00, 50.00)$$' $$log \
	  || { echo "tm2-spacing-fails: FAIL, the marker is not in the gap of the pair 4 um apart"; exit 1; }; \
	grep -q ', 0 in the kit.s form$$' $$log \
	  || { echo "tm2-spacing-fails: FAIL, the kit's form of the rule flagged the case"; exit 1; }; \
	echo "tm2-spacing-fails: PASS, one marker at the pair 4 um apart over 100 um, none at 5 um or over 40 um"
