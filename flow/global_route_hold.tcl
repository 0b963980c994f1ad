# Hold repair against the routed tree's mean arrival

# The port budgets count from the register nearest the tree's mean arrival,
# which the constraints picked on the placed tree. On global routes the east
# zones sit later at the fast corner, and the pixel port's registers then miss
# hold at sign-off, so we read the constraints again and repair hold once more.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
