# Scan flops: every flop but the reset synchronizer's asynchronous stages takes its scan twin

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master -> drive flavor]} {
    if {[string match DFF* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "No scan twin for $master."
  }

  # The twin has two pins more, which swapMaster refuses, so we build it anew
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 912 "Swapped $swapped flops to scan flops; [llength $kept] stay as they are."
foreach entry $kept {
  utl::info FLW 913 "Not scanned: $entry"
}
