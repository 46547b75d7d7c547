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

# scan shift on the final netlist
FINAL_NETLIST ?= build/flow/final/$(TOP).v
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_TB := tests/scan/scan_shift_tb.sv
POPPY_SCAN = timeout 900 $(POPPY) sim --top scan_shift_tb --seed 1 --threads $(CHECK_THREADS) --timescale 1ns/1ps

.PHONY: scan-shift

# the netlist is no prerequisite, so that this check never starts a layout run
scan-shift:
	test -f "$(SCAN_NETLIST)" || { echo "scan-shift: no netlist $(SCAN_NETLIST)" >&2; exit 1; }
	rm -f $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/scan_chains.rpt $(SCAN_DIR)/sim.log
	mkdir -p $(SCAN_DIR)
	timeout 600 python3 scripts/scan_chains.py $(SCAN_NETLIST) --out $(SCAN_DIR) --spare '$(SPARE_INSTANCES)'
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) $(SCAN_TB) > $(SCAN_DIR)/files.f
	$(POPPY_SCAN) -nospecify -DUNIT_DELAY= +incdir+$(SCAN_DIR) -f $(SCAN_DIR)/files.f \
		> $(SCAN_DIR)/sim.log 2>&1 || { grep '^SCAN ' $(SCAN_DIR)/sim.log; tail -n 20 $(SCAN_DIR)/sim.log >&2; exit 1; }
	grep '^SCAN ' $(SCAN_DIR)/sim.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log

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

.PHONY: checks clock-tree hold-area hold-crossings crossing-setup setup-margin

# each check runs even where an earlier one fails
checks:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k clock-tree hold-area hold-crossings crossing-setup scan-shift

# func at ss holds the skew, insertion and latency bars and writes clock_tree/clock_tree.rpt;
# every run reads the slew at each pin of the trees, in clock_tree/MODE_CORNER/ for the others
CLOCK_TREE_RUNS ?= func_ss func_tt func_ff shift_ss shift_tt shift_ff

clock-tree: $(SRAM_LIBS)
	rm -rf $(CHECKS_DIR)/clock_tree
	mkdir -p $(CHECKS_DIR)/clock_tree
	status=0; \
	for run in $(CLOCK_TREE_RUNS); do \
		mode=$${run%_*}; corner=$${run#*_}; \
		out=$(CHECKS_DIR)/clock_tree/$$run; test $$run = func_ss && out=$(CHECKS_DIR)/clock_tree; \
		mkdir -p $$out; \
		case $$mode in func) sdc=$(SDC_func) ;; shift) sdc=$(SDC_shift) ;; esac; \
		case $$corner in ss) lib=$(LIB_ss); spef=$(SPEF_ss) ;; tt) lib=$(LIB_tt); spef=$(SPEF_tt) ;; \
			ff) lib=$(LIB_ff); spef=$(SPEF_ff) ;; esac; \
		$(CHECK_ENV) CHECK_LIBS="$$lib $(SRAM_LIBS)" CHECK_SDC=$$sdc CHECK_SPEF=$$spef \
		CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_OUT=$$out \
		timeout 1800 $(STA_EXE) -no_init -threads $(CHECK_THREADS) -exit scripts/clock_tree_report.tcl \
			> $$out/clock_tree.log 2>&1 || { status=1; tail -n 30 $$out/clock_tree.log >&2; }; \
		grep -q '^CLOCK TREE PASS' $$out/clock_tree.rpt 2>/dev/null || status=1; \
		cat $$out/clock_tree.rpt 2>/dev/null || true; \
	done; \
	exit $$status

# the clock stage and the ECO round record the delay cells that they put into the trees
CLOCK_PAD_RECORDS ?= build/flow/route/reports/clock_pads_cts.txt build/flow/route/reports/clock_pads_eco.txt

