HANDOFF_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_DIR ?= $(PROJECT_DIR)/build/flow/views
HANDOFF_WORK ?= $(ROUTE_DIR)/views
HANDOFF_CORES ?= 4
HANDOFF_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff/full
HANDOFF_SCRIPT = $(HANDOFF_FLOW_DIR)/write_views.tcl

# met5 supply straps that the chip grid continues, as net and centre above the south edge
HANDOFF_STRAPS ?= VDD 45 VSS 135
HANDOFF_STRAP_PITCH ?= 180
HANDOFF_STRAP_WIDTH ?= 3.2

# extraction where sign-off's parasitics are missing or of another layout; the kit's rules of
# each corner, the same as sign-off's, and the kit's typical resistance of each cut in ohms,
# which the rules files lack
RCX_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_RCX_ss_100C_1v60 ?= $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
HANDOFF_RCX_tt_025C_1v80 ?= $(RCX_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
HANDOFF_RCX_ff_n40C_1v95 ?= $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre
HANDOFF_CUT_RESISTANCE ?= $(ROUTE_CUT_RESISTANCE)

HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN_NAME).lef
HANDOFF_NETLIST = $(HANDOFF_DIR)/$(DESIGN_NAME).v
HANDOFF_SDC = $(foreach sdc,$(ROUTE_SDC_FILES),$(HANDOFF_DIR)/$(notdir $(sdc)))
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)

# the models' constraints are the functional mode's without set_driving_cell, because the
# model would count the driving cell into every arc
HANDOFF_COMMON_SDC = $(filter %_common.sdc,$(ROUTE_SDC_FILES))
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/sdc/$(notdir $(FUNC_SDC))

HANDOFF_RUN = $(OPENROAD_EXE) -no_init -threads $(HANDOFF_CORES) -exit $(HANDOFF_SCRIPT)

# stamps
$(eval $(call route_stamp,views_lef,$(FINAL_SOURCE) $(HANDOFF_SCRIPT),$(OPENROAD_EXE) $(HANDOFF_STRAPS) $(HANDOFF_STRAP_PITCH) $(HANDOFF_STRAP_WIDTH)))
$(eval $(call route_stamp,views_netlist,$(FINAL_NETLIST),))
$(eval $(call route_stamp,views_sdc,$(ROUTE_SDC_FILES),))
$(eval $(call route_stamp,views_model_sdc,$(FUNC_SDC) $(HANDOFF_COMMON_SDC),))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call route_stamp,views_spef_$(corner),\
  $(FINAL_SOURCE) $(FINAL_DEF) $(HANDOFF_SCRIPT) $(HANDOFF_RCX_$(corner)) \
  $(wildcard $(HANDOFF_SIGNOFF_DIR)/parasitics/$(corner).spef $(HANDOFF_SIGNOFF_DIR)/layout/final.def),\
  $(OPENROAD_EXE) $(HANDOFF_CUT_RESISTANCE))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call route_stamp,views_lib_$(corner),\
  $(FINAL_SOURCE) $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef $(HANDOFF_SCRIPT) $(HANDOFF_MODEL_SDC) \
  $(HANDOFF_WORK)/sdc/$(notdir $(HANDOFF_COMMON_SDC)) $(filter-out $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_COMMON_SDC),$(ROUTE_SDC_FILES)) $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib $(ADDITIONAL_LIBS),$(OPENROAD_EXE))))

# abstract
$(HANDOFF_LEF): $(ROUTE_STAMPS)/views_lef.sha
	$(route_need_router)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_STEP=abstract LAYOUT_DB=$(FINAL_SOURCE) HANDOFF_LEF=$@.partial \
	  HANDOFF_STRAPS="$(HANDOFF_STRAPS)" HANDOFF_STRAP_PITCH=$(HANDOFF_STRAP_PITCH) HANDOFF_STRAP_WIDTH=$(HANDOFF_STRAP_WIDTH) \
	  $(HANDOFF_RUN) > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	mv $@.partial $@
	grep -E 'FLW-098' $(HANDOFF_WORK)/lef.log

$(HANDOFF_NETLIST): $(ROUTE_STAMPS)/views_netlist.sha
	@mkdir -p $(@D)
	cp $(FINAL_NETLIST) $@

# hand-off constraints source their own folder's copies in place of absolute paths
$(firstword $(HANDOFF_SDC)): $(ROUTE_STAMPS)/views_sdc.sha
	@mkdir -p $(@D)
	for sdc in $(ROUTE_SDC_FILES); do \
	  sed -E 's|^([[:space:]]*source[[:space:]]+)/[^[:space:]]*/([^/[:space:]]+)[[:space:]]*$$|\1[file join [file dirname [info script]] \2]|' \
	    $$sdc > $(@D)/$$(basename $$sdc); \
	done
	grep -h -E '^[[:space:]]*source' $(HANDOFF_SDC) | sed -E 's/.*\] ([^]]+)\]$$/\1/' | sort -u | while read -r name; do \
	  test -f $(@D)/$$name || { echo "views: a hand-off SDC sources $$name, which is not among the copies" >&2; exit 1; }; \
	done

$(wordlist 2,$(words $(HANDOFF_SDC)),$(HANDOFF_SDC)): $(firstword $(HANDOFF_SDC))

$(HANDOFF_MODEL_SDC): $(ROUTE_STAMPS)/views_model_sdc.sha
	@mkdir -p $(@D)
	for sdc in $(FUNC_SDC) $(HANDOFF_COMMON_SDC); do \
	  awk '/^[[:space:]]*set_driving_cell/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' $$sdc > $(@D)/$$(basename $$sdc); \
	done
	! grep -n set_driving_cell $(@D)/*.sdc

$(HANDOFF_WORK)/sdc/$(notdir $(HANDOFF_COMMON_SDC)): $(HANDOFF_MODEL_SDC)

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

# each corner's model in a session of its own, with no other corner's cells loaded
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(ROUTE_STAMPS)/views_lib_%.sha
	$(route_need_router)
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_STEP=model LAYOUT_DB=$(FINAL_SOURCE) HANDOFF_CORNER=$* HANDOFF_MODEL=$@.partial \
	  HANDOFF_LIB_FILES="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(ADDITIONAL_LIBS)" \
	  HANDOFF_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef \
	  HANDOFF_PARASITICS="$$(cmp -s $(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef $(HANDOFF_SIGNOFF_DIR)/parasitics/$*.spef \
	    && echo "sign-off's extraction" || echo "the flow's extraction with $(notdir $(HANDOFF_RCX_$*))")" \
	  $(HANDOFF_RUN) > $(HANDOFF_WORK)/$*_model.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$*_model.log; exit 1; }
	mv $@.partial $@
	grep -E '^worst slack' $(HANDOFF_WORK)/$*_model.log

# the slow model must have the longest clock tree and the fast one the shortest, which a
# session with several corners loaded breaks
.PHONY: views
views: $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SDC) $(HANDOFF_SPEFS) $(HANDOFF_MODELS)
	for model in $(HANDOFF_MODELS); do \
	  awk '/pin\("clk_core"\)/ { pin = 1 } pin && /max_clock_tree_path/ { arc = 1 } \
	    arc && /values\(/ { sub(/.*values\("/, ""); sub(/[",].*/, ""); print; exit }' $$model; \
	done | tr '\n' ' ' | awk '{ print "views: clk_core tree at $(HANDOFF_CORNERS): " $$0 } \
	  NF != 3 || !($$1 > $$2 && $$2 > $$3) { print "views: the clock tree does not shorten from the first model to the last" > "/dev/stderr"; exit 1 }'
