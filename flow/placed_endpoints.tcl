# Setup endpoints of the placed block, with placement parasitics and ideal
# clocks, for scripts/path_classes.py --placed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out [open $::env(ENDPOINTS_OUT) w]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max $::env(ENDPOINTS_SLACK_MAX) -sort_by_slack]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property [get_property $path startpoint_clock] name]
  set end_clock [get_property [get_property $path endpoint_clock] name]
  puts $out [join [list [get_property $path slack] [get_full_name $start] [get_full_name $end] $start_clock $end_clock] "\t"]
}
close $out
puts "placed endpoints: [llength $paths] written to $::env(ENDPOINTS_OUT)"