hold-area:
	python3 scripts/hold_buffer_area.py $(FINAL_DEF) --lef $(CELL_LEF) $(SRAM_LEFS) \
		--clock-pads $(CLOCK_PAD_RECORDS) --report $(CHECKS_DIR)/hold_area.rpt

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
	{ echo "mode,corner,check,object,hold_slack_ns,startpoint,endpoint,status,reason"; \
	  cat $(CHECKS_DIR)/hold/*.csv; } > $(CHECKS_DIR)/hold_crossings.csv; \
	exit $$status

# setup of the crossings in func, a report with no bar of its own, since sign-off holds the slacks
# setup slack of every endpoint at ss against the loss of an ECO wire to a spare group; a report,
# which fails only when it cannot run
setup-margin: $(SRAM_LIBS)
	rm -rf $(CHECKS_DIR)/setup_margin
	mkdir -p $(CHECKS_DIR)/setup_margin
	$(CHECK_ENV) CHECK_LIBS="$(LIB_ss) $(SRAM_LIBS)" CHECK_SDC=$(SDC_func) CHECK_SPEF=$(SPEF_ss) \
	CHECK_OUT=$(CHECKS_DIR)/setup_margin/func_ss.txt \
	timeout 1800 $(STA_EXE) -no_init -threads $(CHECK_THREADS) -exit scripts/setup_margin.tcl \
		> $(CHECKS_DIR)/setup_margin/func_ss.log 2>&1 || { tail -n 10 $(CHECKS_DIR)/setup_margin/func_ss.log; exit 1; }
	grep -A3 "^SETUP MARGIN REPORT" $(CHECKS_DIR)/setup_margin/func_ss.log

crossing-setup: $(SRAM_LIBS)
	rm -rf $(CHECKS_DIR)/crossing_setup
	mkdir -p $(CHECKS_DIR)/crossing_setup
	status=0; \
	for corner in $(CHECK_CORNERS); do \
		case $$corner in ss) lib=$(LIB_ss); spef=$(SPEF_ss) ;; tt) lib=$(LIB_tt); spef=$(SPEF_tt) ;; \
			ff) lib=$(LIB_ff); spef=$(SPEF_ff) ;; esac; \
		$(CHECK_ENV) CHECK_LIBS="$$lib $(SRAM_LIBS)" CHECK_SDC=$(SDC_func) CHECK_SPEF=$$spef \
		CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS_DIR)/crossing_setup \
		timeout 1800 $(STA_EXE) -no_init -threads $(CHECK_THREADS) -exit scripts/crossing_setup.tcl \
			> $(CHECKS_DIR)/crossing_setup/func_$$corner.log 2>&1 || status=1; \
		grep -q "^CROSSING SETUP REPORT func_$$corner" $(CHECKS_DIR)/crossing_setup/func_$$corner.log || status=1; \
		grep -E "^clk_|^CROSSING" $(CHECKS_DIR)/crossing_setup/func_$$corner.log || tail -n 10 $(CHECKS_DIR)/crossing_setup/func_$$corner.log; \
	done; \
	{ echo "mode,corner,crossing,end,setup_slack_ns,startpoint,endpoint"; \
	  cat $(CHECKS_DIR)/crossing_setup/*.csv; } > $(CHECKS_DIR)/crossing_setup.csv; \
	exit $$status

# self-test of the checks
# each check runs on a bad input made here from the layout, the netlists or the sources,
# and must reject it with its own message
SELFTEST_DIR = $(CHECKS_DIR)/selftest
SELFTEST_INPUTS = $(SELFTEST_DIR)/inputs
SELFTEST_CASES := tests/cases/checks
SELFTEST_DEF ?= $(FINAL_DEF)
SELFTEST_PLACED_DEF ?= $(PLACED_DEF)
SELFTEST_NETLIST ?= $(FINAL_NETLIST)
SELFTEST_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
SELFTEST_RESET_FLOP := \u_cfg_regs.s_axil_bvalid$$
SELFTEST_SCAN_FLOP := \u_aclr_unit.aclr_lower[0]$$
SELFTEST_MACRO := u_spec_bank1.u_sram
SELFTEST_MACRO_OFFSET := 3450
SELFTEST_MACRO_PIN := din0[3]
SELFTEST_PORT := ref_valid
SELFTEST_PORT_OFFSET := 10000
SELFTEST_DELAY_CELLS := 6000
SELFTEST_MODEL_PIN := ref_valid
SELFTEST_MODEL_SHIFT := 0.1
# the hold arc is raised past any slack that the pin may have under the test top; 2.5 ns was within
# the 3.26 ns of release run s9's models, and that case passed
SELFTEST_MODEL_HOLD_SHIFT := 10
SELFTEST_MODEL = $(HANDOFF_DIR)/$(TOP)_func_$(firstword $(HANDOFF_CORNERS)).lib
SELFTEST_SPARE_FLOP := g_spare\\[0\\].u_group.u_flop
SELFTEST_REVISION_TIE := u_cfg_regs.u_revision_tie_0.u_tie
SELFTEST_COUNT := 18
SELFTEST_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
# the bad layouts have no parasitics of their own, so every layout check estimates them
SELFTEST_LAYOUT = SPEF= SPEF_ss= SPEF_tt= SPEF_ff=

# $(call reconnect,NETLIST,COPY,INSTANCE,PIN,NET) copies a netlist with one pin of one instance reconnected
reconnect = CELL='$(3)' PIN=$(4) NET="$(5)" awk 'index($$0, " " ENVIRON["CELL"]) { inside = 1 } \
	inside && sub("[.]" ENVIRON["PIN"] "[(][^)]*[)]", "." ENVIRON["PIN"] "(" ENVIRON["NET"] ")") { done++; inside = 0 } \
	/;[ \t]*$$/ { inside = 0 } { print } END { exit done != 1 }' $(1) > $(2)

# $(call judge,CHECK,CASE,REASON,INPUT) gives the verdict on one case once its exit code is in rc
judge = { if [ $$rc -eq 0 ]; then echo "SELFTEST $(1) FAIL: $(4) passed"; \
	elif reason=$$(grep -r -h -m1 -E '$(3)' $(SELFTEST_DIR)/$(2)); then \
		echo "SELFTEST $(1) PASS: $(4) rejected with \"$$(echo "$$reason" | head -n 1 | sed 's/^ *//')\""; \
	else echo "SELFTEST $(1) FAIL: $(4) rejected, but not with '$(3)'"; fi; } | tee -a $(SELFTEST_DIR)/results.txt

# $(call no_input,CHECK,INPUT) records a bad input that could not be made
no_input = echo "SELFTEST $(1) FAIL: $(2) could not be made" | tee -a $(SELFTEST_DIR)/results.txt

.PHONY: checks-selftest selftest-load-test

checks-selftest: $(SRAM_LIBS)
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_INPUTS)/sdc $(addprefix $(SELFTEST_DIR)/,hold-area check-floorplan check-floorplan-strap check-floorplan-scan-mode check-floorplan-pin clock-tree hold-crossings \
		hold-crossings-pin crossing-setup model-compare xcheck xcheck-netlist scan-trace scan-shift check-floorplan-spare rtl-equivalence)

	@if awk -v count=$(SELFTEST_DELAY_CELLS) '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " $$2 + count " ;"; \
		for (i = 0; i < count; i++) print "    - selftest_hold_" i " sky130_fd_sc_hd__dlygate4sd3_1 ;"; added = 1; next } \
		{ print } END { exit !added }' $(SELFTEST_DEF) > $(SELFTEST_INPUTS)/delay_cells.def; then \
		$(SELFTEST_MAKE) hold-area FINAL_DEF=$(SELFTEST_INPUTS)/delay_cells.def CHECKS_DIR=$(SELFTEST_DIR)/hold-area \
			> $(SELFTEST_DIR)/hold-area/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,hold-area,hold-area,^HOLD AREA FAIL$$,$(notdir $(SELFTEST_DEF)) with $(SELFTEST_DELAY_CELLS) more delay cells); \
	else $(call no_input,hold-area,$(notdir $(SELFTEST_DEF)) with more delay cells); fi

	@if awk -v offset=$(SELFTEST_MACRO_OFFSET) '$$2 == "$(SELFTEST_MACRO)" && $$5 == "FIXED" { $$8 += offset; moved++ } \
		{ print } END { exit moved != 1 }' $(SELFTEST_PLACED_DEF) > $(SELFTEST_INPUTS)/macro_off_grid.def; then \
		$(SELFTEST_MAKE) check-floorplan PLACED_DEF=$(SELFTEST_INPUTS)/macro_off_grid.def -o $(SELFTEST_INPUTS)/macro_off_grid.def \
			> $(SELFTEST_DIR)/check-floorplan/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,check-floorplan,check-floorplan,^FAIL  $(SELFTEST_MACRO:%.u_sram=%) top edge on the 6.9 um grid,$(notdir $(SELFTEST_PLACED_DEF)) with $(SELFTEST_MACRO) moved off the 6.9 um grid); \
	else $(call no_input,check-floorplan,$(notdir $(SELFTEST_PLACED_DEF)) with $(SELFTEST_MACRO) moved); fi

	@if awk '!added && /^ *NEW met5 [0-9]+ \+ SHAPE STRIPE/ { print; $$9 += 10000; $$13 += 10000; added = 1 } \
		{ print } END { exit !added }' $(SELFTEST_PLACED_DEF) > $(SELFTEST_INPUTS)/strap_off_pitch.def; then \
		$(SELFTEST_MAKE) check-floorplan PLACED_DEF=$(SELFTEST_INPUTS)/strap_off_pitch.def -o $(SELFTEST_INPUTS)/strap_off_pitch.def \
			> $(SELFTEST_DIR)/check-floorplan-strap/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,check-floorplan,check-floorplan-strap,^FAIL  every met5 strap across the die,$(notdir $(SELFTEST_PLACED_DEF)) with a met5 strap 10 um off the pitch); \
	else $(call no_input,check-floorplan,$(notdir $(SELFTEST_PLACED_DEF)) with a met5 strap added); fi

	@if awk '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " $$2 + 1 " ;"; print "    - selftest_scan_mode_inverter sky130_fd_sc_hd__inv_2 ;"; next } \
		/^NETS [0-9]+ ;/ { print "NETS " $$2 + 1 " ;"; next } \
		/^END NETS/ { print "    - selftest_inverted_scan_mode ( selftest_scan_mode_inverter Y ) ( scan_out_gate_0 B ) + USE SIGNAL ;" } \
		/\( scan_out_gate_0 B \)/ { sub(/\( scan_out_gate_0 B \)/, "( selftest_scan_mode_inverter A )"); moved++ } \
		{ print } END { exit moved != 1 }' $(SELFTEST_PLACED_DEF) > $(SELFTEST_INPUTS)/scan_mode_inverted.def; then \
		$(SELFTEST_MAKE) check-floorplan PLACED_DEF=$(SELFTEST_INPUTS)/scan_mode_inverted.def -o $(SELFTEST_INPUTS)/scan_mode_inverted.def \
			> $(SELFTEST_DIR)/check-floorplan-scan-mode/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,check-floorplan,check-floorplan-scan-mode,^FAIL  chain 0 from scan_in to scan_out,$(notdir $(SELFTEST_PLACED_DEF)) with scan_out_gate_0 gated by an inverted scan_mode); \
	else $(call no_input,check-floorplan,$(notdir $(SELFTEST_PLACED_DEF)) with an inverter ahead of scan_out_gate_0); fi

	@if awk -v port='$(SELFTEST_PORT)' -v offset=$(SELFTEST_PORT_OFFSET) '$$1 == "-" && $$2 == port && $$4 == "NET" { pin = 1 } \
		pin && ($$2 == "PLACED" || $$2 == "FIXED") { $$4 += offset; pin = 0; moved++ } \
		{ print } END { exit moved != 1 }' $(SELFTEST_PLACED_DEF) > $(SELFTEST_INPUTS)/pin_moved.def; then \
		$(SELFTEST_MAKE) check-floorplan PLACED_DEF=$(SELFTEST_INPUTS)/pin_moved.def -o $(SELFTEST_INPUTS)/pin_moved.def \
			> $(SELFTEST_DIR)/check-floorplan-pin/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,check-floorplan,check-floorplan-pin,^FAIL  pins at their committed positions  $(SELFTEST_PORT) on,$(notdir $(SELFTEST_PLACED_DEF)) with $(SELFTEST_PORT) moved east along the north edge); \
	else $(call no_input,check-floorplan,$(notdir $(SELFTEST_PLACED_DEF)) with $(SELFTEST_PORT) moved); fi

	@if test -f $(SELFTEST_PLACED_DEF); then \
		$(SELFTEST_MAKE) clock-tree FINAL_DEF=$(SELFTEST_PLACED_DEF) $(SELFTEST_LAYOUT) CLOCK_TREE_RUNS=func_ss CHECKS_DIR=$(SELFTEST_DIR)/clock-tree \
			> $(SELFTEST_DIR)/clock-tree/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,clock-tree,clock-tree,^FAIL: clk_core has no clock tree buffers,$(notdir $(SELFTEST_PLACED_DEF)) before clock trees); \
	else $(call no_input,clock-tree,$(notdir $(SELFTEST_PLACED_DEF)) before clock trees); fi

	@if cat $(SDC_func) $(SELFTEST_CASES)/clk_tx_late.sdc > $(SELFTEST_INPUTS)/sdc/$(notdir $(SDC_func)) \
		&& cp $(SDC_COMMON) $(SELFTEST_INPUTS)/sdc/ && test -f $(SELFTEST_DEF); then \
		$(SELFTEST_MAKE) hold-crossings FINAL_DEF=$(SELFTEST_DEF) $(SELFTEST_LAYOUT) SDC_func=$(SELFTEST_INPUTS)/sdc/$(notdir $(SDC_func)) \
			CHECK_MODES=func CHECK_CORNERS=ff CHECKS_DIR=$(SELFTEST_DIR)/hold-crossings \
			> $(SELFTEST_DIR)/hold-crossings/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,hold-crossings,hold-crossings,^FAIL: clk_[a-z]+ to clk_tx hold slack -,$(notdir $(SELFTEST_DEF)) under the func SDC with clk_tx 2.5 ns late at ff); \
	else $(call no_input,hold-crossings,the func SDC with clk_tx late or $(SELFTEST_DEF)); fi

	@if mkdir -p $(SELFTEST_INPUTS)/sdc_async && cat $(SDC_func) $(SELFTEST_CASES)/clk_tx_asynchronous.sdc > $(SELFTEST_INPUTS)/sdc_async/$(notdir $(SDC_func)) \
		&& cp $(SDC_COMMON) $(SELFTEST_INPUTS)/sdc_async/ && test -f $(SELFTEST_DEF); then \
		$(SELFTEST_MAKE) crossing-setup FINAL_DEF=$(SELFTEST_DEF) $(SELFTEST_LAYOUT) SDC_func=$(SELFTEST_INPUTS)/sdc_async/$(notdir $(SDC_func)) \
			CHECK_CORNERS=ss CHECKS_DIR=$(SELFTEST_DIR)/crossing-setup \
			> $(SELFTEST_DIR)/crossing-setup/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,crossing-setup,crossing-setup,^CROSSING SETUP FAIL: no data path from clk_tx to clk_core,$(notdir $(SELFTEST_DEF)) under the func SDC with clk_tx asynchronous to clk_core); \
	else $(call no_input,crossing-setup,the func SDC with clk_tx asynchronous or $(SELFTEST_DEF)); fi

	@if awk -v pin='( $(SELFTEST_MACRO) $(SELFTEST_MACRO_PIN) )' '/^NETS [0-9]+ ;/ { nets = 1 } \
		nets && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1); cut++ } \
		{ print } END { exit cut != 1 }' $(SELFTEST_DEF) > $(SELFTEST_INPUTS)/sram_pin_open.def; then \
		$(SELFTEST_MAKE) hold-crossings FINAL_DEF=$(SELFTEST_INPUTS)/sram_pin_open.def $(SELFTEST_LAYOUT) \
			CHECK_MODES=func CHECK_CORNERS=ff CHECKS_DIR=$(SELFTEST_DIR)/hold-crossings-pin \
			> $(SELFTEST_DIR)/hold-crossings-pin/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,hold-crossings,hold-crossings-pin,^FAIL: $(subst [,\[,$(subst ],\],$(SELFTEST_MACRO)/$(SELFTEST_MACRO_PIN))) has no hold check and no reason,$(notdir $(SELFTEST_DEF)) with $(SELFTEST_MACRO)/$(SELFTEST_MACRO_PIN) left open); \
	else $(call no_input,hold-crossings,$(notdir $(SELFTEST_DEF)) with $(SELFTEST_MACRO)/$(SELFTEST_MACRO_PIN) left open); fi

	@if awk -v shift=$(SELFTEST_MODEL_SHIFT) '/pin\("$(SELFTEST_MODEL_PIN)"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { arc = 1 } \
		arc && /"[-0-9.]/ { rest = $$0; line = ""; while (match(rest, /-?[0-9]+[.][0-9]+/)) { \
			line = line substr(rest, 1, RSTART - 1) sprintf("%.6f", substr(rest, RSTART, RLENGTH) + shift); rest = substr(rest, RSTART + RLENGTH) } \
			$$0 = line rest; moved++ } \
		arc && /^      }$$/ { arc = 0; pin = 0 } { print } END { exit moved == 0 }' $(SELFTEST_MODEL) > $(SELFTEST_INPUTS)/model_setup_late.lib; then \
		$(SELFTEST_MAKE) model-compare HANDOFF_TEST_MODEL=$(SELFTEST_INPUTS)/model_setup_late.lib HANDOFF_TEST_DIR=$(SELFTEST_DIR)/model-compare/run \
			> $(SELFTEST_DIR)/model-compare/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,model-compare,model-compare,^FAIL: $(SELFTEST_MODEL_PIN) clk_[a-z]+ setup: model .* over the,$(notdir $(SELFTEST_MODEL)) with the setup arc of $(SELFTEST_MODEL_PIN) $(SELFTEST_MODEL_SHIFT) ns late); \
	else $(call no_input,model-compare,$(notdir $(SELFTEST_MODEL)) with the setup arc of $(SELFTEST_MODEL_PIN) moved); fi

	@$(SELFTEST_MAKE) selftest-load-test || true

	@if test -n "$(filter rtl/cfg_regs.sv,$(RTL_FILES))" \
		&& patch -s -o - rtl/cfg_regs.sv < $(SELFTEST_CASES)/cfg_regs_bvalid_reset.patch > $(SELFTEST_INPUTS)/cfg_regs.sv; then \
		$(SELFTEST_MAKE) xcheck XCHECK_RTL="$(patsubst rtl/cfg_regs.sv,$(SELFTEST_INPUTS)/cfg_regs.sv,$(RTL_FILES))" \
			CHECKS_DIR=$(SELFTEST_DIR)/xcheck > $(SELFTEST_DIR)/xcheck/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,xcheck,xcheck,^XCHECK s_axil_bvalid is x,the RTL without the s_axil_bvalid reset); \
	else $(call no_input,xcheck,the RTL without the s_axil_bvalid reset); fi

	@if $(call reconnect,$(SELFTEST_SYNTH_NETLIST),$(SELFTEST_INPUTS)/bvalid_no_reset.v,$(SELFTEST_RESET_FLOP),RESET_B,1'b1); then \
		$(SELFTEST_MAKE) xcheck-netlist XCHECK_NETLIST=$(SELFTEST_INPUTS)/bvalid_no_reset.v CHECKS_DIR=$(SELFTEST_DIR)/xcheck-netlist \
			> $(SELFTEST_DIR)/xcheck-netlist/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,xcheck-netlist,xcheck-netlist,^XCHECK s_axil_bvalid is x,$(notdir $(SELFTEST_SYNTH_NETLIST)) with RESET_B of s_axil_bvalid tied high); \
	else $(call no_input,xcheck-netlist,$(SELFTEST_SYNTH_NETLIST) with RESET_B of s_axil_bvalid tied high); fi

	@if $(call reconnect,$(SELFTEST_NETLIST),$(SELFTEST_INPUTS)/scd_open.v,$(SELFTEST_SCAN_FLOP),SCD,); then \
		$(SELFTEST_MAKE) scan-shift SCAN_NETLIST=$(SELFTEST_INPUTS)/scd_open.v CHECKS_DIR=$(SELFTEST_DIR)/scan-trace \
			> $(SELFTEST_DIR)/scan-trace/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,scan-shift,scan-trace,^ +SCD of .* is unconnected,$(notdir $(SELFTEST_NETLIST)) with one SCD open); \
	else $(call no_input,scan-shift,$(SELFTEST_NETLIST) with one SCD open); fi

	@if $(call reconnect,$(SELFTEST_NETLIST),$(SELFTEST_INPUTS)/sce_low.v,$(SELFTEST_SCAN_FLOP),SCE,1'b0); then \
		$(SELFTEST_MAKE) scan-shift SCAN_NETLIST=$(SELFTEST_INPUTS)/sce_low.v CHECKS_DIR=$(SELFTEST_DIR)/scan-shift \
			> $(SELFTEST_DIR)/scan-shift/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,scan-shift,scan-shift,^SCAN SHIFT FAIL: 1 of 8 chains,$(notdir $(SELFTEST_NETLIST)) with one SCE tied low); \
	else $(call no_input,scan-shift,$(SELFTEST_NETLIST) with one SCE tied low); fi

	@if awk -v name='$(SELFTEST_SPARE_FLOP)' '{ while ((at = index($$0, name)) > 0) { \
		$$0 = substr($$0, 1, at - 1) "g_extra" substr($$0, at + 7); renamed++ } print } END { exit renamed < 2 }' $(SELFTEST_PLACED_DEF) > $(SELFTEST_INPUTS)/spare_renamed.def; then \
		$(SELFTEST_MAKE) check-floorplan PLACED_DEF=$(SELFTEST_INPUTS)/spare_renamed.def -o $(SELFTEST_INPUTS)/spare_renamed.def \
			> $(SELFTEST_DIR)/check-floorplan-spare/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,check-floorplan,check-floorplan-spare,^FAIL  every flop is a scan flop. the spare flops aside  1 plain,$(notdir $(SELFTEST_PLACED_DEF)) with one spare flop renamed out of the spare pattern); \
	else $(call no_input,check-floorplan,$(notdir $(SELFTEST_PLACED_DEF)) with one spare flop renamed); fi

	@if awk -v name='$(SELFTEST_REVISION_TIE) ' 'index($$0, name) { inside = 1 } \
		inside && /[.](HI|LO)[(]/ { if (sub("[.]HI[(]", ".low(") || sub("[.]LO[(]", ".HI(")) swapped++ } \
		{ sub("[.]low[(]", ".LO("); print } /;[ \t]*$$/ { inside = 0 } END { exit swapped != 2 }' \
		$(SELFTEST_SYNTH_NETLIST) > $(SELFTEST_INPUTS)/revision_swapped.v; then \
		$(RTL_EQ_ENV) NETLIST=$(SELFTEST_INPUTS)/revision_swapped.v tools/rtl_equivalence.sh $(SELFTEST_DIR)/rtl-equivalence/run \
			> $(SELFTEST_DIR)/rtl-equivalence/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,rtl-equivalence,rtl-equivalence,^equivalence not proved,$(notdir $(SELFTEST_SYNTH_NETLIST)) with bit 0 of the metal revision on the tie cell's other pin); \
	else $(call no_input,rtl-equivalence,$(notdir $(SELFTEST_SYNTH_NETLIST)) with the revision tie swapped); fi

	@passed=$$(grep -c '^SELFTEST .* PASS: ' $(SELFTEST_DIR)/results.txt || true); \
	echo "SELFTEST $$passed of $(SELFTEST_COUNT) bad inputs rejected as expected"; test $$passed -eq $(SELFTEST_COUNT)

