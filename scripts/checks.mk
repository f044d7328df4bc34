OWN_CHECKS += check-skew check-hold-buffers check-final-floorplan

FAULTS = $(WORK_HOME)/fault

# core clock skew
# The timer mixes corners when several are loaded, so each corner has an openroad session of its own.
SKEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SKEW_ODB = $(FINAL)
SKEW_STEM = check_skew

# other databases and extraction rules, such as the ECO's
# SKEW_ESTIMATE=placement takes a database without routes, such as the tree step's, on placement estimates.
SKEW_RCX ?=
HOLD_ODB ?= $(FINAL)
HOLD_STEM ?= check_hold_buffers
FLOORPLAN_ODB ?= $(FINAL)
FLOORPLAN_STEM ?= check_final_floorplan
FLOORPLAN_REFERENCE ?=

.PHONY: check-skew-fault check-hold-buffers-fault check-final-floorplan-fault

# Each corner is extracted with the kit's OpenRCX rules of its corner (max at ss, nom at tt, min at ff), as
# sign-off extracts it, unless SKEW_RCX names one rules file.
SKEW_KIT_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
check-skew:
	status=0; \
	for corner in $(SKEW_CORNERS); do \
	  case $$corner in ss_*) rc=max;; tt_*) rc=nom;; ff_*) rc=min;; *) echo "FAIL core_clk skew $$corner: no rules"; exit 1;; esac; \
	  CHECK_ODB=$(SKEW_ODB) SKEW_CORNER=$$corner SKEW_SPEF=$(WORK_HOME)/checks/$(SKEW_STEM)_$$corner.spef \
	    $(ORFS) run RUN_SCRIPT=scripts/check_skew.tcl RUN_LOG_NAME_STEM=$(SKEW_STEM)_$$corner \
	      RCX_RULES=$(if $(SKEW_RCX),$(SKEW_RCX),$(SKEW_KIT_RULES).$$rc.calibre) || status=1; \
	done; \
	exit $$status

# The check must reject a copy of the final database in which one despreader register is clocked through
# 16 more buffers, and one in which the clk1 pin of u_symbol_store/u_ram2 is, and name each as the latest
# sink.
check-skew-fault:
	CHECK_ODB=$(FINAL) FAULT_ODB=$(FAULTS)/late_register.odb $(ORFS) run \
	  RUN_SCRIPT=scripts/check_skew_fault.tcl RUN_LOG_NAME_STEM=check_skew_fault
	if $(MAKE) --no-print-directory check-skew SKEW_ODB=$(FAULTS)/late_register.odb \
	  SKEW_STEM=check_skew_late_register > $(FAULTS)/check_skew.log 2>&1; then \
	  echo "check_skew.tcl passed a register behind 16 clock buffers"; exit 1; fi
	grep "^FAIL core_clk skew [A-Za-z0-9_]*: [0-9.]* ns" $(FAULTS)/check_skew.log
	grep "^  latest  *[0-9.]* ns at u_despreader/" $(FAULTS)/check_skew.log
	CHECK_ODB=$(FINAL) FAULT_ODB=$(FAULTS)/late_sram_pin.odb FAULT_SINK=sram $(ORFS) run \
	  RUN_SCRIPT=scripts/check_skew_fault.tcl RUN_LOG_NAME_STEM=check_skew_fault_sram
	if $(MAKE) --no-print-directory check-skew SKEW_ODB=$(FAULTS)/late_sram_pin.odb \
	  SKEW_STEM=check_skew_late_sram_pin > $(FAULTS)/check_skew_sram.log 2>&1; then \
	  echo "check_skew.tcl passed an SRAM clock pin behind 16 clock buffers"; exit 1; fi
	grep "^FAIL core_clk skew [A-Za-z0-9_]*: [0-9.]* ns" $(FAULTS)/check_skew_sram.log
	grep "^  latest  *[0-9.]* ns at u_symbol_store/u_ram2/u_macro/clk1" $(FAULTS)/check_skew_sram.log

