# hand-off views of the frozen and the ECO database
VIEWS_HOME ?= build/views
VIEWS_THREADS ?= 2
VIEWS_SETS ?= frozen eco
VIEWS_DB ?= $(FINAL)
VIEWS_ECO_DB ?= $(ECO_FLOW)/eco.odb
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES = func shift
VIEWS_OPENROAD = openroad -exit -no_splash -threads $(VIEWS_THREADS)

# kit files
# Each corner is extracted with the kit's rules for its RC corner, and the ECO with the kit update's.
VIEWS_RC_ss_100C_1v60 = max
VIEWS_RC_tt_025C_1v80 = nom
VIEWS_RC_ff_n40C_1v95 = min
VIEWS_RULES_frozen = $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEWS_RULES_eco = $(ECO_KIT)
VIEWS_TECH_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
VIEWS_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS_SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

views_files = $(addprefix $(VIEWS_HOME)/$(1)/lanus_eq,.gds .lef .v $(foreach corner,$(VIEWS_CORNERS),\
  _$(corner).spef _$(corner).lib $(foreach mode,$(VIEWS_MODES),_$(mode)_$(corner).sdc)))

# figures of each view SDC and of its mode's own SDC, for their comparison
views_compare_files = $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),\
  $(addprefix $(VIEWS_HOME)/$(1)/compare/$(mode)_$(corner),.mode.txt .view.txt)))

.PHONY: views views-frozen views-eco views-check views-check-fault

views: $(addprefix views-,$(VIEWS_SETS))

views-frozen: $(call views_files,frozen)

views-eco: $(call views_files,eco)

# One set of views: $(1) its name, $(2) its database. The GDS and the netlist are the ones written beside
# the database, by the flow's finish stage (6_final) or by the ECO (make eco).
define VIEWS_SET
$(VIEWS_HOME)/$(1)/lanus_eq.gds: $(2:.odb=.gds)
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_HOME)/$(1)/lanus_eq.v: $(2:.odb=.v)
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_HOME)/$(1)/lanus_eq.lef: $(2) views/abstract.tcl
	mkdir -p $$(@D) $(VIEWS_HOME)/logs/$(1)
	VIEWS_DB=$(2) VIEWS_OUT=$$@ $(VIEWS_OPENROAD) views/abstract.tcl > $(VIEWS_HOME)/logs/$(1)/abstract.log 2>&1 \
	  || (rm -f $$@; tail -20 $(VIEWS_HOME)/logs/$(1)/abstract.log; exit 1)

$(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_CORNER,$(1),$(2),$(corner)))
endef

# One corner of a set: $(3) the corner. Each corner has sessions of its own, because with several corners
# loaded the fast model gets the slow corner's clock-to-output.
define VIEWS_CORNER
$(VIEWS_HOME)/$(1)/lanus_eq_$(3).spef: $(2) $(VIEWS_RULES_$(1))/rules.openrcx.sky130A.$(VIEWS_RC_$(3)).calibre \
  views/extract.tcl
	mkdir -p $$(@D) $(VIEWS_HOME)/logs/$(1)
	VIEWS_DB=$(2) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	VIEWS_RULES=$(VIEWS_RULES_$(1))/rules.openrcx.sky130A.$(VIEWS_RC_$(3)).calibre VIEWS_SPEF=$$@ \
	  $(VIEWS_OPENROAD) views/extract.tcl > $(VIEWS_HOME)/logs/$(1)/extract_$(3).log 2>&1 \
	  || (rm -f $$@; tail -20 $(VIEWS_HOME)/logs/$(1)/extract_$(3).log; exit 1)

$(VIEWS_HOME)/$(1)/lanus_eq_%_$(3).sdc: constraints/%.sdc constraints/lanus_eq.sdc $(2) \
  $(VIEWS_HOME)/$(1)/lanus_eq_$(3).spef views/sdc.tcl
	VIEWS_LIBS="$(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__$(3).lib $(VIEWS_SRAM_LIB)" VIEWS_DB=$(2) \
	VIEWS_SPEF=$(VIEWS_HOME)/$(1)/lanus_eq_$(3).spef VIEWS_MODE=$$* VIEWS_MODE_SDC=$$< VIEWS_CORNER=$(3) \
	VIEWS_OUT=$$@ $(VIEWS_OPENROAD) views/sdc.tcl > $(VIEWS_HOME)/logs/$(1)/sdc_$$*_$(3).log 2>&1 \
	  || (rm -f $$@; tail -20 $(VIEWS_HOME)/logs/$(1)/sdc_$$*_$(3).log; exit 1)

