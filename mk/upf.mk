# Power intent read against the netlists

UPF_WORK ?= $(BUILD)/upf
UPF_FOLD_PART_ODB ?= $(FOLD_PART_RESULTS)/3_3_place_gp.odb
UPF_HAWFINCH_ODB ?= $(HAWFINCH_RESULTS)/1_synth.odb

# Read one UPF file in OpenROAD against a database, and show the reader's lines from its log
UPF_READ = mkdir -p $(UPF_WORK) && UPF_FILE=$(1) UPF_ODB=$(2) UPF_WRITE=$(UPF_WORK)/$(3)_openroad.upf \
  openroad -no_init -no_splash -threads 1 -exit scripts/upf_read.tcl > $(UPF_WORK)/$(3).log 2>&1; \
  status=$$?; grep '^upf_read' $(UPF_WORK)/$(3).log || tail -5 $(UPF_WORK)/$(3).log

.PHONY: upf-check upf-check-final upf-check-fails

# The placed partition carries its supply pins. The synthesized top has none yet, so its own
# supply ports are checked within the file there and against the pins in upf-check-final.
upf-check: $(UPF_FOLD_PART_ODB) $(UPF_HAWFINCH_ODB)
	@echo "upf-check: isolation list of hawfinch.upf against the RTL"
	@python3 scripts/upf_isolation.py --check upf/hawfinch.upf
	@echo "upf-check: fold_part.upf against $(UPF_FOLD_PART_ODB)"
	@$(call UPF_READ,upf/fold_part.upf,$(UPF_FOLD_PART_ODB),fold_part); exit $$status
	@echo "upf-check: hawfinch.upf against $(UPF_HAWFINCH_ODB)"
	@$(call UPF_READ,upf/hawfinch.upf,$(UPF_HAWFINCH_ODB),hawfinch); exit $$status
	@echo "upf-check: PASS, both levels"

upf-check-final:
	@echo "upf-check-final: both levels against their final databases"
	@python3 scripts/upf_isolation.py --check upf/hawfinch.upf
	@test -s $(FOLD_PART_RESULTS)/6_final.odb && test -s $(HAWFINCH_RESULTS)/6_final.odb || \
	  { echo "upf-check-final: FAIL, a final database is missing"; exit 1; }
	@$(call UPF_READ,upf/fold_part.upf,$(FOLD_PART_RESULTS)/6_final.odb,fold_part_final); exit $$status
	@$(call UPF_READ,upf/hawfinch.upf,$(HAWFINCH_RESULTS)/6_final.odb,hawfinch_final); exit $$status
	@echo "upf-check-final: PASS, both levels"

# Each bad name must be reported: an element, a supply net, a domain and a signal in the top's
# file, and in the partition's a supply port that matches none of its supply pins
UPF_BAD_NAMES := u_fold4 VDD_AQC PD_AQC u_pwr_ctl/clamp_x

# Each bad clamp must be reported: the clamp value, an input hold named as a clamp, a cell whose
# enable is not the isolation signal, and the two partition outputs left without a named cell
UPF_BAD_CLAMPS := 'iso_acq_out clamps to 1 with low sense' \
  'iso_acq_out names g_part\[0\]/u_hold/g_bit\[5\]/u_and, whose input A comes from .*, not from an output of PD_ACQ' \
  'iso_acq_scan names g_part\[0\]/u_scan_clamp/g_bit\[0\]/u_and, which has 0 inputs on test_mode' \
  'output u_fold0/res_busy of PD_ACQ reaches .* without a named isolation cell' \
  'output u_fold0/scan_out\[0\] of PD_ACQ reaches .* without a named isolation cell'

