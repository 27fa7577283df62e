# Top placement finish

source $::env(FLOW_DIR)/scripts/place_repair.tcl

# Tie the supply pins of the cells that placement added, such as the port
# buffers, which the grid's connection missed
global_connect
