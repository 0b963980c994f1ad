# Worst paths of one mode and corner for the run record, on sign-off's layout and parasitics

set corner $::env(RECORD_CORNER)
set mode $::env(RECORD_MODE)
set out $::env(RECORD_OUT)

if {$corner eq "slow"} {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  set libraries $::env(FAST_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
# Sign-off writes its database in an older schema, so we read its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RECORD_DEF)
read_spef $::env(RECORD_SPEF)

set ::clock_tree_built 1
read_sdc $::env(RECORD_CONSTRAINTS)/$mode.sdc

# Bank macros by master, since their names hold brackets
set bank_pins_in {}
set bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if {[[$iterm getMTerm] getName] in {wclk rclk}} {
      lappend bank_clock_pins $pin
    } else {
      lappend bank_pins_in $pin
    }
  }
}

set fields {-fields {fanout slew} -digits 1}
set report [open $out w]
puts $report "$mode mode, $corner corner"
close $report

proc section {title args} {
  set report [open $::out a]
  puts $report "\n== $title"
  close $report
  report_checks {*}$args {*}$::fields >> $::out
}

if {$corner eq "slow"} {
  section "worst setup path of each group" -path_delay max -sort_by_slack
  section "worst setup path into a bank macro" -path_delay max -to $bank_pins_in
  section "worst setup path out of a bank macro" -path_delay max -from $bank_clock_pins
} else {
  section "worst hold path of each group" -path_delay min -sort_by_slack
  section "worst hold path into a bank macro" -path_delay min -to $bank_pins_in
  section "worst hold path out of a bank macro" -path_delay min -from $bank_clock_pins
}

# Paths through the spares that the metal-only change connected
set used_spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend used_spares [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $used_spares] > 0} {
  set kind [expr {$corner eq "slow" ? "max" : "min"}]
  section "worst path through the changed logic" -path_delay $kind -through $used_spares
  section "worst path through the changed logic to ahb_hrdata" -path_delay $kind -through $used_spares \
    -to [get_ports ahb_hrdata*]
}

if {$mode eq "shift"} {
  set lockup [get_cells scan_lockup_hclk]
  section "chain 0 into the lockup latch" -path_delay min_max -to [get_pins -of_objects $lockup -filter "direction == input"]
  section "chain 0 from the lockup latch" -path_delay min_max -through [get_pins -of_objects $lockup -filter "direction == output"]
  section "scan_en" -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -from [get_ports scan_en]
}
