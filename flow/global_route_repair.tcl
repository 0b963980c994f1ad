# Setup, hold, slew and load repair on global routes

# The flow's own repair in this stage is skipped: it bars and frees cells for
# setup and hold together, and once the RVT delay cells were free for hold,
# setup repair took them as buffers too (an HB1 cost 81 ps on one late path).
# Here setup is repaired first with the delay cells barred, as the flow's
# stage does it, then hold with them free.
#
# The port budgets count from the register nearest the tree's mean arrival,
# which the constraints picked on the placed tree. On global routes the east
# zones sit later at the fast corner, and the pixel port's registers then miss
# hold at sign-off, so the constraints are read again first.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -global_routing

# Slew, load and setup
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Hold
# A delay cell is a weak driver, and the routed wire behind one at a bank
# macro's enable pins came to 390 ps of slew against the library's limit of
# 320 ps. Repair of slew and load follows, with a margin for the detailed
# route and the delay cells barred, since it took them as buffers too (four
# in a row cost a local store's address 540 ps), and hold is repaired once
# more behind it.
global_route -start_incremental
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_design -slew_margin 15
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
