ROUTE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(ROUTE_FLOW_DIR)/..)
PLACED_DB ?= $(RESULTS_BASE)/3_place.odb
ROUTE_DIR ?= $(LAYOUT_DIR)/route
FINAL_DIR ?= $(PROJECT_DIR)/build/flow/final
FINAL_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_NETLIST ?= $(FINAL_DIR)/$(DESIGN_NAME).v
FINAL_GDS ?= $(FINAL_DIR)/$(DESIGN_NAME).gds
ROUTE_REPORTS = $(ROUTE_DIR)/reports
ROUTE_STAMPS = $(ROUTE_DIR)/stamps
ROUTE_CORES ?= 8
# the final layout is that of the ECO round on the routed one, with its met5 straps widened
FINAL_SOURCE ?= $(ROUTE_DIR)/5_straps.odb
# met5 straps of the final layout; the grid is built with 3.2 um straps, and they are widened after
# routing because a chip grid on met5, the kit's top metal, feeds them at the die's edges only,
# where 3.2 um left 3.0% of drop on VSS, and wider straps in the grid moved the placement (run p1)
STRAP_WIDTH ?= 9.6
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# constraints of both modes, and what they source
FUNC_SDC ?= $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_func.sdc
SHIFT_SDC ?= $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_shift.sdc
ROUTE_SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC) $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_common.sdc /opt/signoff/sdc.tcl
# and2_0 is left out of every repair, because in orientation FS it breaks npc.2 against a cell on its left
ROUTE_DONT_USE ?= sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0

# clock tree; the stages, cells and loads follow the specification's clock tree budget
CLOCK_ROOT_MUX ?= sky130_fd_sc_hd__mux2_8
CLOCK_TRUNK_DRIVER ?= sky130_fd_sc_hd__clkinv_16
CLOCK_TRUNK_REPEATER ?= sky130_fd_sc_hd__clkinv_16
CLOCK_REPEATER_SPAN ?= 1200
CLOCK_TAP_PITCH ?= 550
CLOCK_TAP_BUFFER ?= sky130_fd_sc_hd__clkbuf_16
CLOCK_TAP_INVERTER ?= sky130_fd_sc_hd__clkinv_16
CLOCK_TAP_LOADS ?= 8
CLOCK_RIB_INVERTER ?= sky130_fd_sc_hd__clkinv_16
CLOCK_RIB_HEADS ?= 8
CLOCK_CLUSTER_SINKS ?= 16
# a head's estimated load; sign-off holds clock pins to 150 ps at tt, and the extracted
# wires come out longer than the estimate
CLOCK_HEAD_LOAD ?= 0.036
CLOCK_HEAD_INVERTER ?= sky130_fd_sc_hd__clkinv_4
CTS_ROOT_BUFFER ?= sky130_fd_sc_hd__clkbuf_16
PORT_BUFFER ?= sky130_fd_sc_hd__buf_4
CTS_MAX_SKEW ?= 0.25
# the builder makes the trees of clk_tx, clk_cfg and clk_orx and balances no branch against
# another, because the flow pads them after the tree
CTS_ARGS ?= -distance_between_buffers 1200 -sink_clustering_size 40 -no_insertion_delay
CLOCK_BALANCE_SCENE ?= func_ss
CLOCK_BALANCE_TOLERANCE ?= 0.08
# early taps and ribs are padded to within 0.10 and 0.15 ns of the latest cluster, and then
# early clusters to within the window, which the skew limit and the routed spread set
CLOCK_TAP_WINDOW ?= 0.10
CLOCK_RIB_WINDOW ?= 0.15
CLOCK_BALANCE_WINDOW ?= 0.25
SETUP_SLACK_MARGIN ?= 0.05
HOLD_SLACK_MARGIN ?= 0.10

