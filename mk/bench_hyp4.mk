# Top bench at NUM_HYP = 4

BENCH_HYP4_WORK ?= $(BUILD)/bench_hyp4
BENCH_HYP4_NUM_HYP := 4
BENCH_HYP4_PERIOD_NS := 7.142

# Runs of the top bench, each a group of its tests. Bank 1 of partition 3 fails in bist_bank.
BENCH_HYP4_FAULT_BANK := $(shell expr 3 \* $(BENCH_HYP4_NUM_HYP) + 1)
BENCH_HYP4_RUNS := +test=track_leave+track_leave_late \
  +test=timeout_write+power_redo \
  +test=copy_commit+loop_abort \
  +test=bist_power \
  +test=read_reset \
  +test=bist_bank@+fault_bank=$(BENCH_HYP4_FAULT_BANK)

# Same sources, SRAM models and Verilator options as the sign-off bench
BENCH_HYP4_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hawfinch.json"))["files"]))')
BENCH_HYP4_SRAMS := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
BENCH_HYP4_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module hawfinch_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000

# Kit cells that the RTL instantiates
define BENCH_HYP4_CELLS
// Kit cells of the RTL
module sg13g2_and2_1(output wire X, input wire A, input wire B);
  assign X = A & B;
endmodule
module sg13g2_and3_1(output wire X, input wire A, input wire B, input wire C);
  assign X = A & B & C;
endmodule
module sg13g2_and4_2(output wire X, input wire A, input wire B, input wire C, input wire D);
  assign X = A & B & C & D;
endmodule
module sg13g2_inv_1(output wire Y, input wire A);
  assign Y = ~A;
endmodule
module sg13g2_mux2_1(output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
module sg13g2_nand2_1(output wire Y, input wire A, input wire B);
  assign Y = ~(A & B);
endmodule
module sg13g2_nand3_1(output wire Y, input wire A, input wire B, input wire C);
  assign Y = ~(A & B & C);
endmodule
module sg13g2_or2_1(output wire X, input wire A, input wire B);
  assign X = A | B;
endmodule
module sg13g2_xor2_1(output wire X, input wire A, input wire B);
  assign X = A ^ B;
endmodule
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
endef

# The failing bank, which only this RTL bench can reach
define BENCH_HYP4_FAULT
// Bank fault of the bist_bank run
module bench_bank_fault;
  initial if ($$test$$plusargs("fault_bank")) force hawfinch_tb.dut.u_fold3.gen_hyp[1].u_bank.u_sram.dout = '0;
endmodule

bind hawfinch_tb bench_bank_fault u_bank_fault();
endef

export BENCH_HYP4_CELLS BENCH_HYP4_FAULT

.PHONY: bench-hyp4
bench-hyp4: SHELL := /bin/bash
bench-hyp4:
	@echo "bench-hyp4: the top bench's runs for the repairs at NUM_HYP = $(BENCH_HYP4_NUM_HYP), in $(BENCH_HYP4_WORK)"
	rm -rf $(BENCH_HYP4_WORK)
	mkdir -p $(BENCH_HYP4_WORK)/tests/cases
# Copy the RTL and set NUM_HYP in the copy
	cp -r rtl model $(BENCH_HYP4_WORK)/
	sed -i 's/^\(\s*localparam int NUM_HYP = \)[0-9]*;/\1$(BENCH_HYP4_NUM_HYP);/' $(BENCH_HYP4_WORK)/rtl/hawfinch_pkg.sv
	@grep -q "localparam int NUM_HYP = $(BENCH_HYP4_NUM_HYP);" $(BENCH_HYP4_WORK)/rtl/hawfinch_pkg.sv || \
	  { echo "bench-hyp4: FAIL, NUM_HYP not set in the copy of rtl/hawfinch_pkg.sv"; exit 1; }
# Write the model's cases, which the model sizes from the copy's package
	python3 $(BENCH_HYP4_WORK)/model/gen_cases.py copy_commit loop_abort
# Build the bench on the copy
	echo "$$BENCH_HYP4_CELLS" > $(BENCH_HYP4_WORK)/cells.sv
	echo "$$BENCH_HYP4_FAULT" > $(BENCH_HYP4_WORK)/fault.sv
	@echo "bench-hyp4: building, messages in $(BENCH_HYP4_WORK)/build.log and compile.log"
	$(BENCH_HYP4_VERILATOR) --Mdir $(BENCH_HYP4_WORK)/obj -I$(BENCH_HYP4_WORK)/rtl -Itb $(BENCH_HYP4_SRAMS) \
	  $(BENCH_HYP4_WORK)/cells.sv $(addprefix $(BENCH_HYP4_WORK)/,$(BENCH_HYP4_RTL)) tb/hawfinch_tb.sv \
	  $(BENCH_HYP4_WORK)/fault.sv > $(BENCH_HYP4_WORK)/build.log 2>&1 || { tail -n 20 $(BENCH_HYP4_WORK)/build.log; exit 1; }
	$(MAKE) -s -C $(BENCH_HYP4_WORK)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(BENCH_HYP4_WORK)/compile.log 2>&1 || { tail -n 20 $(BENCH_HYP4_WORK)/compile.log; exit 1; }
# Run each group from the copy, which holds its own cases
	@failed=0; \
	for run in $(BENCH_HYP4_RUNS); do \
	  args="$${run//@/ }"; log=$(BENCH_HYP4_WORK)/run.$${run%%@*}.log; log=$${log//+test=/}; start=$$EPOCHREALTIME; \
	  echo "bench-hyp4: running $$args"; \
	  ( cd $(BENCH_HYP4_WORK) && prlimit --fsize=50000000 --core=0 --stack=1000000000 obj/bench +verilator+seed+1 \
	    $$args +period_ns=$(BENCH_HYP4_PERIOD_NS) ) > $$log 2>&1; \
	  if ! grep -q "start, .*, NUM_HYP $(BENCH_HYP4_NUM_HYP)$$" $$log; then \
	    echo "bench-hyp4: FAIL $$args: the run did not start at NUM_HYP = $(BENCH_HYP4_NUM_HYP), see $$log"; \
	    failed=$$((failed + 1)); \
	  elif [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench-hyp4: PASS $$args ($$(printf '%.1f' $$(bc <<< "$$EPOCHREALTIME - $$start")) s)"; \
	  else \
	    echo "bench-hyp4: FAIL $$args: $$(grep -m 1 'BENCH FAIL' $$log || echo "no BENCH PASS, see $$log")"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-hyp4: FAIL, $$failed of $(words $(BENCH_HYP4_RUNS)) runs failed"; exit 1; fi; \
	echo "bench-hyp4: PASS, all $(words $(BENCH_HYP4_RUNS)) runs passed"
