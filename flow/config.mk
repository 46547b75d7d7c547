PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_DIR ?= $(PROJECT_DIR)/build/flow
FLOORPLAN_DIR ?= $(PROJECT_DIR)/build/f2/floorplan
VIEW_DIR ?= $(PROJECT_DIR)/build/f2/views
SYNTH_NETLIST ?= $(PROJECT_DIR)/build/synth/tangier_oca.v
LAYOUT_SDC ?= $(PROJECT_DIR)/constraints/tangier_oca_func.sdc
SRAM_LIB_DIR ?= $(PROJECT_DIR)/build/f2/views

# design
export DESIGN_NAME = tangier_oca
export DESIGN_NICKNAME = tangier_oca
export PLATFORM = sky130hd
export WORK_HOME = $(LAYOUT_DIR)
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(LAYOUT_SDC)

# macros, from run-time copies of the kit's views: Liberty without the 0.04 ns pin
# limit, LEF with an antenna gate area on every input
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(VIEW_DIR)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

# corners; the SRAMs have a typical view only, which both corners load
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# spare cells and revision tie cells, by name
export SPARE_INSTANCES = g_spare*
export REVISION_TIE_INSTANCES = u_cfg_regs.u_revision_tie_*

# floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn_pitch.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/spare_keep.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# place; port buffers are left out, because repair leaves them at their first size and
# the stream's output buffers stand at the east-end blockage, 900 um from their pins
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# cells swell where the placer's trial routes pass 80% of the capacity, because the tree
# stage and repair add wires after placement, and at the default aim of 100% the tree
# stage's global route still overflowed at the west ends of the gaps beside u_twiddle_bank
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place_pre.tcl
# spare groups are placed and fixed on the global placement, every cell within their radius, clear of the
# macro corners and of the busiest 40% of the wire demand, where the global route overflowed in trials
# sp1 and sp2; the footprint is that of four rows of a group, taps included
export SPARE_RADIUS = 150
export SPARE_FOOTPRINT = 14 11
export SPARE_CLEARANCE = 5
export SPARE_CORNER_CLEARANCE = 80
export SPARE_ROOM_PERCENTILE = 60
export SPARE_PLAN_STEP = 20
export SPARE_PLAN_BIN = 10
export SPARE_MACRO_HALO = $(MACRO_PLACE_HALO)
export SPARE_PLAN = $(PROJECT_DIR)/flow/spare_plan.py
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# clock tree and route keep the tie padding
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/tie_padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/tie_padding.tcl