# the reset structure check must reject the register interface as it stood before its state machine
# stopped on clock edges and irq came from a register, and as it stood before its core event mask moved
# into a register of its own; each netlist is synthesized here from the patched RTL
RESET_SELFTEST_DIR = $(CHECKS_DIR)/selftest_reset
RESET_SELFTEST_CASES := async_handshake event_mask

# $(call reset_case,CASE) synthesizes the design with cfg_regs_CASE.patch applied and checks the netlist
reset_case = mkdir -p $(RESET_SELFTEST_DIR)/$(1)/inputs $(RESET_SELFTEST_DIR)/$(1)/synth $(RESET_SELFTEST_DIR)/$(1)/check \
	&& test -n "$(filter rtl/cfg_regs.sv,$(RTL_FILES))" \
	&& patch -s -o - rtl/cfg_regs.sv < $(SELFTEST_CASES)/cfg_regs_$(1).patch > $(RESET_SELFTEST_DIR)/$(1)/inputs/cfg_regs.sv \
	&& $(SYNTH_ENV) SYNTH_RTL="$(patsubst rtl/cfg_regs.sv,$(RESET_SELFTEST_DIR)/$(1)/inputs/cfg_regs.sv,$(RTL_FILES))" \
		SYNTH_OUT=$(RESET_SELFTEST_DIR)/$(1)/synth $(GATESYN) tools/synth.tcl > $(RESET_SELFTEST_DIR)/$(1)/synth/synth.log 2>&1 \
	&& { $(SELFTEST_MAKE) reset-structure RESET_NETLIST=$(RESET_SELFTEST_DIR)/$(1)/synth/$(TOP).v \
		RESET_REPORT=$(RESET_SELFTEST_DIR)/$(1)/check/reset_structure.rpt > $(RESET_SELFTEST_DIR)/$(1)/check/check.log 2>&1 && rc=0 || rc=$$?; }