$(VIEWS_HOME)/$(1)/lanus_eq_$(3).lib: $(VIEWS_HOME)/$(1)/lanus_eq_func_$(3).sdc $(2) \
  $(VIEWS_HOME)/$(1)/lanus_eq_$(3).spef views/timing_model.tcl
	VIEWS_LIBS="$(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__$(3).lib $(VIEWS_SRAM_LIB)" VIEWS_DB=$(2) \
	VIEWS_SPEF=$(VIEWS_HOME)/$(1)/lanus_eq_$(3).spef VIEWS_SDC=$$< VIEWS_CORNER=$(3) VIEWS_OUT=$$@ \
	  $(VIEWS_OPENROAD) views/timing_model.tcl > $(VIEWS_HOME)/logs/$(1)/model_$(3).log 2>&1 \
	  || (rm -f $$@; tail -20 $(VIEWS_HOME)/logs/$(1)/model_$(3).log; exit 1)

# The figures of the mode's own SDC and of the view SDC, each on the same database and view SPEF.
$(VIEWS_HOME)/$(1)/compare/%_$(3).mode.txt: constraints/%.sdc constraints/lanus_eq.sdc $(2) \
  $(VIEWS_HOME)/$(1)/lanus_eq_$(3).spef views/compare_sdc.tcl
	mkdir -p $$(@D)
	VIEWS_LIBS="$(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__$(3).lib $(VIEWS_SRAM_LIB)" VIEWS_DB=$(2) \
	VIEWS_SPEF=$(VIEWS_HOME)/$(1)/lanus_eq_$(3).spef VIEWS_COMPARE_KIND=mode VIEWS_COMPARE_SDC=$$< VIEWS_OUT=$$@ \
	  $(VIEWS_OPENROAD) views/compare_sdc.tcl > $(VIEWS_HOME)/logs/$(1)/compare_$$*_$(3).mode.log 2>&1 \
	  || (rm -f $$@; tail -20 $(VIEWS_HOME)/logs/$(1)/compare_$$*_$(3).mode.log; exit 1)

$(VIEWS_HOME)/$(1)/compare/%_$(3).view.txt: $(VIEWS_HOME)/$(1)/lanus_eq_%_$(3).sdc $(2) \
  $(VIEWS_HOME)/$(1)/lanus_eq_$(3).spef views/compare_sdc.tcl
	mkdir -p $$(@D)
	VIEWS_LIBS="$(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__$(3).lib $(VIEWS_SRAM_LIB)" VIEWS_DB=$(2) \
	VIEWS_SPEF=$(VIEWS_HOME)/$(1)/lanus_eq_$(3).spef VIEWS_COMPARE_KIND=view VIEWS_COMPARE_SDC=$$< VIEWS_OUT=$$@ \
	  $(VIEWS_OPENROAD) views/compare_sdc.tcl > $(VIEWS_HOME)/logs/$(1)/compare_$$*_$(3).view.log 2>&1 \
	  || (rm -f $$@; tail -20 $(VIEWS_HOME)/logs/$(1)/compare_$$*_$(3).view.log; exit 1)

endef

# Worst setup at ss and hold at ff by kind of path, with the paths through SRAM pins apart and the SRAM's
# arcs once at the view's own delays (scripts/sram_paths.tcl), on each set's database and view SPEF.
SRAM_PATHS_CASES = ss_100C_1v60:setup ff_n40C_1v95:hold