# routing
ROUTE_LAYER_ADJUSTMENTS ?= met1 0.2 met2 0.2 met3 0.2 met4 0.2
# global routing still overflows at the twiddle bank's gaps; detailed routing closes there with no
# marker, so the layout goes on to sign-off and the overflow stays an open item
ROUTE_ALLOW_CONGESTION ?= 1
ROUTE_TIME_LIMIT ?= 0
ANTENNA_DIODE ?= sky130_fd_sc_hd__diode_2
ANTENNA_RATIO_MARGIN ?= 30
ROUTE_SEED ?= 0
# extraction rules of the repair on routed wires, the kit's maximum ones as at sign-off's
# slow corner, and the kit's resistance of each cut in ohms
ROUTE_RCX_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ROUTE_CUT_RESISTANCE ?= mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
FILL_CELLS ?= sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# GDS
KIT_DIR = $(PDK_ROOT)/sky130A/libs.ref
CELL_GDS ?= $(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS ?= $(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/sky130_sram_macros/gds/$(m).gds)

-include $(PROJECT_DIR)/tools/route_hooks.mk

CLOCK_SETTINGS = CLOCK_ROOT_MUX CLOCK_TRUNK_DRIVER CLOCK_TRUNK_REPEATER CLOCK_REPEATER_SPAN CLOCK_TAP_PITCH CLOCK_TAP_BUFFER \
  CLOCK_TAP_INVERTER CLOCK_TAP_LOADS CLOCK_RIB_INVERTER CLOCK_RIB_HEADS CLOCK_CLUSTER_SINKS CLOCK_HEAD_LOAD CLOCK_HEAD_INVERTER \
  CTS_ROOT_BUFFER PORT_BUFFER CTS_MAX_SKEW CTS_ARGS CLOCK_BALANCE_SCENE CLOCK_BALANCE_TOLERANCE CLOCK_TAP_WINDOW CLOCK_RIB_WINDOW \
  CLOCK_BALANCE_WINDOW

# the halo is read from the floorplan's make include when the recipe runs, because a clean
# build writes that file only after make has read this one
ROUTE_ENV = FLOW_DIR=$(ROUTE_FLOW_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
  FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) DONT_USE_CELLS="$(ROUTE_DONT_USE)" \
  MACRO_PLACE_HALO="$$(sed -n 's/^export MACRO_PLACE_HALO = //p' $(FLOORPLAN_DIR)/floorplan.mk)" REPORT_DIR=$(ROUTE_REPORTS) \
  $(foreach setting,$(CLOCK_SETTINGS),$(setting)="$($(setting))") \
  SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) ROUTE_LAYER_ADJUSTMENTS="$(ROUTE_LAYER_ADJUSTMENTS)" \
  ROUTE_ALLOW_CONGESTION=$(ROUTE_ALLOW_CONGESTION) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) \
  ANTENNA_DIODE=$(ANTENNA_DIODE) ANTENNA_RATIO_MARGIN=$(ANTENNA_RATIO_MARGIN) ROUTE_SEED=$(ROUTE_SEED) \
  ROUTE_RCX_RULES=$(ROUTE_RCX_RULES) ROUTE_CUT_RESISTANCE="$(ROUTE_CUT_RESISTANCE)" \
  FILL_CELLS="$(FILL_CELLS)" ROUTE_PRE_HOOKS="$(ROUTE_PRE_HOOKS)" ROUTE_HOOKS="$(ROUTE_HOOKS)"

define route_need_router
	@test -x "$(OPENROAD_EXE)" || { echo "route: OPENROAD_EXE does not name the router" >&2; exit 1; }
endef