.PHONY: reset-structure-selftest

reset-structure-selftest: SELFTEST_DIR = $(RESET_SELFTEST_DIR)
reset-structure-selftest: $(SRAM_LIBS)
	rm -rf $(RESET_SELFTEST_DIR)
	mkdir -p $(RESET_SELFTEST_DIR)
	@if $(call reset_case,async_handshake); then \
		$(call judge,reset-structure,async_handshake/check,^FAIL  u_cfg_regs.request. cleared by rst_cfg_n two edges later. samples u_cfg_regs.axi_state,the RTL with axi_state cleared at once by rst_cfg_n); \
		$(call judge,reset-structure,async_handshake/check,^FAIL  irq comes from logic,the RTL with irq formed from IRQ_STATUS and CTRL by logic); \
	else $(call no_input,reset-structure,the RTL of the register interface before its reset mend); fi
	@if $(call reset_case,event_mask); then \
		$(call judge,reset-structure,event_mask/check,^FAIL  u_cfg_regs.u_core_reset_sync.release_stages. changed by rst_core_n between clock edges. is sampled by 4 registers,the RTL with the core event mask in the logic of IRQ_STATUS and irq); \
	else $(call no_input,reset-structure,the RTL of the register interface before its core event mask moved into a register); fi
	@passed=$$(grep -c '^SELFTEST reset-structure PASS: ' $(RESET_SELFTEST_DIR)/results.txt || true); \
	echo "SELFTEST $$passed of 3 faults found by the reset structure check"; test $$passed -eq 3

