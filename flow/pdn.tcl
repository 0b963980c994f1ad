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

# M8 and M9 mesh
# Signals stop at M7, so the mesh takes most of M8 and M9. The VSS bumps
# stand in one row in the middle of the block and the VDD bumps in two rows
# over the macro rows, so VSS current runs about 30 um further on M9 to
# reach the bank macros. Each group of three straps is therefore VSS, VSS,
# VDD, which evened the two rails' drop. A second single-net stripe set on a
# layer is dropped without a message, so one set lists the nets in order.
add_pdn_stripe -grid core -layer M8 -nets {VSS VSS VDD} -width 2.0 -spacing 1.0 -pitch 9.0 -offset 1.5

# M9 under the SoC's bumps
# Each rail's 16 um bumps stand on a 50 um grid centred on the core, the VSS
# grid offset by half a pitch. At a pitch of a sixth of the bump pitch a VSS
# pair is centred under every VSS bump and two VDD straps fall under every
# VDD bump.
set bump_pitch 50.0
set bump_pad 16.0
set m9_width 1.76
set m9_spacing 1.0
set m9_pitch [expr {round($bump_pitch / 6 * 1000) / 1000.0}]
set core_middle [expr {($core_x0 + $core_x1) / 2}]
set bump_count [expr {int(($core_x1 - $core_x0 - $bump_pad) / $bump_pitch) + 1}]
set vss_bump [expr {$core_middle - ($bump_count - 1) * $bump_pitch / 2 + $bump_pitch / 2}]
# The offset places the first strap's centre line
set vss_pair_first [expr {$vss_bump - ($m9_width + $m9_spacing) / 2 - $core_x0}]
set m9_offset [expr {$vss_pair_first - $m9_pitch * floor(($vss_pair_first - 2.0) / $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -nets {VSS VSS VDD} -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the vias above M6 within the deck's spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros with a grid of their own, by the layout's plan
# A bank macro draws about 8 mW over 8.4 by 28 um, through M4 rails across its
# width. M5 and M7 pairs over each one take that current straight up to the
# M8 mesh, where the core grid left it to run along thin M5 and M6. M6 is the
# busiest signal layer, so it gets only two and a half times the core's straps.
# The derivative's plan gives its local-store macros the same grid, since
# its zone E packs all four, 14 mW, into 44 um beyond the last column of
# VSS bumps.
foreach row [plan_rows_of macro_grid] {
  lassign $row grid_name master
  define_pdn_grid -name $grid_name -voltage_domains CORE -macro -cells $master -halo {1.0 0.5 1.0 0.5} \
    -orient {R0 R180 MX MY}
  add_pdn_stripe -grid $grid_name -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_stripe -grid $grid_name -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
  add_pdn_stripe -grid $grid_name -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 0.5
  add_pdn_connect -grid $grid_name -layers {M4 M5}
  add_pdn_connect -grid $grid_name -layers {M5 M6}
  add_pdn_connect -grid $grid_name -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid_name -layers {M7 M8}
}

# Other macros, M4 supply pins to the core's M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 0.5 1.0 0.5} \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid macros -layers {M4 M5}