# each stage reruns only when the content of its inputs or its settings change
define route_stamp
$(ROUTE_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "route: $(1) inputs changed"; fi
endef

ROUTE_COMMON = $(ROUTE_FLOW_DIR)/load_layout.tcl $(ROUTE_FLOW_DIR)/tie_padding.tcl $(ROUTE_SDC_FILES) \
  $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
CTS_INPUTS = $(PLACED_DB) $(ROUTE_COMMON) $(ROUTE_FLOW_DIR)/cts.tcl $(ROUTE_FLOW_DIR)/clock_trunk.tcl \
  $(ROUTE_FLOW_DIR)/clock_balance.tcl
ROUTE_INPUTS = $(ROUTE_DIR)/4_cts.odb $(ROUTE_COMMON) $(ROUTE_FLOW_DIR)/route.tcl $(ROUTE_PRE_HOOKS) $(ROUTE_HOOKS)
STRAPS_INPUTS = $(ROUTE_DIR)/5_eco.odb $(ROUTE_FLOW_DIR)/strap_width.tcl
FINAL_INPUTS = $(FINAL_SOURCE) $(ROUTE_FLOW_DIR)/write_def.tcl
ECO_HOLD_MARGIN ?= -0.001
# the round's extraction reads slews up to 5% under sign-off's, which left antenna buffers
# at 0.79 ns after it, so it keeps a tenth of each slew limit in hand
ECO_SLEW_MARGIN ?= 10
# setup repair in the round only sizes and swaps pins, because new buffers on a locked
# placement lengthened the rerouted wires more than they gained
ECO_SETUP_MOVES ?= sizeup,swap
# the ECO round reads the routed layout's parasitics at the slow and the fast corner, extracted
# with the kit's maximum and minimum rules as sign-off extracts them, so that make needs no
# sign-off run before the round
ECO_SPEF_DIR ?= $(ROUTE_DIR)/eco_parasitics
ECO_SPEF_SS = $(ECO_SPEF_DIR)/ss_100C_1v60.spef
ECO_SPEF_FF = $(ECO_SPEF_DIR)/ff_n40C_1v95.spef
ECO_INPUTS = $(ROUTE_DIR)/5_route.odb $(ECO_SPEF_SS) $(ECO_SPEF_FF) $(ROUTE_COMMON) $(ROUTE_FLOW_DIR)/eco.tcl \
  $(ROUTE_FLOW_DIR)/clock_balance.tcl
GDS_INPUTS = $(FINAL_DEF) $(ROUTE_FLOW_DIR)/stream_gds.py $(PLATFORM_LEFS) $(ADDITIONAL_LEFS) $(CELL_GDS) $(MACRO_GDS)

ROUTE_TOOL_SETTINGS = $(ROUTE_CORES) $(OPENROAD_EXE)
$(eval $(call route_stamp,cts,$(CTS_INPUTS),$(ROUTE_TOOL_SETTINGS) $(foreach setting,$(CLOCK_SETTINGS),$($(setting))) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(ROUTE_DONT_USE)))
$(eval $(call route_stamp,route,$(ROUTE_INPUTS),$(ROUTE_TOOL_SETTINGS) $(ROUTE_HOOK_SETTINGS) $(CTS_MAX_SKEW) $(ROUTE_LAYER_ADJUSTMENTS) $(ROUTE_ALLOW_CONGESTION) $(ROUTE_TIME_LIMIT) $(ANTENNA_DIODE) $(ANTENNA_RATIO_MARGIN) $(ROUTE_SEED) $(ROUTE_RCX_RULES) $(ROUTE_CUT_RESISTANCE) $(FILL_CELLS) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)))
$(eval $(call route_stamp,eco,$(ECO_INPUTS),$(ROUTE_TOOL_SETTINGS) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_SETUP_MOVES) $(CLOCK_BALANCE_SCENE) $(CLOCK_BALANCE_TOLERANCE) $(CLOCK_BALANCE_WINDOW) $(ROUTE_SEED) $(FILL_CELLS) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)))
$(eval $(call route_stamp,straps,$(STRAPS_INPUTS),$(OPENROAD_EXE) $(STRAP_WIDTH)))
$(eval $(call route_stamp,final,$(FINAL_INPUTS),$(OPENROAD_EXE) $(FINAL_SOURCE)))
$(eval $(call route_stamp,gds,$(GDS_INPUTS),$(KLAYOUT_PYTHON)))

# a stage writes its database under a temporary name, so that a failed run leaves none
$(ROUTE_DIR)/4_cts.odb: $(ROUTE_STAMPS)/cts.sha
	$(route_need_router)
	@mkdir -p $(ROUTE_REPORTS)
	$(ROUTE_ENV) LAYOUT_DB_IN=$(abspath $(PLACED_DB)) LAYOUT_DB_OUT=$@.partial \
	  $(OPENROAD_EXE) -no_init -threads $(ROUTE_CORES) -exit $(ROUTE_FLOW_DIR)/cts.tcl \
	  > $(ROUTE_DIR)/4_cts.log 2>&1 || { tail -30 $(ROUTE_DIR)/4_cts.log; exit 1; }
	mv $@.partial $@
	grep -E 'FLW-095[134]|^worst slack|^tns' $(ROUTE_DIR)/4_cts.log

$(ROUTE_DIR)/5_route.odb: $(ROUTE_STAMPS)/route.sha
	$(route_need_router)
	@mkdir -p $(ROUTE_REPORTS)
	$(ROUTE_ENV) LAYOUT_DB_IN=$(ROUTE_DIR)/4_cts.odb LAYOUT_DB_OUT=$@.partial \
	  $(OPENROAD_EXE) -no_init -threads $(ROUTE_CORES) -exit $(ROUTE_FLOW_DIR)/route.tcl \
	  > $(ROUTE_DIR)/5_route.log 2>&1 || { tail -30 $(ROUTE_DIR)/5_route.log; exit 1; }
	mv $@.partial $@
	grep -E 'FLW-096|^worst slack|^tns|GRT-0012|overflow' $(ROUTE_DIR)/5_route.log

$(eval $(call route_stamp,eco_parasitics,$(ROUTE_DIR)/5_route.odb $(ROUTE_FLOW_DIR)/write_views.tcl,$(OPENROAD_EXE) $(HANDOFF_CUT_RESISTANCE)))

