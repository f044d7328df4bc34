# simulations of the final netlist, and the bench at TAPS = 32 on the RTL
SIM_DIR ?= build/sims
SIM_NETLIST ?= $(RESULTS)/6_final.v
SIM_ODB ?= $(RESULTS)/6_final.odb
SIM_TIMEOUT = 1800
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATE_SIM = iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1 $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

OWN_CHECKS += sim-scan sim-reset sim-taps32

.PHONY: sim-chains sim-scan sim-reset sim-scan-fault sim-reset-fault sim-taps32

# scan chains traced in the final database: length and inversions of each, and the order of their flops
sim-chains:
	@test -f $(SIM_ODB) || { echo "FAIL sim-chains: no database $(SIM_ODB)"; exit 1; }
	mkdir -p $(SIM_DIR)
	CHAINS_ODB=$(SIM_ODB) CHAINS_FILE=$(SIM_DIR)/chains.txt CHAINS_ORDER=$(SIM_DIR)/chain_order.txt \
	  openroad -no_splash -exit tb/scan_chains.tcl > $(SIM_DIR)/chains.log 2>&1 || { cat $(SIM_DIR)/chains.log; exit 1; }
	grep "^scan:" $(SIM_DIR)/chains.log

# scan shift through all nine chains
sim-scan: sim-chains
	@test -f $(SIM_NETLIST) || { echo "FAIL sim-scan: no netlist $(SIM_NETLIST)"; exit 1; }
	$(GATE_SIM) -s scan_shift_tb -o $(SIM_DIR)/scan_shift.vvp $(SIM_NETLIST) tb/scan_shift_tb.sv
	timeout $(SIM_TIMEOUT) vvp -n $(SIM_DIR)/scan_shift.vvp +chains=$(SIM_DIR)/chains.txt +no_read_checks > $(SIM_DIR)/scan_shift.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(SIM_DIR)/scan_shift.log; \
	  if [ $$status -ne 0 ]; then echo "FAIL sim-scan: simulator exit $$status"; exit 1; fi
	! grep -q "^FAIL" $(SIM_DIR)/scan_shift.log
	grep -q "^PASS scan shift" $(SIM_DIR)/scan_shift.log

# four-state reset, control outputs known after reset
sim-reset:
	@test -f $(SIM_NETLIST) || { echo "FAIL sim-reset: no netlist $(SIM_NETLIST)"; exit 1; }
	mkdir -p $(SIM_DIR)
	$(GATE_SIM) -s reset_x_tb -o $(SIM_DIR)/reset_x.vvp $(SIM_NETLIST) tb/reset_x_tb.sv
	timeout $(SIM_TIMEOUT) vvp -n $(SIM_DIR)/reset_x.vvp > $(SIM_DIR)/reset_x.log 2>&1; \
	  status=$$?; grep -v "finish called" $(SIM_DIR)/reset_x.log; \
	  if [ $$status -ne 0 ]; then echo "FAIL sim-reset: simulator exit $$status"; exit 1; fi
	! grep -q "^FAIL" $(SIM_DIR)/reset_x.log
	grep -q "^PASS reset" $(SIM_DIR)/reset_x.log

# sim-scan must reject a copy of the netlist in which one flop of chain 3 has its scan input tied to 0
sim-scan-fault: sim-chains
	@test -f $(SIM_NETLIST) || { echo "FAIL sim-scan-fault: no netlist $(SIM_NETLIST)"; exit 1; }
	mkdir -p $(SIM_DIR)/scan_fault
	python3 tb/netlist_fault.py scan $(SIM_NETLIST) $(SIM_DIR)/chain_order.txt $(SIM_DIR)/scan_fault/lanus_eq.v
	cp $(SIM_DIR)/chains.txt $(SIM_DIR)/scan_fault/chains.txt
	$(GATE_SIM) -s scan_shift_tb -o $(SIM_DIR)/scan_fault/scan_shift.vvp $(SIM_DIR)/scan_fault/lanus_eq.v tb/scan_shift_tb.sv
	timeout $(SIM_TIMEOUT) vvp -n $(SIM_DIR)/scan_fault/scan_shift.vvp +chains=$(SIM_DIR)/scan_fault/chains.txt +no_read_checks \
	  > $(SIM_DIR)/scan_fault/scan_shift.log 2>&1 || { echo "FAIL sim-scan-fault: simulator exit $$?"; exit 1; }
	grep -E "^(PASS|FAIL)" $(SIM_DIR)/scan_fault/scan_shift.log
	if grep -q "^PASS scan shift" $(SIM_DIR)/scan_fault/scan_shift.log; then \
	  echo "FAIL sim-scan-fault: the bench passed a broken chain"; exit 1; fi
	grep -q "^FAIL chain 3: .* bits differ" $(SIM_DIR)/scan_fault/scan_shift.log
	@echo "PASS sim-scan-fault: the broken chain 3 is rejected"

