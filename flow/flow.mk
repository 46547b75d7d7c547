FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/config.mk
-include $(PROJECT_DIR)/tools/layout.mk

LAYOUT_CORES ?= 8
PYTHON ?= python3
RESULTS_BASE = $(LAYOUT_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAMP_DIR = $(LAYOUT_DIR)/stamps
PLACED_DEF ?= build/flow/place/$(DESIGN_NAME).def
PLACED_NETLIST ?= build/flow/place/$(DESIGN_NAME).v
PLATFORM_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  NUM_CORES=$(LAYOUT_CORES) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
  LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) FLOORPLAN_DIR=$(abspath $(FLOORPLAN_DIR)) VIEW_DIR=$(abspath $(VIEW_DIR)) \
  OPENROAD_EXE=$(OPENROAD_EXE)

define need_router
	@test -x "$(OPENROAD_EXE)" || { echo "flow: OPENROAD_EXE does not name the router" >&2; exit 1; }
endef

.PHONY: floorplan place place-report check-floorplan check-place

# run-time SRAM views
$(SRAM_LIB_DIR)/%.lib: $(SRAM_DIR)/lib/%.lib $(PROJECT_DIR)/scripts/sram_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) $(PROJECT_DIR)/scripts/sram_liberty.py $< $@

$(VIEW_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

VIEWS = $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)

# floorplan.mk has no rule of its own, so that no other target remakes it as an included makefile
$(FLOORPLAN_DIR)/floorplan.json: $(SYNTH_NETLIST) $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/pins.csv $(VIEWS)
	$(PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(SYNTH_NETLIST) \
	  --liberty $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --macro-lef $(ADDITIONAL_LEFS) --pins $(FLOW_DIR)/pins.csv --out $(FLOORPLAN_DIR)

# a stage reruns only when the content of its inputs changes
define content_stamp
$(STAMP_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(LAYOUT_SDC) $(wildcard $(dir $(LAYOUT_SDC))*.sdc) $(VIEWS) \
  $(FLOORPLAN_DIR)/floorplan.json $(FLOW_DIR)/config.mk $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_pitch.tcl $(FLOW_DIR)/tapcell.tcl \
  $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/spare_keep.tcl
FLOORPLAN_MADE = $(FLOORPLAN_DIR)/floorplan.mk $(FLOORPLAN_DIR)/macros.tcl
PLACE_INPUTS = $(RESULTS_BASE)/2_floorplan.odb $(RESULTS_BASE)/2_floorplan.sdc $(FLOW_DIR)/config.mk \
  $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/tie_padding.tcl $(FLOW_DIR)/detail_place_pre.tcl $(FLOW_DIR)/place_repair.tcl \
  $(FLOW_DIR)/spare_place.tcl $(FLOW_DIR)/spare_plan.py
PLACE_MADE = $(FLOORPLAN_DIR)/pins.tcl
# settings of other steps given on the command line (equivalence, early sign-off) leave the layout alone
STAMP_SETTINGS = $(LAYOUT_CORES) $(OPENROAD_EXE) $(filter-out EQ_% EARLY_% ROUTE_% FINAL_% ECO_% HANDOFF_% SIGNOFF_% CLOCK_% CTS_% PORT_BUFFER=% SETUP_% HOLD_% SPEF% XCHECK_% RESET_% CHECK_% CHECKS_% SCAN_% SELFTEST_%,$(MAKEOVERRIDES))

$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_MADE),$(STAMP_SETTINGS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS),$(PLACE_MADE),$(STAMP_SETTINGS)))

# the SDC is sourced from its own folder, where it finds the files it sources
$(RESULTS_BASE)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(need_router)
	@mkdir -p $(RESULTS_BASE)
	cp $(SYNTH_NETLIST) $(RESULTS_BASE)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC))" > $(RESULTS_BASE)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(RESULTS_BASE)/3_place.odb: $(STAMP_DIR)/place.sha
	$(need_router)
	$(ORFS) do-place

# the open tools cannot read the router's database, so layouts leave as DEF
$(RESULTS_BASE)/%.def: $(RESULTS_BASE)/%.odb $(FLOW_DIR)/write_def.tcl
	$(need_router)
	LAYOUT_DB=$< LAYOUT_DEF=$@ LAYOUT_NETLIST=$(@:.def=.v) $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/write_def.tcl

$(PLACED_DEF): $(RESULTS_BASE)/3_place.def
	@mkdir -p $(@D)
	cp $< $@
	cp $(<:.def=.v) $(PLACED_NETLIST)

$(PLACED_NETLIST): $(PLACED_DEF)

floorplan: $(RESULTS_BASE)/2_floorplan.def

place: $(PLACED_DEF)

place-report: $(RESULTS_BASE)/3_place.odb $(PLACED_DEF)
	$(need_router)
	@mkdir -p $(LAYOUT_REPORTS)
	LAYOUT_DB=$(RESULTS_BASE)/3_place.odb LAYOUT_SDC=$(RESULTS_BASE)/3_place.sdc \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) REPORT_DIR=$(LAYOUT_REPORTS) \
	  $(OPENROAD_EXE) -no_init -threads $(LAYOUT_CORES) -exit $(FLOW_DIR)/report_place.tcl \
	  > $(LAYOUT_REPORTS)/place_report.log 2>&1 || { tail -20 $(LAYOUT_REPORTS)/place_report.log; exit 1; }
	grep -E '^clock |^worst slack|^tns|^Design area|GRT-9012|GRT-0115' $(LAYOUT_REPORTS)/place_report.log
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_LEFS="$(PLATFORM_LEFS) $(ADDITIONAL_LEFS)" \
	  LAYOUT_IMAGE=$(LAYOUT_REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(FLOW_DIR)/layout_image.tcl > $(LAYOUT_REPORTS)/place_image.log 2>&1
	test -s $(LAYOUT_REPORTS)/3_place.png

# legality and supply connections of the placed design
check-place: $(RESULTS_BASE)/3_place.odb
	$(need_router)
	LAYOUT_DB=$< $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/check_place.tcl

check-floorplan: $(PLACED_DEF)
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py $(PLACED_DEF) \
	  --lef $(PLATFORM_LEFS) $(ADDITIONAL_LEFS) --liberty $(SLOW_LIB_FILES) \
	  --config $(FLOW_DIR)/config.mk --interface $(PROJECT_DIR)/doc/interface.rst --pins $(FLOW_DIR)/pins.csv \
	  --netlist $(SYNTH_NETLIST)

FORCE:

# clock trees, routing and the final views
-include $(FLOW_DIR)/route.mk