$(ECO_SPEF_DIR)/%.spef: $(ROUTE_STAMPS)/eco_parasitics.sha
	$(route_need_router)
	@mkdir -p $(@D)
	HANDOFF_STEP=parasitics LAYOUT_DB=$(ROUTE_DIR)/5_route.odb HANDOFF_SPEF=$@.partial \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_$*) HANDOFF_CUT_RESISTANCE="$(HANDOFF_CUT_RESISTANCE)" \
	  $(OPENROAD_EXE) -no_init -threads $(ROUTE_CORES) -exit $(ROUTE_FLOW_DIR)/write_views.tcl \
	  > $(ECO_SPEF_DIR)/$*.log 2>&1 || { tail -20 $(ECO_SPEF_DIR)/$*.log; exit 1; }
	mv $@.partial $@

# one repair round on the extracted parasitics, rerouting only what it touched
$(ROUTE_DIR)/5_eco.odb: $(ROUTE_STAMPS)/eco.sha
	$(route_need_router)
	$(ROUTE_ENV) LAYOUT_DB_IN=$(ROUTE_DIR)/5_route.odb LAYOUT_DB_OUT=$@.partial \
	  ECO_SPEF_SS=$(ECO_SPEF_SS) ECO_SPEF_FF=$(ECO_SPEF_FF) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MOVES=$(ECO_SETUP_MOVES) \
	  $(OPENROAD_EXE) -no_init -threads $(ROUTE_CORES) -exit $(ROUTE_FLOW_DIR)/eco.tcl \
	  > $(ROUTE_DIR)/5_eco.log 2>&1 || { tail -30 $(ROUTE_DIR)/5_eco.log; exit 1; }
	mv $@.partial $@
	grep -E 'FLW-097|^worst slack' $(ROUTE_DIR)/5_eco.log

$(ROUTE_DIR)/5_straps.odb: $(ROUTE_STAMPS)/straps.sha
	$(route_need_router)
	LAYOUT_DB_IN=$(ROUTE_DIR)/5_eco.odb LAYOUT_DB_OUT=$@.partial STRAP_WIDTH=$(STRAP_WIDTH) \
	  $(OPENROAD_EXE) -no_init -exit $(ROUTE_FLOW_DIR)/strap_width.tcl > $(ROUTE_DIR)/5_straps.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/5_straps.log; exit 1; }
	mv $@.partial $@
	grep 'FLW-0992' $(ROUTE_DIR)/5_straps.log

# the open tools cannot read the router's database, so the layout leaves as DEF
$(FINAL_DEF): $(ROUTE_STAMPS)/final.sha
	$(route_need_router)
	@mkdir -p $(@D)
	LAYOUT_DB=$(FINAL_SOURCE) LAYOUT_DEF=$@.partial LAYOUT_NETLIST=$(FINAL_NETLIST).partial \
	  $(OPENROAD_EXE) -no_init -exit $(ROUTE_FLOW_DIR)/write_def.tcl > $(ROUTE_DIR)/6_final.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/6_final.log; exit 1; }
	mv $(FINAL_NETLIST).partial $(FINAL_NETLIST)
	mv $@.partial $@

$(FINAL_NETLIST): $(FINAL_DEF)

$(FINAL_GDS): $(ROUTE_STAMPS)/gds.sha
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) $(ROUTE_FLOW_DIR)/stream_gds.py --def $(FINAL_DEF) --top $(DESIGN_NAME) \
	  --lyt $(FLOW_HOME)/platforms/$(PLATFORM)/$(PLATFORM).lyt --lef $(PLATFORM_LEFS) $(ADDITIONAL_LEFS) \
	  --gds $(CELL_GDS) $(MACRO_GDS) --out $@.partial > $(ROUTE_DIR)/6_gds.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/6_gds.log; exit 1; }
	mv $@.partial $@

.PHONY: cts route eco final
cts: $(ROUTE_DIR)/4_cts.odb
route: $(ROUTE_DIR)/5_route.odb
eco: $(ROUTE_DIR)/5_eco.odb
final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)

# hand-off views
include $(ROUTE_FLOW_DIR)/views.mk

# picture of the final layout, which runs/layout_final.png copies: cell density, macros and a
# white square on each spare group
.PHONY: final-image
final-image: $(FINAL_DEF)
	@mkdir -p $(ROUTE_REPORTS)
	python3 $(PROJECT_DIR)/scripts/layout_map.py $(FINAL_DEF) --lef $(PLATFORM_LEFS) $(ADDITIONAL_LEFS) \
	  --spare '$(SPARE_INSTANCES)' --out $(ROUTE_REPORTS)/final.png
