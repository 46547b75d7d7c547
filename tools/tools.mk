GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

STAMP_synth := design.json $(RTL_FILES) $(SDC_FUNC) $(SDC_COMMON) /opt/signoff/sdc.tcl \
	$(LIB_SLOW) $(SRAM_LIBS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) tools/synth.tcl
STAMP_synth_SETTINGS = $(shell $(GATESYN) --version) $(TOP) $(DONT_USE_CELLS)

SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) \
	LIB_SLOW=$(LIB_SLOW) SRAM_LIBS="$(SRAM_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	SRAM_LEFS="$(SRAM_LEFS)" DONT_USE_CELLS="$(DONT_USE_CELLS)"

$(SYNTH_NETLIST): build/stamps/synth.sha
	test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files" >&2; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_OUT=$(SYNTH_DIR) $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log >&2; exit 1; }
	grep -h "FLOW-04[0-2]\|PROOF-001" $(SYNTH_DIR)/synth.log

# cell count by unit, from a second run that keeps the unit borders for grouping only
$(SYNTH_DIR)/units/cells_by_unit.txt: build/stamps/synth.sha
	mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_OUT=$(@D) SYNTH_BY_UNIT=1 $(GATESYN) tools/synth.tcl \
		> $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log >&2; exit 1; }

.PHONY: synth-units
synth-units: $(SYNTH_DIR)/units/cells_by_unit.txt

# equivalence of a netlist with the RTL
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_DIR := build/eq/$(EQ_NAME)
EQ_CLOCKS := clk_core clk_tx clk_cfg clk_orx clk_scan
EQ_HELD := scan_en=0 scan_mode=0
EQ_REMOVED_PORTS := scan_out

STAMP_eq_$(EQ_NAME) := design.json $(RTL_FILES) $(EQ_NETLIST) $(LIB_SLOW) $(SRAM_LIBS) \
	tools/eqcheck.sh tools/strip_ports.py
STAMP_eq_$(EQ_NAME)_SETTINGS = $(shell $(GATESYN) --version) $(shell $(EQCHECK) --version)

$(EQ_DIR)/passed: build/stamps/eq_$(EQ_NAME).sha | $(SYNTH_NETLIST)
	rm -f $@
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" NETLIST=$(EQ_NETLIST) STAGES=$(SYNTH_DIR)/stages \
	LIBS="$(LIB_SLOW) $(SRAM_LIBS)" CLOCKS="$(EQ_CLOCKS)" HELD="$(EQ_HELD)" \
	REMOVED_PORTS="$(EQ_REMOVED_PORTS)" GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
	tools/eqcheck.sh $(EQ_DIR)
	touch $@

# equivalence of the RTL with the RTL of an earlier commit, for a change that must keep the function
FROZEN_COMMIT ?= 66c8cfa
RTL_EQ_DIR := build/eq/rtl_$(FROZEN_COMMIT)

RTL_EQ_ENV = TOP=$(TOP) STAGES=$(SYNTH_DIR)/stages FROZEN_COMMIT=$(FROZEN_COMMIT) \
	LIBS="$(LIB_SLOW) $(SRAM_LIBS)" CLOCKS="$(EQ_CLOCKS)" HELD="$(EQ_HELD)" \
	REMOVED_PORTS="$(EQ_REMOVED_PORTS)" GATESYN=$(GATESYN) EQCHECK=$(EQCHECK)

.PHONY: rtl-equivalence
rtl-equivalence: $(EQ_DIR)/passed
	$(RTL_EQ_ENV) NETLIST=$(EQ_NETLIST) tools/rtl_equivalence.sh $(RTL_EQ_DIR)
	touch $(RTL_EQ_DIR)/passed