# hold buffer area
check-hold-buffers:
	CHECK_ODB=$(HOLD_ODB) $(ORFS) run RUN_SCRIPT=scripts/check_hold_buffers.tcl RUN_LOG_NAME_STEM=$(HOLD_STEM)

# The check must reject a copy of the final database with delay cells added in front of register inputs.
check-hold-buffers-fault:
	CHECK_ODB=$(FINAL) FAULT_ODB=$(FAULTS)/added_hold_buffers.odb $(ORFS) run \
	  RUN_SCRIPT=scripts/check_hold_buffers_fault.tcl RUN_LOG_NAME_STEM=check_hold_buffers_fault
	if CHECK_ODB=$(FAULTS)/added_hold_buffers.odb $(ORFS) run RUN_SCRIPT=scripts/check_hold_buffers.tcl \
	  RUN_LOG_NAME_STEM=check_hold_buffers_added > $(FAULTS)/check_hold_buffers.log 2>&1; then \
	  echo "check_hold_buffers.tcl passed added hold buffers"; exit 1; fi
	grep "^FAIL hold buffer area: [0-9.]*%" $(FAULTS)/check_hold_buffers.log

# floorplan, pins, macros, chains and routing layers on the final database
check-final-floorplan:
	CHECK_STAGE=final CHECK_ODB=$(FLOORPLAN_ODB) CHECK_REFERENCE_ODB=$(FLOORPLAN_REFERENCE) $(ORFS) run \
	  RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(FLOORPLAN_STEM)

# The check must reject a copy of the final database with a signal wire on met5, an inverter in one scan path
# and a macro moved against the final database, and report each.
check-final-floorplan-fault:
	CHECK_ODB=$(FINAL) FAULT_ODB=$(FAULTS)/met5_wire.odb $(ORFS) run \
	  RUN_SCRIPT=scripts/check_final_floorplan_fault.tcl RUN_LOG_NAME_STEM=check_final_floorplan_fault
	if CHECK_STAGE=final CHECK_ODB=$(FAULTS)/met5_wire.odb CHECK_REFERENCE_ODB=$(FINAL) $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_final_floorplan_met5 > $(FAULTS)/check_final_floorplan.log 2>&1; then \
	  echo "check_floorplan.tcl passed a met5 signal wire"; exit 1; fi
	grep "^FAIL routing layers: signal wires" $(FAULTS)/check_final_floorplan.log
	grep "^FAIL scan chains: [0-9]* of [0-9]* scan flops" $(FAULTS)/check_final_floorplan.log
	grep "^FAIL macro places: u_symbol_store/u_ram4/u_macro" $(FAULTS)/check_final_floorplan.log

# cell density of 40 um bins in the tap bank's rows, on the global-route database after its repairs
BINS_ODB ?= $(RESULTS)/5_1_grt.odb

.PHONY: check-bins check-bins-fault

check-bins:
	CHECK_ODB=$(BINS_ODB) $(ORFS) run RUN_SCRIPT=scripts/check_bins.tcl RUN_LOG_NAME_STEM=check_bins

# The check must reject a copy of the global-route database with one tap bank bin filled by clock buffers.
check-bins-fault:
	CHECK_ODB=$(BINS_ODB) FAULT_ODB=$(FAULTS)/crowded_bin.odb $(ORFS) run \
	  RUN_SCRIPT=scripts/check_bins_fault.tcl RUN_LOG_NAME_STEM=check_bins_fault
	if CHECK_ODB=$(FAULTS)/crowded_bin.odb $(ORFS) run RUN_SCRIPT=scripts/check_bins.tcl \
	  RUN_LOG_NAME_STEM=check_bins_crowded > $(FAULTS)/check_bins.log 2>&1; then \
	  echo "check_bins.tcl passed a crowded bin"; exit 1; fi
	grep "^FAIL tap bank bins: [0-9]* of [0-9]* over 0.8" $(FAULTS)/check_bins.log
