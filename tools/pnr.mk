# Hooks with laypnr's own commands, which the layout scripts source at the
# step that the name gives. Another router leaves them out or names its own.

export PNR_REPAIR_HOOK := $(abspath tools/pnr_repair.tcl)
export PNR_TREE_HOOK := $(abspath tools/pnr_tree.tcl)
export PNR_ROUTE_HOOK := $(abspath tools/pnr_route.tcl)
export PNR_ECO_HOOK := $(abspath tools/pnr_eco.tcl)
export PNR_HOLD_HOOK := $(abspath tools/pnr_hold.tcl)