upf-check-fails: $(UPF_FOLD_PART_ODB) $(UPF_HAWFINCH_ODB)
	@echo "upf-check-fails: tests/cases/upf_bad_names.upf against $(UPF_HAWFINCH_ODB), the read must fail"
	@$(call UPF_READ,tests/cases/upf_bad_names.upf,$(UPF_HAWFINCH_ODB),bad_names); \
	if [ $$status -eq 0 ]; then echo "upf-check-fails: FAIL, the bad names passed"; exit 1; fi; \
	for name in $(UPF_BAD_NAMES); do \
	  grep -q "^upf_read: MISS .* $$name[ ,]" $(UPF_WORK)/bad_names.log || \
	    { echo "upf-check-fails: FAIL, $$name was not reported"; exit 1; }; \
	done
	@echo "upf-check-fails: tests/cases/upf_bad_supply.upf against $(UPF_FOLD_PART_ODB), the read must fail"
	@$(call UPF_READ,tests/cases/upf_bad_supply.upf,$(UPF_FOLD_PART_ODB),bad_supply); \
	if [ $$status -eq 0 ]; then echo "upf-check-fails: FAIL, the bad supply port passed"; exit 1; fi; \
	grep -q "^upf_read: MISS .* supply port VDD_AQC matches no supply pin" $(UPF_WORK)/bad_supply.log || \
	  { echo "upf-check-fails: FAIL, VDD_AQC was not reported against the supply pins"; exit 1; }
	@echo "upf-check-fails: tests/cases/upf_no_isolation.upf against $(UPF_HAWFINCH_ODB), the read must fail"
	@$(call UPF_READ,tests/cases/upf_no_isolation.upf,$(UPF_HAWFINCH_ODB),no_isolation); \
	if [ $$status -eq 0 ]; then echo "upf-check-fails: FAIL, the file without isolation passed"; exit 1; fi; \
	grep -q "^upf_read: MISS .* power domain PD_ACQ is off in .*, and no isolation strategy applies to its outputs" \
	  $(UPF_WORK)/no_isolation.log || { echo "upf-check-fails: FAIL, the unisolated PD_ACQ was not reported"; exit 1; }
	@echo "upf-check-fails: tests/cases/upf_bad_clamp.upf against $(UPF_HAWFINCH_ODB), the read must fail"
	@$(call UPF_READ,tests/cases/upf_bad_clamp.upf,$(UPF_HAWFINCH_ODB),bad_clamp); \
	if [ $$status -eq 0 ]; then echo "upf-check-fails: FAIL, the bad clamps passed"; exit 1; fi; \
	for pattern in $(UPF_BAD_CLAMPS); do \
	  grep -q "^upf_read: MISS .*$$pattern" $(UPF_WORK)/bad_clamp.log || \
	    { echo "upf-check-fails: FAIL, no MISS line matches '$$pattern'"; exit 1; }; \
	done
	@echo "upf-check-fails: isolation list of tests/cases/upf_bad_clamp.upf against the RTL, the check must fail"
	@if python3 scripts/upf_isolation.py --check tests/cases/upf_bad_clamp.upf; then \
	  echo "upf-check-fails: FAIL, the edited isolation list matched the RTL"; exit 1; fi
	@echo "upf-check-fails: tests/cases/upf_hold_cell.tcl against $(UPF_HAWFINCH_ODB), the read must fail on its delay cell alone"
	@export UPF_ODB_EDIT=tests/cases/upf_hold_cell.tcl; $(call UPF_READ,upf/hawfinch.upf,$(UPF_HAWFINCH_ODB),hold_cell); \
	if [ $$status -eq 0 ]; then echo "upf-check-fails: FAIL, the delay cell before a clamp passed"; exit 1; fi; \
	grep -q "^upf_read: MISS .* names g_part\[0\]/u_clamp/g_bit\[27\]/u_and, whose input A comes from upf_case_hold/X" \
	  $(UPF_WORK)/hold_cell.log && grep -q "^upf_read: MISS .* of PD_ACQ reaches upf_case_hold/A without a named isolation cell" \
	  $(UPF_WORK)/hold_cell.log || { echo "upf-check-fails: FAIL, the delay cell before a clamp was not reported"; exit 1; }; \
	test $$(grep -c "^upf_read: MISS" $(UPF_WORK)/hold_cell.log) = 2 && ! grep -q "^upf_read: MISS .*upf_case_diode" \
	  $(UPF_WORK)/hold_cell.log || { echo "upf-check-fails: FAIL, the read reported more than the delay cell"; exit 1; }
	@echo "upf-check-fails: PASS, the reads failed on $(UPF_BAD_NAMES), VDD_AQC, the unisolated PD_ACQ, each bad clamp and the delay cell"
