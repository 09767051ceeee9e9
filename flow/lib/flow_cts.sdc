# Flow constraints after the clock tree

# Count port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/flow.sdc
