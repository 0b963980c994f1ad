# Pins as release 1.1 placed them

# The SoC's floorplan takes the block's pins where release 1.1 has them, so
# every signal pin is placed from that release's abstract view and the pin
# placer finds none left to move. Release 1.1 had placed the pixel and result
# pins in the widest stretch of zone E's north and south edges that no macro
# covers, the clock at the middle of the west edge and the other pins along
# that edge.
source $::env(FLOW_DIR)/pin_places.tcl
