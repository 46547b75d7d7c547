# laypnr's own commands: before global routing, the clock nets' length limits; after
# detailed routing, in this order, the clock trees evened out on extracted wires, repair
# on extracted wires, then the mending of leftover markers
ROUTE_PRE_HOOKS ?= $(PROJECT_DIR)/tools/hooks/route_clock_nets.tcl
ROUTE_HOOKS ?= $(PROJECT_DIR)/tools/hooks/route_repair.tcl $(PROJECT_DIR)/tools/hooks/route_finish.tcl
ROUTED_REPAIR_ROUNDS ?= 2
ROUTED_CLOCK_ROUNDS ?= 2
# a clock net may run 15% over its span, plus 20 um for the ways into its pins
CLOCK_ROUTE_LENGTH_RATIO ?= 1.15
CLOCK_ROUTE_LENGTH_MARGIN ?= 20
export ROUTED_REPAIR_ROUNDS ROUTED_CLOCK_ROUNDS CLOCK_ROUTE_LENGTH_RATIO CLOCK_ROUTE_LENGTH_MARGIN
ROUTE_HOOK_SETTINGS = $(ROUTED_REPAIR_ROUNDS) $(ROUTED_CLOCK_ROUNDS) $(CLOCK_ROUTE_LENGTH_RATIO) $(CLOCK_ROUTE_LENGTH_MARGIN)
