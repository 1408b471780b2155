# Four-state power sequences and memory BIST on the final netlists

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

# Sequences, each with its bad input and the message that must catch it
FOUR_STATE_RUNS := turnover track dwell timeout
FOUR_STATE_TARGETS := $(addprefix four-state-,$(FOUR_STATE_RUNS))
FOUR_STATE_WHAT_turnover := power-good lost in a turnover
FOUR_STATE_WHAT_track := power-down on entry to tracking, tracking with VDD_ACQ off, power-up
FOUR_STATE_WHAT_dwell := power-good lost in a dwell, recovery
FOUR_STATE_WHAT_timeout := power-good that never comes, time-out, later power-up
FOUR_STATE_BAD_turnover := clamp_open
FOUR_STATE_BAD_track := clamp_open
FOUR_STATE_BAD_dwell := clear_skipped
FOUR_STATE_BAD_timeout := clamp_open
FOUR_STATE_CATCH_clamp_open := unknowns reached [1-9][0-9]* top storage bits
FOUR_STATE_CATCH_clear_skipped := clear pass left [1-9][0-9]* of

.PHONY: four-state four-state-fails $(FOUR_STATE_TARGETS) $(addsuffix -fails,$(FOUR_STATE_TARGETS))
.PHONY: four-state-clocks-fails bist-netlist bist-netlist-fails four-state-cases
four-state four-state-fails $(FOUR_STATE_TARGETS) $(addsuffix -fails,$(FOUR_STATE_TARGETS)) \
  four-state-clocks-fails bist-netlist bist-netlist-fails: SHELL := /bin/bash

# Wrapped netlists, power-off model and checks. The files are one grouped target, so that a work
# folder that lacks any of them (a copy that leaves out large built files) writes them all again.
FOUR_STATE_PREP := $(addprefix $(FOUR_STATE_WORK)/,fs_top.vh fs_partitions.vh fs_clamps.vh fs_srams.vh \
  fs_cells.v hawfinch.v fold_part.v)
