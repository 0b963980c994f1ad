# Resistance of the grid's top layers

# The platform gives M8 and M9 none, which stops the drop analysis; these are
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The threshold stage belongs to the block's own layout. A metal-only change,
# the flow's eco variant, keeps every cell's threshold as its base has it,
# since the threshold is drawn in the base layers.
if {$::env(FLOW_VARIANT) ne "eco"} {
  source $::env(FLOW_DIR)/vt_swap.tcl
}
