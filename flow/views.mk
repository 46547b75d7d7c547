HANDOFF_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_DIR ?= $(PROJECT_DIR)/build/flow/views
HANDOFF_WORK ?= $(ROUTE_DIR)/views
HANDOFF_CORES ?= 4
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff/full
HANDOFF_SCRIPT = $(HANDOFF_FLOW_DIR)/write_views.tcl
HANDOFF_INTERFACE = $(PROJECT_DIR)/doc/interface.rst
HANDOFF_NOTES = $(PROJECT_DIR)/doc/integration.rst
HANDOFF_STA ?= sta

# met5 supply straps that the chip grid continues, as net and centre above the south edge
HANDOFF_STRAPS ?= VDD 45 VSS 135
HANDOFF_STRAP_PITCH ?= 180
HANDOFF_STRAP_WIDTH ?= $(STRAP_WIDTH)

# extraction where sign-off's parasitics are missing or of another layout; the kit's rules of
# each corner, the same as sign-off's, and the kit's typical resistance of each cut in ohms,
# which the rules files lack
RCX_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_RCX_ss_100C_1v60 ?= $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
HANDOFF_RCX_tt_025C_1v80 ?= $(RCX_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
HANDOFF_RCX_ff_n40C_1v95 ?= $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre
HANDOFF_CUT_RESISTANCE ?= $(ROUTE_CUT_RESISTANCE)

# the largest difference between a port's slack on the model and in flat timing, the hold
# uncertainty of the constraints (integration notes, "Timing models")
HANDOFF_MODEL_TOLERANCE ?= 0.050

HANDOFF_MODE_SDC_func = $(FUNC_SDC)
HANDOFF_MODE_SDC_shift = $(SHIFT_SDC)
HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN_NAME).lef
HANDOFF_NETLIST = $(HANDOFF_DIR)/$(DESIGN_NAME).v
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc)
HANDOFF_BOUNDARIES = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode)_boundary.sdc)
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).lib))
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_CELL_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib
HANDOFF_COMPARE = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/compare/$(mode)_$(corner)/compare.txt))
HANDOFF_LOAD_TESTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/load/$(mode)_$(corner).txt))

HANDOFF_RUN = $(OPENROAD_EXE) -no_init -threads $(HANDOFF_CORES) -exit $(HANDOFF_SCRIPT)

# stamps
$(eval $(call route_stamp,views_lef,$(FINAL_SOURCE) $(HANDOFF_SCRIPT) $(HANDOFF_INTERFACE),$(OPENROAD_EXE) $(HANDOFF_STRAPS) $(HANDOFF_STRAP_PITCH) $(HANDOFF_STRAP_WIDTH) $(IO_PLACER_H) $(IO_PLACER_V)))
$(eval $(call route_stamp,views_netlist,$(FINAL_NETLIST),))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call route_stamp,views_spef_$(corner),\
  $(FINAL_SOURCE) $(FINAL_DEF) $(HANDOFF_SCRIPT) $(HANDOFF_RCX_$(corner)) \
  $(wildcard $(HANDOFF_SIGNOFF_DIR)/parasitics/$(corner).spef $(HANDOFF_SIGNOFF_DIR)/layout/final.def),\
  $(OPENROAD_EXE) $(HANDOFF_CUT_RESISTANCE))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call route_stamp,views_sdc_$(mode),\
  $(FINAL_SOURCE) $(HANDOFF_SCRIPT) $(ROUTE_SDC_FILES) $(HANDOFF_SPEFS) $(ADDITIONAL_LIBS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_CELL_LIB,$(corner))),$(OPENROAD_EXE) $(HANDOFF_MODE_SDC_$(mode)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call route_stamp,views_lib_$(mode)_$(corner),\
  $(FINAL_SOURCE) $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef $(HANDOFF_SCRIPT) $(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc \
  $(call HANDOFF_CELL_LIB,$(corner)) $(ADDITIONAL_LIBS),$(OPENROAD_EXE)))))

# abstract
$(HANDOFF_LEF): $(ROUTE_STAMPS)/views_lef.sha
	$(route_need_router)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_STEP=abstract LAYOUT_DB=$(FINAL_SOURCE) HANDOFF_LEF=$@.partial \
	  HANDOFF_STRAPS="$(HANDOFF_STRAPS)" HANDOFF_STRAP_PITCH=$(HANDOFF_STRAP_PITCH) HANDOFF_STRAP_WIDTH=$(HANDOFF_STRAP_WIDTH) \
	  HANDOFF_INTERFACE=$(HANDOFF_INTERFACE) HANDOFF_PIN_LAYER_H=$(IO_PLACER_H) HANDOFF_PIN_LAYER_V=$(IO_PLACER_V) \
	  $(HANDOFF_RUN) > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	mv $@.partial $@
	grep -E 'FLW-09(79|88)' $(HANDOFF_WORK)/lef.log

$(HANDOFF_NETLIST): $(ROUTE_STAMPS)/views_netlist.sha
	@mkdir -p $(@D)
	cp $(FINAL_NETLIST) $@