# sim-reset must reject a copy of the netlist in which the flop that drives sym_valid has no reset
sim-reset-fault:
	@test -f $(SIM_NETLIST) || { echo "FAIL sim-reset-fault: no netlist $(SIM_NETLIST)"; exit 1; }
	mkdir -p $(SIM_DIR)/reset_fault
	python3 tb/netlist_fault.py reset $(SIM_NETLIST) $(SIM_DIR)/reset_fault/lanus_eq.v
	$(GATE_SIM) -s reset_x_tb -o $(SIM_DIR)/reset_fault/reset_x.vvp $(SIM_DIR)/reset_fault/lanus_eq.v tb/reset_x_tb.sv
	timeout $(SIM_TIMEOUT) vvp -n $(SIM_DIR)/reset_fault/reset_x.vvp > $(SIM_DIR)/reset_fault/reset_x.log 2>&1 || \
	  { echo "FAIL sim-reset-fault: simulator exit $$?"; exit 1; }
	grep -v "finish called" $(SIM_DIR)/reset_fault/reset_x.log
	if grep -q "^PASS reset" $(SIM_DIR)/reset_fault/reset_x.log; then \
	  echo "FAIL sim-reset-fault: the bench passed a flop without reset"; exit 1; fi
	grep -q "^FAIL sym_valid unknown" $(SIM_DIR)/reset_fault/reset_x.log
	@echo "PASS sim-reset-fault: sym_valid without reset is rejected"

# the bench at TAPS = 32 on the RTL, with the case tests/cases/taps32/adapt, which the model must write again
# unchanged: at that size the updater's divider starts later, once the input power is complete
TAPS32_DIR = $(SIM_DIR)/taps32
TAPS32_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TAPS32_TIMEOUT = 600
sim-taps32:
	rm -rf $(TAPS32_DIR)
	mkdir -p $(TAPS32_DIR)
	python3 model/gen_cases.py --taps 32 --only adapt --out $(TAPS32_DIR)/cases > $(TAPS32_DIR)/cases.log 2>&1 || \
	  { cat $(TAPS32_DIR)/cases.log; echo "FAIL sim-taps32: the model does not write the case"; exit 1; }
	diff -r $(TAPS32_DIR)/cases/taps32/adapt tests/cases/taps32/adapt > /dev/null || \
	  { echo "FAIL sim-taps32: the model writes tests/cases/taps32/adapt differently"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-assign unique --x-initial unique -DLANUS_EQ_TAPS=32 --top-module lanus_eq_tb -o bench -j 3 \
	  --Mdir $(TAPS32_DIR)/obj $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(TAPS32_RTL) tb/lanus_eq_tb.sv > $(TAPS32_DIR)/build.log 2>&1 || \
	  { tail -20 $(TAPS32_DIR)/build.log; echo "FAIL sim-taps32: the bench does not build"; exit 1; }
	timeout $(TAPS32_TIMEOUT) $(TAPS32_DIR)/obj/bench +verilator+seed+1 +cases=tests/cases/taps32 +case=adapt \
	  +period_ns=13.0208 > $(TAPS32_DIR)/run.log 2>&1; \
	  status=$$?; grep -E "^(case|checked|FIGURE|BENCH)" $(TAPS32_DIR)/run.log; \
	  if [ $$status -ne 0 ]; then echo "FAIL sim-taps32: simulator exit $$status"; exit 1; fi
	if grep -q -E "BENCH FAIL|%Error|Assertion failed" $(TAPS32_DIR)/run.log || \
	  ! grep -v "^- " $(TAPS32_DIR)/run.log | tail -1 | grep -q "^BENCH PASS$$"; then \
	  echo "FAIL sim-taps32: the bench fails ($(TAPS32_DIR)/run.log)"; exit 1; fi
	@echo "PASS sim-taps32: tests/cases/taps32/adapt at TAPS = 32"
