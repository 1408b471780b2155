# Four-state power cycle and memory BIST on the final netlists

HAWFINCH_NETLIST ?= build/hawfinch/results/6_final.v
FOLD_PART_NETLIST ?= build/fold_part/results/6_final.v
FOUR_STATE_WORK ?= $(BUILD)/four_state
FOUR_STATE_TIMEOUT ?= 1200
BIST_STUCK_SRAMS ?= 5 fifo

FOUR_STATE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOUR_STATE_MODELS := $(FOUR_STATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(FOUR_STATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(addprefix $(FOUR_STATE_KIT)/sg13g2_sram/verilog/, RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
FOUR_STATE_VVP = timeout $(FOUR_STATE_TIMEOUT) vvp -n $(FOUR_STATE_WORK)/four_state.vvp \
  +expect=$(FOUR_STATE_WORK)/expect.hex

.PHONY: four-state four-state-fails bist-netlist bist-netlist-fails
four-state four-state-fails bist-netlist bist-netlist-fails: SHELL := /bin/bash

# Wrapped netlists, power-off model and checks
$(FOUR_STATE_WORK)/fs_top.vh: $(HAWFINCH_NETLIST) $(FOLD_PART_NETLIST) scripts/four_state_prep.py \
  tests/cases/four_state_unreset.txt
	python3 scripts/four_state_prep.py --top $(HAWFINCH_NETLIST) --part $(FOLD_PART_NETLIST) \
	  --kit $(FOUR_STATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  --exempt tests/cases/four_state_unreset.txt --out $(FOUR_STATE_WORK)

$(FOUR_STATE_WORK)/expect.hex: scripts/four_state_expect.py model/hawfinch_model.py \
  tests/cases/power_writes.hex tests/cases/power_events.hex tests/cases/params.hex
	python3 scripts/four_state_expect.py --out $@

# Icarus does not support some of the kit's specify paths, and its notes on them stay in the log
$(FOUR_STATE_WORK)/four_state.vvp: $(FOUR_STATE_WORK)/fs_top.vh tests/netlist/four_state_tb.sv
	@echo "four-state: compiling, messages in $(FOUR_STATE_WORK)/compile.log"
	iverilog -g2012 -DFUNCTIONAL -o $@ -s four_state_tb -I $(FOUR_STATE_WORK) tests/netlist/four_state_tb.sv \
	  $(addprefix $(FOUR_STATE_WORK)/, fs_cells.v hawfinch.v fold_part.v) $(FOUR_STATE_MODELS) \
	  > $(FOUR_STATE_WORK)/compile.log 2>&1 || { grep -v "sorry: ifnone" $(FOUR_STATE_WORK)/compile.log; exit 1; }

four-state: $(FOUR_STATE_WORK)/four_state.vvp $(FOUR_STATE_WORK)/expect.hex
	@echo "four-state: power cycle on $(HAWFINCH_NETLIST) and $(FOLD_PART_NETLIST)"
	@set -o pipefail; SECONDS=0; \
	$(FOUR_STATE_VVP) +run=power 2>&1 | tee $(FOUR_STATE_WORK)/power.log || \
	  { echo "four-state: FAIL after $$SECONDS s"; exit 1; }; \
	grep -q "^four_state: power PASS" $(FOUR_STATE_WORK)/power.log || \
	  { echo "four-state: FAIL, the run did not reach its end"; exit 1; }; \
	echo "four-state: PASS ($$SECONDS s)"

# The clamps are forced open once the partitions are off, and the unknowns must be caught
four-state-fails: $(FOUR_STATE_WORK)/four_state.vvp $(FOUR_STATE_WORK)/expect.hex
	@echo "four-state-fails: clamps forced open after the power-good loss, the run must fail"
	@set -o pipefail; SECONDS=0; log=$(FOUR_STATE_WORK)/power_clamp_open.log; \
	if $(FOUR_STATE_VVP) +run=power +bad=clamp_open 2>&1 | tee $$log; then \
	  echo "four-state-fails: FAIL, the run passed with the clamps open"; exit 1; fi; \
	grep -Eq "unknowns reached [1-9][0-9]* top storage bits" $$log || \
	  { echo "four-state-fails: FAIL, the run did not fail on unknown top storage"; exit 1; }; \
	echo "four-state-fails: PASS, $$(grep -Eo "unknowns reached .*" $$log) ($$SECONDS s)"

bist-netlist: $(FOUR_STATE_WORK)/four_state.vvp
	@echo "bist-netlist: memory BIST on $(HAWFINCH_NETLIST) and $(FOLD_PART_NETLIST)"
	@set -o pipefail; SECONDS=0; \
	$(FOUR_STATE_VVP) +run=bist 2>&1 | tee $(FOUR_STATE_WORK)/bist.log || \
	  { echo "bist-netlist: FAIL after $$SECONDS s"; exit 1; }; \
	grep -q "^four_state: bist PASS" $(FOUR_STATE_WORK)/bist.log || \
	  { echo "bist-netlist: FAIL, the run did not reach its end"; exit 1; }; \
	echo "bist-netlist: PASS ($$SECONDS s)"

# One read data bit held at 0 in each SRAM of the list in turn, which BIST must report alone
bist-netlist-fails: $(FOUR_STATE_WORK)/four_state.vvp
	@set -o pipefail; for sram in $(BIST_STUCK_SRAMS); do \
	  echo "bist-netlist-fails: SRAM $$sram with a stuck read data bit, BIST must report it alone"; \
	  SECONDS=0; log=$(FOUR_STATE_WORK)/bist_stuck_$$sram.log; \
	  if $(FOUR_STATE_VVP) +run=bist +stuck_sram=$$sram 2>&1 | tee $$log; then \
	    echo "bist-netlist-fails: FAIL, BIST passed with a stuck bit"; exit 1; fi; \
	  held=$$(sed -n 's/.*holding bit [0-9]* of the read data of \(.*\) at 0$$/\1/p' $$log); \
	  failing=$$(sed -n 's/^four_state: bist failing SRAMs: //p' $$log); \
	  if [ -z "$$held" ] || [ "$$failing" != "$$held" ]; then \
	    echo "bist-netlist-fails: FAIL, stuck bit in '$$held', BIST reports '$$failing'"; exit 1; fi; \
	  echo "bist-netlist-fails: $$held reported alone ($$SECONDS s)"; \
	done; \
	echo "bist-netlist-fails: PASS"
