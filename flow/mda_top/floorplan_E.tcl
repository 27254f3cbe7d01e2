# Floorplan of the top, arrangement E

source $::env(TOP_FLOW_DIR)/macros_E.tcl
source $::env(TOP_FLOW_DIR)/pins.tcl

# The flops become scan flops before the power grid is built, since the swap
# fails on a database with a grid.
source $::env(PROJECT_ROOT)/flow/scan/swap.tcl
