# laypnr's own commands, which flow/route.tcl sources in this order after detailed
# routing: repair on extracted wires, then the mending of leftover markers
ROUTE_HOOKS ?= $(PROJECT_DIR)/tools/hooks/route_repair.tcl $(PROJECT_DIR)/tools/hooks/route_finish.tcl
ROUTED_REPAIR_ROUNDS ?= 2
export ROUTED_REPAIR_ROUNDS
ROUTE_HOOK_SETTINGS = $(ROUTED_REPAIR_ROUNDS)
