POPPY ?= poppy
STA_EXE ?= openroad
CHECK_THREADS ?= 4
CHECKS_DIR := build/checks

# four-state reset check
CELL_MODEL_DIR := $(KIT)/sky130_fd_sc_hd/verilog
CELL_MODELS := $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v
SRAM_MODELS := $(SRAM_MACROS:%=tb/models/%.sv)
XCHECK_TB := tests/xcheck/xcheck_tb.sv
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_DIR := $(CHECKS_DIR)/xcheck

# neither -initreg nor --x-initial is given, so every register and memory starts at X
POPPY_XCHECK = timeout 900 $(POPPY) sim --top xcheck_tb --seed 1 --threads 1 --timescale 1ns/1ps

.PHONY: xcheck xcheck-netlist

xcheck:
	test -n "$(XCHECK_RTL)" || { echo "xcheck: design.json lists no RTL files" >&2; exit 1; }
	mkdir -p $(XCHECK_DIR)/rtl
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(XCHECK_RTL) $(XCHECK_TB) > $(XCHECK_DIR)/rtl/files.f
	$(POPPY_XCHECK) -DFUNCTIONAL -DUNIT_DELAY= -f $(XCHECK_DIR)/rtl/files.f \
		> $(XCHECK_DIR)/rtl/sim.log 2>&1 || { tail -n 20 $(XCHECK_DIR)/rtl/sim.log >&2; exit 1; }
	grep '^XCHECK PASS' $(XCHECK_DIR)/rtl/sim.log

# the netlist runs on the kit's timing models with their specify blocks off
xcheck-netlist: $(XCHECK_NETLIST)
	mkdir -p $(XCHECK_DIR)/netlist
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(XCHECK_NETLIST) $(XCHECK_TB) > $(XCHECK_DIR)/netlist/files.f
	$(POPPY_XCHECK) -nospecify -DUNIT_DELAY= -f $(XCHECK_DIR)/netlist/files.f \
		> $(XCHECK_DIR)/netlist/sim.log 2>&1 || { tail -n 20 $(XCHECK_DIR)/netlist/sim.log >&2; exit 1; }
	grep '^XCHECK PASS' $(XCHECK_DIR)/netlist/sim.log

# layout checks
FINAL_DEF ?= build/flow/final/$(TOP).def
SPEF ?=
SPEF_ss ?= $(SPEF)
SPEF_tt ?= $(SPEF)
SPEF_ff ?= $(SPEF)

CELL_LIB_DIR := $(KIT)/sky130_fd_sc_hd/lib
LIB_ss := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_tt := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_ff := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
CHECK_CORNERS := ss tt ff
CHECK_MODES := func shift
SDC_func := $(SDC_FUNC)
SDC_shift := $(SDC_SHIFT)

CHECK_ENV = CHECK_DEF=$(FINAL_DEF) CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	CHECK_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl

.PHONY: checks clock-tree hold-area hold-crossings

# each check runs even where an earlier one fails
checks:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k clock-tree hold-area hold-crossings

clock-tree: $(SRAM_LIBS)
	mkdir -p $(CHECKS_DIR)/clock_tree
	$(CHECK_ENV) CHECK_LIBS="$(LIB_ss) $(SRAM_LIBS)" CHECK_SDC=$(SDC_func) CHECK_SPEF=$(SPEF_ss) \
	CHECK_CORNER=ss CHECK_MODE=func CHECK_OUT=$(CHECKS_DIR)/clock_tree \
	timeout 1800 $(STA_EXE) -no_init -threads $(CHECK_THREADS) -exit scripts/clock_tree_report.tcl \
		> $(CHECKS_DIR)/clock_tree/clock_tree.log 2>&1 || { tail -n 30 $(CHECKS_DIR)/clock_tree/clock_tree.log >&2; exit 1; }
	grep -q '^CLOCK TREE PASS' $(CHECKS_DIR)/clock_tree/clock_tree.rpt
	cat $(CHECKS_DIR)/clock_tree/clock_tree.rpt

hold-area:
	python3 scripts/hold_buffer_area.py $(FINAL_DEF) --lef $(CELL_LEF) $(SRAM_LEFS) \
		--report $(CHECKS_DIR)/hold_area.rpt

# one session for each mode and corner, as sign-off times them
hold-crossings: $(SRAM_LIBS)
	rm -rf $(CHECKS_DIR)/hold
	mkdir -p $(CHECKS_DIR)/hold
	status=0; \
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		case $$mode in func) sdc=$(SDC_func) ;; shift) sdc=$(SDC_shift) ;; esac; \
		case $$corner in ss) lib=$(LIB_ss); spef=$(SPEF_ss) ;; tt) lib=$(LIB_tt); spef=$(SPEF_tt) ;; \
			ff) lib=$(LIB_ff); spef=$(SPEF_ff) ;; esac; \
		$(CHECK_ENV) CHECK_LIBS="$$lib $(SRAM_LIBS)" CHECK_SDC=$$sdc CHECK_SPEF=$$spef \
		CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_OUT=$(CHECKS_DIR)/hold \
		timeout 1800 $(STA_EXE) -no_init -threads $(CHECK_THREADS) -exit scripts/hold_crossings.tcl \
			> $(CHECKS_DIR)/hold/$${mode}_$$corner.log 2>&1 || status=1; \
		grep -q "^HOLD CROSSINGS PASS $${mode}_$$corner" $(CHECKS_DIR)/hold/$${mode}_$$corner.txt 2>/dev/null || status=1; \
		cat $(CHECKS_DIR)/hold/$${mode}_$$corner.txt 2>/dev/null || tail -n 10 $(CHECKS_DIR)/hold/$${mode}_$$corner.log; \
	done; done; \
	{ echo "mode,corner,check,object,hold_slack_ns,startpoint,endpoint,status"; \
	  cat $(CHECKS_DIR)/hold/*.csv; } > $(CHECKS_DIR)/hold_crossings.csv; \
	exit $$status