# the load test's cases need the hand-off views only, so they also run on their own
selftest-load-test:
	mkdir -p $(SELFTEST_INPUTS) $(SELFTEST_DIR)/model-load-test $(SELFTEST_DIR)/model-load-test-hold
	rm -rf $(SELFTEST_DIR)/model-load-test/* $(SELFTEST_DIR)/model-load-test-hold/*
	test ! -f $(SELFTEST_DIR)/results.txt || sed -i '/^SELFTEST model-load-test /d' $(SELFTEST_DIR)/results.txt

	@if awk '/pin\("$(SELFTEST_MODEL_PIN)"\)/ { pin = 1 } pin && /timing\(\) \{/ { skip = 1; depth = 0 } \
		skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) { skip = 0; cut++ } next } \
		pin && /^    }$$/ { pin = 0 } { print } END { exit cut == 0 }' $(SELFTEST_MODEL) > $(SELFTEST_INPUTS)/model_no_arcs.lib; then \
		$(SELFTEST_MAKE) model-load-test HANDOFF_TEST_MODEL=$(SELFTEST_INPUTS)/model_no_arcs.lib HANDOFF_TEST_DIR=$(SELFTEST_DIR)/model-load-test/run \
			> $(SELFTEST_DIR)/model-load-test/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,model-load-test,model-load-test,^FAIL: the path into the block through u_oca/$(SELFTEST_MODEL_PIN) is not timed,$(notdir $(SELFTEST_MODEL)) without the arcs of $(SELFTEST_MODEL_PIN)); \
	else $(call no_input,model-load-test,$(notdir $(SELFTEST_MODEL)) without the arcs of $(SELFTEST_MODEL_PIN)); fi

	@if awk -v shift=$(SELFTEST_MODEL_HOLD_SHIFT) '/pin\("$(SELFTEST_MODEL_PIN)"\)/ { pin = 1 } pin && /timing_type : hold_rising/ { arc = 1 } \
		arc && /"[-0-9.]/ { rest = $$0; line = ""; while (match(rest, /-?[0-9]+[.][0-9]+/)) { \
			line = line substr(rest, 1, RSTART - 1) sprintf("%.6f", substr(rest, RSTART, RLENGTH) + shift); rest = substr(rest, RSTART + RLENGTH) } \
			$$0 = line rest; moved++ } \
		arc && /^      }$$/ { arc = 0; pin = 0 } { print } END { exit moved == 0 }' $(SELFTEST_MODEL) > $(SELFTEST_INPUTS)/model_hold_late.lib; then \
		$(SELFTEST_MAKE) model-load-test HANDOFF_TEST_MODEL=$(SELFTEST_INPUTS)/model_hold_late.lib HANDOFF_TEST_DIR=$(SELFTEST_DIR)/model-load-test-hold/run \
			> $(SELFTEST_DIR)/model-load-test-hold/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,model-load-test,model-load-test-hold,^FAIL: into +hold +clk_tx +u_oca/$(SELFTEST_MODEL_PIN) +-[0-9.]+ ns,$(notdir $(SELFTEST_MODEL)) with the hold arc of $(SELFTEST_MODEL_PIN) $(SELFTEST_MODEL_HOLD_SHIFT) ns late); \
	else $(call no_input,model-load-test,$(notdir $(SELFTEST_MODEL)) with the hold arc of $(SELFTEST_MODEL_PIN) moved); fi

	@passed=$$(grep -c '^SELFTEST model-load-test PASS: ' $(SELFTEST_DIR)/results.txt || true); \
	echo "SELFTEST $$passed of 2 bad models rejected by the load test"; test $$passed -eq 2
