# Power grid from the M1/M2 rails to the M8/M9 mesh

source $::env(FLOW_DIR)/zones.tcl

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0

# M9 pairs under the SoC's bumps
# Each rail's bumps stand on a 50 um grid centred on the core, the other
# rail's grid offset by half a pitch, so bump columns of either rail fall
# every 25 um from the core's middle. A VDD and VSS pair is centred on every
# column, which puts a strap of each rail under every 16 um pad.
set bump_pitch 50.0
set pair_pitch [expr {$bump_pitch / 2}]
set strap_width 1.6
set strap_spacing 1.0
# The offset places the VDD strap's centre line, and VSS follows one width and one spacing later
set pair_half [expr {($strap_width + $strap_spacing) / 2}]
set core_middle [expr {($core_x0 + $core_x1) / 2}]
set first_column [expr {$core_middle - $pair_pitch * floor(($core_middle - $core_x0 - $pair_half) / $pair_pitch)}]
set m9_offset [expr {$first_column - $pair_half - $core_x0}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch -offset $m9_offset

# Zone C carries the 16 bank macros, 24 mW in 115 um, so a second set of M9
# pairs halfway between the columns doubles the metal there.
set zone_c_first [expr {$first_column + $pair_pitch * (ceil(($zone(C,x0) - $first_column) / $pair_pitch - 0.5) + 0.5)}]
set zone_c_pairs [expr {int(($zone(C,x1) - $zone_c_first) / $pair_pitch) + 1}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch \
  -offset [expr {$zone_c_first - $pair_half - $core_x0}] -number_of_straps $zone_c_pairs

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the vias above M6 within the deck's spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids, M4 supply pins to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 0.5 1.0 0.5} \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid macros -layers {M4 M5}