define SRAM_PATHS
$(VIEWS_HOME)/$(1)/sram_paths.txt: $(2) $(VIEWS_HOME)/$(1)/lanus_eq_ss_100C_1v60.spef \
  $(VIEWS_HOME)/$(1)/lanus_eq_ff_n40C_1v95.spef scripts/sram_paths.tcl constraints/lanus_eq.sdc \
  $(foreach mode,$(VIEWS_MODES),constraints/$(mode).sdc)
	rm -f $$@.tmp
	for mode in $(VIEWS_MODES); do \
	  for case in $(SRAM_PATHS_CASES); do \
	    corner=$$$${case%%:*}; check=$$$${case##*:}; log=$(VIEWS_HOME)/logs/$(1)/sram_paths_$$$${mode}_$$$$check.log; \
	    SRAM_PATHS_LIBS="$(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__$$$$corner.lib $(VIEWS_SRAM_LIB)" SRAM_PATHS_DB=$(2) \
	    SRAM_PATHS_SPEF=$(VIEWS_HOME)/$(1)/lanus_eq_$$$$corner.spef SRAM_PATHS_SDC=constraints/$$$$mode.sdc \
	    SRAM_PATHS_CHECK=$$$$check SRAM_PATHS_TAG="$(1) $$$$mode $$$$corner" \
	      $(VIEWS_OPENROAD) scripts/sram_paths.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	    grep "^sram paths:" $$$$log >> $$@.tmp || exit 1; \
	  done; \
	done
	mv $$@.tmp $$@
	cat $$@
endef

.PHONY: sram-paths
sram-paths: $(foreach set,$(VIEWS_SETS),$(VIEWS_HOME)/$(set)/sram_paths.txt)

# The reset's assertion through the clear arcs at ss in the func mode (scripts/reset_clear_arcs.tcl, design
# review W4), on each set's database and view SPEF: a report, not a check.
define RESET_CLEAR_ARCS
$(VIEWS_HOME)/$(1)/reset_clear_arcs.txt: $(2) $(VIEWS_HOME)/$(1)/lanus_eq_ss_100C_1v60.spef \
  scripts/reset_clear_arcs.tcl constraints/lanus_eq.sdc constraints/func.sdc
	CLEAR_ARCS_LIBS="$(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_SRAM_LIB)" CLEAR_ARCS_DB=$(2) \
	CLEAR_ARCS_SPEF=$(VIEWS_HOME)/$(1)/lanus_eq_ss_100C_1v60.spef CLEAR_ARCS_SDC=constraints/func.sdc \
	CLEAR_ARCS_TAG="$(1) func ss_100C_1v60" \
	  $(VIEWS_OPENROAD) scripts/reset_clear_arcs.tcl > $(VIEWS_HOME)/logs/$(1)/reset_clear_arcs.log 2>&1 \
	  || { tail -20 $(VIEWS_HOME)/logs/$(1)/reset_clear_arcs.log; exit 1; }
	grep "^reset clear arcs:" $(VIEWS_HOME)/logs/$(1)/reset_clear_arcs.log > $$@
	cat $$@
endef

.PHONY: reset-clear-arcs
reset-clear-arcs: $(foreach set,$(VIEWS_SETS),$(VIEWS_HOME)/$(set)/reset_clear_arcs.txt)

$(eval $(call VIEWS_SET,frozen,$(VIEWS_DB)))
$(eval $(call RESET_CLEAR_ARCS,frozen,$(VIEWS_DB)))
$(eval $(call RESET_CLEAR_ARCS,eco,$(VIEWS_ECO_DB)))
$(eval $(call VIEWS_SET,eco,$(VIEWS_ECO_DB)))
$(eval $(call SRAM_PATHS,frozen,$(VIEWS_DB)))
$(eval $(call SRAM_PATHS,eco,$(VIEWS_ECO_DB)))

# every view present and sane, and every view SDC, read back with its view SPEF, timing the database as its
# mode's own SDC does (worst setup and hold slack within 1 ps, the same number of constrained endpoints)
views-check: views $(foreach set,$(VIEWS_SETS),$(call views_compare_files,$(set)))
	status=0; \
	for set in $(VIEWS_SETS); do \
	  tclsh views/check_views.tcl $(VIEWS_HOME)/$$set "$(VIEWS_CORNERS)" "$(VIEWS_MODES)" || status=1; \
	  tclsh views/compare_check.tcl $(VIEWS_HOME)/$$set/compare "$(VIEWS_CORNERS)" "$(VIEWS_MODES)" || status=1; \
	done; \
	exit $$status

# The check must reject a copy of the frozen views whose LEF has lost the pin sym_valid and whose slow
# Liberty is the fast one, and the comparison must reject a functional view SDC at ss that has lost the
# maximum output delay of sym_valid.
VIEWS_FAULT = $(VIEWS_HOME)/fault
VIEWS_FAULT_SDC = lanus_eq_func_ss_100C_1v60.sdc

views-check-fault: views-frozen $(call views_compare_files,frozen)
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)
	for file in $(call views_files,frozen); do ln -s $(abspath $(VIEWS_HOME))/frozen/$$(basename $$file) $(VIEWS_FAULT)/; done
	rm $(VIEWS_FAULT)/lanus_eq.lef $(VIEWS_FAULT)/lanus_eq_ss_100C_1v60.lib
	awk '/^  PIN sym_valid$$/ {skip = 1} !skip {print} /^  END sym_valid$$/ {skip = 0}' \
	  $(VIEWS_HOME)/frozen/lanus_eq.lef > $(VIEWS_FAULT)/lanus_eq.lef
	cp $(VIEWS_HOME)/frozen/lanus_eq_ff_n40C_1v95.lib $(VIEWS_FAULT)/lanus_eq_ss_100C_1v60.lib
	if tclsh views/check_views.tcl $(VIEWS_FAULT) "$(VIEWS_CORNERS)" "$(VIEWS_MODES)" > $(VIEWS_FAULT)/check.log 2>&1; then \
	  cat $(VIEWS_FAULT)/check.log; echo "check_views.tcl passed a LEF without sym_valid and a fast Liberty as the slow one"; exit 1; fi
	grep "^FAIL" $(VIEWS_FAULT)/check.log
	grep -q "^FAIL lef pins: .*sym_valid" $(VIEWS_FAULT)/check.log
	grep -q "^FAIL liberty ss_100C_1v60: " $(VIEWS_FAULT)/check.log
	mkdir -p $(VIEWS_FAULT)/compare
	cp $(VIEWS_HOME)/frozen/compare/*.txt* $(VIEWS_FAULT)/compare/
	awk '!done && /^set_output_delay .* -max .*get_ports \{sym_valid\}/ {done = 1; next} {print}' \
	  $(VIEWS_HOME)/frozen/$(VIEWS_FAULT_SDC) > $(VIEWS_FAULT)/$(VIEWS_FAULT_SDC).removed
	test $$(($$(wc -l < $(VIEWS_HOME)/frozen/$(VIEWS_FAULT_SDC)) - $$(wc -l < $(VIEWS_FAULT)/$(VIEWS_FAULT_SDC).removed))) -eq 1
	VIEWS_LIBS="$(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_SRAM_LIB)" VIEWS_DB=$(VIEWS_DB) \
	VIEWS_SPEF=$(VIEWS_HOME)/frozen/lanus_eq_ss_100C_1v60.spef VIEWS_COMPARE_KIND=view \
	VIEWS_COMPARE_SDC=$(VIEWS_FAULT)/$(VIEWS_FAULT_SDC).removed VIEWS_OUT=$(VIEWS_FAULT)/compare/func_ss_100C_1v60.view.txt \
	  $(VIEWS_OPENROAD) views/compare_sdc.tcl > $(VIEWS_FAULT)/compare.log 2>&1 || (tail -20 $(VIEWS_FAULT)/compare.log; exit 1)
	if tclsh views/compare_check.tcl $(VIEWS_FAULT)/compare "$(VIEWS_CORNERS)" "$(VIEWS_MODES)" > $(VIEWS_FAULT)/compare_check.log 2>&1; then \
	  cat $(VIEWS_FAULT)/compare_check.log; echo "compare_check.tcl passed a view SDC without the maximum output delay of sym_valid"; exit 1; fi
	grep "^FAIL sdc comparison func ss_100C_1v60: .*setup_endpoints" $(VIEWS_FAULT)/compare_check.log
	test $$(grep -c "^FAIL sdc comparison [a-z]* [A-Za-z0-9_]*:" $(VIEWS_FAULT)/compare_check.log) -eq 1
