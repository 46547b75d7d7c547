SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := test

TOP := tangier_oca
CONFIG := signoff/$(TOP).toml

# design
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
SDC_COMMON := constraints/$(TOP)_common.sdc

# kit and platform
KIT := $(PDK_ROOT)/sky130A/libs.ref
LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# SRAM views
# the flow and synthesis read copies of the macros' Liberty without the 0.04 ns pin limit
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS := $(SRAM_MACROS:%=$(KIT)/sky130_sram_macros/lef/%.lef)
SRAM_LIBS := $(SRAM_MACROS:%=build/synth/lib/%_TT_1p8V_25C.lib)

build/synth/lib/%.lib: $(KIT)/sky130_sram_macros/lib/%.lib scripts/sram_liberty.py
	mkdir -p $(@D)
	python3 scripts/sram_liberty.py $< $@

# content stamps
# a stage depends on build/stamps/NAME.sha, which is rewritten only when the content of the files
# in STAMP_NAME or the words in STAMP_NAME_SETTINGS change, so new dates alone redo nothing
build/stamps/%.sha: FORCE
	@test -n "$(STAMP_$*)" || { echo "no inputs listed for stamp $*" >&2; exit 1; }
	@mkdir -p $(@D)
	@{ echo '$(STAMP_$*_SETTINGS)'; sha256sum $(STAMP_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

FORCE:

include tools/tools.mk
include tools/checks.mk
-include flow/flow.mk

build/stamps/synth.sha: $(SRAM_LIBS)
build/stamps/eq_$(EQ_NAME).sha: $(EQ_NETLIST) $(SRAM_LIBS)

PLACED_DEF ?= build/flow/place/$(TOP).def
PLACED_NETLIST ?= build/flow/place/$(TOP).v
FINAL_DEF ?= build/flow/final/$(TOP).def
FINAL_GDS ?= build/flow/final/$(TOP).gds
EARLY_FROM ?= $(SYNTH_NETLIST)

.PHONY: synth equivalence early bench test signoff proofs lint lint-selftest

synth: $(SYNTH_NETLIST)

equivalence: $(EQ_DIR)/passed

early: $(EARLY_FROM)
	signoff run $(CONFIG) --early $(EARLY_FROM) --out build/signoff_early

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_bench

# lint
# any warning of Verilator's -Wall fails, except those waived in LINT_WAIVERS; the kit cells are read
# as port declarations and the macros as their bench models
LINT_DIR ?= build/lint
LINT_WAIVERS := tests/lint/waivers.vlt
LINT_CELLS := $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v

lint:
	test -n "$(RTL_FILES)" || { echo "lint: design.json lists no RTL files" >&2; exit 1; }
	mkdir -p $(LINT_DIR)
	verilator --lint-only -Wall --top-module $(TOP) $(LINT_WAIVERS) $(LINT_CELLS) $(SRAM_MODELS) $(RTL_FILES) \
		> $(LINT_DIR)/lint.log 2>&1 || { cat $(LINT_DIR)/lint.log >&2; exit 1; }
	@echo "LINT PASS: $(words $(RTL_FILES)) files, no warning outside $(LINT_WAIVERS)"

# the lint must reject the magnitude index of lag_correlator as it stood before its decode
lint-selftest: SELFTEST_DIR = $(CHECKS_DIR)/selftest_lint
lint-selftest:
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)/inputs $(SELFTEST_DIR)/lint
	@if test -n "$(filter rtl/lag_correlator.sv,$(RTL_FILES))" \
		&& patch -s -o - rtl/lag_correlator.sv < $(SELFTEST_CASES)/lag_correlator_index.patch > $(SELFTEST_DIR)/inputs/lag_correlator.sv; then \
		$(MAKE) --no-print-directory lint LINT_DIR=$(SELFTEST_DIR)/lint \
			RTL_FILES="$(patsubst rtl/lag_correlator.sv,$(SELFTEST_DIR)/inputs/lag_correlator.sv,$(RTL_FILES))" \
			> $(SELFTEST_DIR)/lint/check.log 2>&1 && rc=0 || rc=$$?; \
		$(call judge,lint,lint,^%Warning-WIDTHTRUNC: .*lag_correlator.sv:[0-9:]+ Bit extraction of array\[2:0\] requires 2 bit index,the RTL with the magnitude index of lag_correlator out of range); \
	else $(call no_input,lint,the RTL with the magnitude index of lag_correlator out of range); fi
	@grep -q '^SELFTEST lint PASS: ' $(SELFTEST_DIR)/results.txt

# reset structure of the synthesized netlist
# every reset port is checked in func, with the scan controls low; only the twiddle bank's contents
# outlive a reset, and its port 0 is the one that writes them
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_REPORT ?= build/checks/reset_structure.rpt
RESET_PORTS := rst_core_n rst_tx_n rst_cfg_n rst_orx_n
RESET_PERSISTENT := u_twiddle_bank.u_sram:csb0,web0,wmask0,addr0,din0
RESET_ASYNC_OUTPUTS := irq

.PHONY: reset-structure

reset-structure: $(RESET_NETLIST) $(SRAM_LIBS)
	mkdir -p $(dir $(RESET_REPORT))
	timeout 600 python3 scripts/reset_structure.py $(RESET_NETLIST) --liberty $(LIB_SLOW) $(SRAM_LIBS) \
		--constant scan_mode=0 scan_en=0 --reset $(RESET_PORTS) --persistent $(RESET_PERSISTENT) \
		--async-output $(RESET_ASYNC_OUTPUTS) --report $(RESET_REPORT)

# proofs
# the divider's gate with scan_en inverted at SCE (mutant clock_gate.sv:8) changes no output: the design
# holds the divider idle whenever its gate is closed, and an idle divider ignores the extra edges
# the TAIL match of fft_engine stuck at 1 (mutant fft_engine.sv:262) changes no load of exponents, because
# wait_count reaches 14 in no other state
PROOF_DIR ?= build/formal
PROOF_SOURCES := $(wildcard tests/formal/*) $(RTL_FILES)

proofs: $(PROOF_DIR)/divider_gate/PASS $(PROOF_DIR)/divider_clock/PASS $(PROOF_DIR)/fft_tail/PASS

$(PROOF_DIR)/divider_gate.json: $(PROOF_SOURCES)
	mkdir -p $(PROOF_DIR)
	cd tests/formal && yosys -q -l $(abspath $(PROOF_DIR))/divider_gate_model.log -s divider_gate_model.ys
	python3 tests/formal/single_clock.py $@ $(PROOF_DIR)/divider_gate_single.json divider_gate_proof clk_core

$(PROOF_DIR)/divider_gate/PASS: $(PROOF_DIR)/divider_gate.json
	cd tests/formal && sby -f -d $(abspath $(PROOF_DIR))/divider_gate divider_gate.sby
	test -f $@

$(PROOF_DIR)/divider_clock/PASS: $(PROOF_SOURCES)
	mkdir -p $(PROOF_DIR)
	cd tests/formal && sby -f -d $(abspath $(PROOF_DIR))/divider_clock divider_clock.sby
	test -f $@

$(PROOF_DIR)/fft_tail/PASS: $(PROOF_SOURCES)
	mkdir -p $(PROOF_DIR)
	cd tests/formal && sby -f -d $(abspath $(PROOF_DIR))/fft_tail fft_tail.sby
	test -f $@

# what CI runs on every landing
test:
	$(MAKE) lint
	$(MAKE) reset-structure
	$(MAKE) reset-structure-selftest
	$(MAKE) bench
	$(MAKE) check-floorplan
	$(MAKE) check-place
	$(MAKE) equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_NAME=placed
	$(MAKE) early EARLY_FROM=$(PLACED_DEF)

# the whole sign-off, then the floorplan check on the placement that was routed, the project's own
# checks on the same layout and its extracted parasitics, and the hand-off views; every part runs,
# and the target fails if any of them failed
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_SPEF = build/signoff/full/parasitics
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	$(MAKE) xcheck xcheck-netlist XCHECK_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) reset-structure RESET_NETLIST=$(FINAL_NETLIST) RESET_REPORT=build/checks/reset_structure_final.rpt || status=1; \
	$(MAKE) check-floorplan check-place || status=1; \
	$(MAKE) checks FINAL_DEF=$(FINAL_DEF) SPEF_ss=$(SIGNOFF_SPEF)/ss_100C_1v60.spef \
	  SPEF_tt=$(SIGNOFF_SPEF)/tt_025C_1v80.spef SPEF_ff=$(SIGNOFF_SPEF)/ff_n40C_1v95.spef || status=1; \
	$(MAKE) views || status=1; \
	exit $$status
