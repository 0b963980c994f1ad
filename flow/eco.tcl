# Metal-only change on the routed base: the committed patch, then routing of
# the nets that it touched

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]

# Patch commands
# A net name from the netlist may carry bus brackets that the database keeps
# escaped.
set eco_touched [dict create]

proc eco_find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 960 "ECO: no net $name"
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 961 "ECO: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# The pin leaves its old net (a spare's tie net, or the logic that it took
# before) and joins the named one
proc eco_connect {instance_name pin_name net_name} {
  global eco_touched
  set block [ord::get_db_block]
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    utl::error FLW 962 "ECO: no instance $instance_name"
  }
  set pin [$instance findITerm $pin_name]
  if {$pin eq "NULL"} {
    utl::error FLW 963 "ECO: no pin $instance_name/$pin_name"
  }
  set old [$pin getNet]
  set net [eco_find_net $net_name]

  # Spares and their tie nets are dont_touch against repair, which does not
  # run here; the flags are kept as they were
  set kept_instance [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set eco_touched [$old getName] 1
    set kept_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $pin disconnect
    $old setDoNotTouch $kept_old
  }
  set kept_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin connect $net
  $net setDoNotTouch $kept_net
  $instance setDoNotTouch $kept_instance
  dict set eco_touched [$net getName] 1
}

# Patch
# The signal layers are the base's. A lower top layer for the change alone
# makes the router take up every net that has wires above it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
global_route -start_incremental
source $::env(ECO_PATCH_FILE)

# Wires of the touched nets go, so that they are routed afresh
dict for {name unused} $eco_touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Figures
# No cell may come or go: the change is in the wiring alone.
set instances_after [llength [$block getInsts]]
if {$instances_after != $instances_before} {
  utl::error FLW 964 "ECO: $instances_before instances before and $instances_after after"
}
puts "ECO nets touched: [dict size $eco_touched]"
puts "ECO instances: $instances_after, as in the base"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