# sign-off's parasitics serve only where its layout is exactly the final one
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(ROUTE_STAMPS)/views_spef_%.sha
	$(route_need_router)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	if test -s $(HANDOFF_SIGNOFF_DIR)/parasitics/$*.spef && cmp -s $(HANDOFF_SIGNOFF_DIR)/layout/final.def $(FINAL_DEF); then \
	  echo "views: $* parasitics from sign-off"; \
	  cp $(HANDOFF_SIGNOFF_DIR)/parasitics/$*.spef $@.partial; \
	else \
	  echo "views: no sign-off parasitics of this layout at $*, so they are extracted"; \
	  HANDOFF_STEP=parasitics LAYOUT_DB=$(FINAL_SOURCE) HANDOFF_SPEF=$@.partial HANDOFF_RCX_RULES=$(HANDOFF_RCX_$*) \
	    HANDOFF_CUT_RESISTANCE="$(HANDOFF_CUT_RESISTANCE)" \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/$*_spef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$*_spef.log; exit 1; }; \
	fi
	mv $@.partial $@

# constraints that stand alone
# each mode's constraints are written out on the final layout with all three corners loaded, so
# that no file is sourced and every reference pin is named
define handoff_sdc
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).sdc: $(ROUTE_STAMPS)/views_sdc_$(1).sha
	$$(route_need_router)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_STEP=constraints LAYOUT_DB=$(FINAL_SOURCE) HANDOFF_MODE_SDC=$(HANDOFF_MODE_SDC_$(1)) HANDOFF_OUT=$$@.partial \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_CELL_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_CELL_LIB,$(corner)))" \
	  HANDOFF_MACRO_LIBS="$(ADDITIONAL_LIBS)" HANDOFF_SPEFS="$(HANDOFF_SPEFS)" \
	  $(HANDOFF_RUN) > $(HANDOFF_WORK)/$(1)_sdc.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)_sdc.log; exit 1; }
	mv $$@.partial $$@
	grep -E '^worst slack' $(HANDOFF_WORK)/$(1)_sdc.log

# the models' constraints are the hand-off ones without set_driving_cell, because the model
# would count the driving cell into every arc
$(HANDOFF_WORK)/sdc/$(DESIGN_NAME)_$(1).sdc: $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).sdc
	@mkdir -p $$(@D)
	awk '/^[[:space:]]*set_driving_cell/ { skip = 1 } !skip { print } skip && !/\\$$$$/ { skip = 0 }' $$< > $$@
	! grep -n set_driving_cell $$@

# the boundary constraints must come out the same at every corner
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_boundary.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(corner).lib)
	for corner in $(HANDOFF_CORNERS); do \
	  cmp $(HANDOFF_WORK)/$(1)_$(firstword $(HANDOFF_CORNERS))_boundary.sdc $(HANDOFF_WORK)/$(1)_$$$${corner}_boundary.sdc \
	    || { echo "views: the $(1) boundary constraints differ at $$$$corner" >&2; exit 1; }; \
	done
	cp $(HANDOFF_WORK)/$(1)_$(firstword $(HANDOFF_CORNERS))_boundary.sdc $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

# $(call handoff_compare,MODE,CORNER,MODEL,FOLDER) compares a model with flat timing
define handoff_compare
	rm -rf $(4)
	mkdir -p $(4)
	COMPARE_STEP=flat COMPARE_SCENE=$(1)_$(2) COMPARE_DESIGN=$(DESIGN_NAME) COMPARE_NETLIST=$(FINAL_NETLIST) \
	  COMPARE_LIBS="$(call HANDOFF_CELL_LIB,$(2)) $(ADDITIONAL_LIBS)" COMPARE_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef \
	  COMPARE_SDC=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).sdc COMPARE_OUT=$(4) \
	  $(HANDOFF_STA) -no_init -threads $(HANDOFF_CORES) -exit $(PROJECT_DIR)/scripts/compare_model.tcl \
	  > $(4)/flat.log 2>&1 || { tail -20 $(4)/flat.log; exit 1; }
	COMPARE_STEP=model COMPARE_SCENE=$(1)_$(2) COMPARE_DESIGN=$(DESIGN_NAME) COMPARE_NETLIST=$(FINAL_NETLIST) \
	  COMPARE_LIBS="$(call HANDOFF_CELL_LIB,$(2))" COMPARE_MODEL=$(3) \
	  COMPARE_BOUNDARY=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_boundary.sdc COMPARE_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE) \
	  COMPARE_SDC=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).sdc COMPARE_OUT=$(4) \
	  $(HANDOFF_STA) -no_init -threads $(HANDOFF_CORES) -exit $(PROJECT_DIR)/scripts/compare_model.tcl \
	  > $(4)/model.log 2>&1 || { tail -24 $(4)/model.log; exit 1; }
	grep -q '^MODEL COMPARE PASS' $(4)/compare.txt
endef