$(FOUR_STATE_PREP) &: $(HAWFINCH_NETLIST) $(FOLD_PART_NETLIST) scripts/four_state_prep.py \
  tests/cases/four_state_unreset.txt
	python3 scripts/four_state_prep.py --top $(HAWFINCH_NETLIST) --part $(FOLD_PART_NETLIST) \
	  --kit $(FOUR_STATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  --exempt tests/cases/four_state_unreset.txt --out $(FOUR_STATE_WORK)

$(FOUR_STATE_WORK)/expect.hex: scripts/four_state_expect.py model/hawfinch_model.py \
  tests/cases/power_writes.hex tests/cases/power_events.hex tests/cases/params.hex
	python3 scripts/four_state_expect.py --out $@

# Icarus does not support some of the kit's specify paths, and its notes on them stay in the log
$(FOUR_STATE_WORK)/four_state.vvp: $(FOUR_STATE_PREP) tests/netlist/four_state_tb.sv
	@echo "four-state: compiling, messages in $(FOUR_STATE_WORK)/compile.log"
	iverilog -g2012 -DFUNCTIONAL -o $@ -s four_state_tb -I $(FOUR_STATE_WORK) tests/netlist/four_state_tb.sv \
	  $(addprefix $(FOUR_STATE_WORK)/, fs_cells.v hawfinch.v fold_part.v) $(FOUR_STATE_MODELS) \
	  > $(FOUR_STATE_WORK)/compile.log 2>&1 || { grep -v "sorry: ifnone" $(FOUR_STATE_WORK)/compile.log; exit 1; }

# The case files of the track, dwell and timeout runs, from the model
four-state-cases:
	python3 scripts/four_state_cases.py

four-state: $(FOUR_STATE_TARGETS)
four-state-fails: $(addsuffix -fails,$(FOUR_STATE_TARGETS))

$(FOUR_STATE_TARGETS): four-state-%: $(FOUR_STATE_WORK)/four_state.vvp $(FOUR_STATE_WORK)/expect.hex
	@echo "four-state-$*: $(FOUR_STATE_WHAT_$*), on $(HAWFINCH_NETLIST) and $(FOLD_PART_NETLIST)"
	@set -o pipefail; SECONDS=0; log=$(FOUR_STATE_WORK)/$*.log; \
	$(FOUR_STATE_VVP) +run=$* 2>&1 | tee $$log || { echo "four-state-$*: FAIL after $$SECONDS s"; exit 1; }; \
	grep -q "^four_state: $* PASS" $$log || { echo "four-state-$*: FAIL, the run did not reach its end"; exit 1; }; \
	echo "four-state-$*: PASS, $$(sed -n 's/^four_state: FIGURE core_cycles //p' $$log) core cycles ($$SECONDS s)"

$(addsuffix -fails,$(FOUR_STATE_TARGETS)): four-state-%-fails: $(FOUR_STATE_WORK)/four_state.vvp \
  $(FOUR_STATE_WORK)/expect.hex
	@echo "four-state-$*-fails: $(FOUR_STATE_WHAT_$*) with $(FOUR_STATE_BAD_$*), the run must fail"
	@set -o pipefail; SECONDS=0; log=$(FOUR_STATE_WORK)/$*_$(FOUR_STATE_BAD_$*).log; \
	if $(FOUR_STATE_VVP) +run=$* +bad=$(FOUR_STATE_BAD_$*) 2>&1 | tee $$log; then \
	  echo "four-state-$*-fails: FAIL, the run passed with $(FOUR_STATE_BAD_$*)"; exit 1; fi; \
	grep -Eq "$(FOUR_STATE_CATCH_$(FOUR_STATE_BAD_$*))" $$log || \
	  { echo "four-state-$*-fails: FAIL, the run did not fail on $(FOUR_STATE_BAD_$*)"; exit 1; }; \
	echo "four-state-$*-fails: PASS, $$(grep -Eo "$(FOUR_STATE_CATCH_$(FOUR_STATE_BAD_$*)).*" $$log) ($$SECONDS s)"

# Unknown ev_valid and hsel for a cycle after reset must be caught by the clk_ro and hclk checks
four-state-clocks-fails: $(FOUR_STATE_WORK)/four_state.vvp
	@echo "four-state-clocks-fails: ev_valid and hsel unknown for a cycle, the run must fail at clk_ro and hclk"
	@set -o pipefail; SECONDS=0; log=$(FOUR_STATE_WORK)/dwell_inputs_x.log; \
	if $(FOUR_STATE_VVP) +run=dwell +bad=inputs_x 2>&1 | tee $$log; then \
	  echo "four-state-clocks-fails: FAIL, the run passed with unknown inputs"; exit 1; fi; \
	for clock in clk_ro hclk; do grep -q "^four_state: unknown in .* ($$clock)$$" $$log || \
	  { echo "four-state-clocks-fails: FAIL, no unknown storage found at $$clock edges"; exit 1; }; done; \
	grep -Eq "unknowns reached [1-9][0-9]* top storage bits" $$log || \
	  { echo "four-state-clocks-fails: FAIL, the run did not fail on unknown top storage"; exit 1; }; \
	echo "four-state-clocks-fails: PASS, $$(grep -c "^four_state: unknown in .* (clk_ro)$$" $$log) clk_ro and \
	$$(grep -c "^four_state: unknown in .* (hclk)$$" $$log) hclk storage bits named ($$SECONDS s)"

bist-netlist: $(FOUR_STATE_WORK)/four_state.vvp
	@echo "bist-netlist: memory BIST and its interlocks on $(HAWFINCH_NETLIST) and $(FOLD_PART_NETLIST)"
	@set -o pipefail; SECONDS=0; log=$(FOUR_STATE_WORK)/bist.log; \
	$(FOUR_STATE_VVP) +run=bist 2>&1 | tee $$log || { echo "bist-netlist: FAIL after $$SECONDS s"; exit 1; }; \
	grep -q "^four_state: bist PASS" $$log || { echo "bist-netlist: FAIL, the run did not reach its end"; exit 1; }; \
	echo "bist-netlist: PASS, $$(sed -n 's/^four_state: FIGURE core_cycles //p' $$log) core cycles ($$SECONDS s)"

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
