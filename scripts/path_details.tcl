# Depth, wire length and clock skew of chosen setup paths, on the layout and
# parasitics that sign-off's timing check read. Called by path_classes.py,
# which names the session's inputs and the paths in the environment.

namespace eval ::so {}
set setup_script [open $::env(PATHS_STA_SCRIPT)]
while {[gets $setup_script line] >= 0} {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars) } $line]} {
    eval $line
  }
}
close $setup_script
foreach name {libs odb spef sdc vars} {
  if {![info exists ::so::$name]} {
    error "no $name in $::env(PATHS_STA_SCRIPT)"
  }
}

# Inputs as sign-off read them
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
foreach file $::so::sdc {
  source $file
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The database escapes the brackets of bus indices in its names, and the
# timer does not
proc wire_um {net_name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $net_name]]
  if {$net eq "NULL"} {
    error "no net $net_name in the database"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }

  # Routed length: each path or branch of the wire is a run of points
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne {}} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [expr {double($total) / $::dbu}]
}

# One line a path: its name, then slack, stages, buffers, wire and skew
set out [open $::env(PATHS_OUTPUT) w]
set requests [open $::env(PATHS_REQUESTS)]
while {[gets $requests line] >= 0} {
  lassign [split $line \t] name start end
  set through [get_pins -quiet $start]
  if {[llength $through] == 0} {
    set through [get_ports $start]
  }
  set end_object [get_pins -quiet $end]
  if {[llength $end_object] == 0} {
    set end_object [get_ports $end]
  }
  set ends [find_timing_paths -path_delay max -through $through -to $end_object -group_path_count 1]
  if {[llength $ends] == 0} {
    puts $out "$name\tnone"
    continue
  }
  set path_end [lindex $ends 0]

  # The path's pins from its start to its end; the timer lists them from the
  # end back to the clock source
  set pins [lreverse [[$path_end path] pins]]
  set names [lmap pin $pins {get_full_name $pin}]
  set first [lsearch -exact $names $start]
  if {$first < 0} {
    error "path to $end does not pass $start"
  }
  set stages 0
  set buffers 0
  set wire 0.0
  foreach pin [lrange $pins $first end] {
    if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    set wire [expr {$wire + [wire_um [get_full_name [get_nets -of_objects $pin]]]}]
    if {[get_full_name $pin] eq $start} {
      continue
    }
    incr stages
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      incr buffers
    }
  }
  # The start may be an input port, whose net the loop above skips
  if {[llength [get_ports -quiet $start]]} {
    set wire [expr {$wire + [wire_um $start]}]
  }
  puts $out [format "%s\t%.4f\t%d\t%d\t%.1f\t%.4f" $name [expr {[$path_end slack] * 1e12}] \
    $stages $buffers $wire [expr {[$path_end clk_skew] * 1e12}]]
}
close $requests
close $out