# $(call handoff_load_test,MODE,CORNER,MODEL,REPORT) loads the views under the test top
define handoff_load_test
	@mkdir -p $(dir $(4))
	LOAD_MODE=$(1) LOAD_CORNER=$(2) LOAD_LEFS="$(PLATFORM_LEFS) $(HANDOFF_LEF)" \
	  LOAD_LIBS="$(call HANDOFF_CELL_LIB,$(2)) $(3)" \
	  LOAD_BOUNDARY=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_boundary.sdc LOAD_CASE=$(PROJECT_DIR)/tests/cases/views \
	  LOAD_NOTES=$(HANDOFF_NOTES) LOAD_OUT=$(4).partial \
	  openroad -no_init -threads $(HANDOFF_CORES) -exit $(PROJECT_DIR)/scripts/views_load_test.tcl > $(basename $(4)).log 2>&1 \
	  || { tail -20 $(basename $(4)).log; exit 1; }
	mv $(4).partial $(4)
	cat $(4)
endef

# each mode's and corner's model in a session of its own, with no other corner's cells loaded
define handoff_model
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib: $(ROUTE_STAMPS)/views_lib_$(1)_$(2).sha $(HANDOFF_WORK)/sdc/$(DESIGN_NAME)_$(1).sdc
	$$(route_need_router)
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_STEP=model LAYOUT_DB=$(FINAL_SOURCE) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODEL=$$@.partial \
	  HANDOFF_LIB_FILES="$(call HANDOFF_CELL_LIB,$(2)) $(ADDITIONAL_LIBS)" \
	  HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$(DESIGN_NAME)_$(1).sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef \
	  HANDOFF_BOUNDARY=$(HANDOFF_WORK)/$(1)_$(2)_boundary.sdc \
	  HANDOFF_PARASITICS="$$$$(cmp -s $(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef $(HANDOFF_SIGNOFF_DIR)/parasitics/$(2).spef \
	    && echo "sign-off's extraction" || echo "the flow's extraction with $(notdir $(HANDOFF_RCX_$(2)))")" \
	  $(HANDOFF_RUN) > $(HANDOFF_WORK)/$(1)_$(2)_model.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_model.log; exit 1; }
	mv $$@.partial $$@
	grep -E '^worst slack|FLW-0999' $(HANDOFF_WORK)/$(1)_$(2)_model.log

# the model against flat timing of the final netlist on the same parasitics
$(HANDOFF_WORK)/compare/$(1)_$(2)/compare.txt: $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_boundary.sdc \
  $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).sdc $(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef $(FINAL_NETLIST) $(PROJECT_DIR)/scripts/compare_model.tcl
	$$(call handoff_compare,$(1),$(2),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib,$$(@D))

# a small top that loads the views, clocks its own registers as the integration notes tell the
# chip to, and times every port group into and out of the block
$(HANDOFF_WORK)/load/$(1)_$(2).txt: $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_boundary.sdc \
  $(HANDOFF_LEF) $(PROJECT_DIR)/scripts/views_load_test.tcl $(wildcard $(PROJECT_DIR)/tests/cases/views/*) $(HANDOFF_NOTES)
	$$(call handoff_load_test,$(1),$(2),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib,$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

.PHONY: views views-compare views-load-test model-compare model-load-test
views-compare: $(HANDOFF_COMPARE)
	cat $(HANDOFF_COMPARE)

views-load-test: $(HANDOFF_LOAD_TESTS)

# one comparison or load test of a given model, with nothing remade
HANDOFF_TEST_MODE ?= func
HANDOFF_TEST_CORNER ?= $(firstword $(HANDOFF_CORNERS))
HANDOFF_TEST_MODEL ?= $(HANDOFF_DIR)/$(DESIGN_NAME)_$(HANDOFF_TEST_MODE)_$(HANDOFF_TEST_CORNER).lib
HANDOFF_TEST_DIR ?= $(HANDOFF_WORK)/test

model-compare:
	$(call handoff_compare,$(HANDOFF_TEST_MODE),$(HANDOFF_TEST_CORNER),$(HANDOFF_TEST_MODEL),$(HANDOFF_TEST_DIR))

model-load-test:
	$(call handoff_load_test,$(HANDOFF_TEST_MODE),$(HANDOFF_TEST_CORNER),$(HANDOFF_TEST_MODEL),$(HANDOFF_TEST_DIR)/load.txt)

# the slow model must have the longest clock tree and the fast one the shortest, which a
# session with several corners loaded breaks
views: $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SDC) $(HANDOFF_BOUNDARIES) $(HANDOFF_SPEFS) $(HANDOFF_MODELS) views-compare views-load-test
	for model in $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_func_$(corner).lib); do \
	  awk '/pin\("clk_core"\)/ { pin = 1 } pin && /max_clock_tree_path/ { arc = 1 } \
	    arc && /values\(/ { sub(/.*values\("/, ""); sub(/[",].*/, ""); print; exit }' $$model; \
	done | tr '\n' ' ' | awk '{ print "views: clk_core tree at $(HANDOFF_CORNERS): " $$0 } \
	  NF != 3 || !($$1 > $$2 && $$2 > $$3) { print "views: the clock tree does not shorten from the first model to the last" > "/dev/stderr"; exit 1 }'
