# Power grid: rails on M1 and M2, mesh on M8 and M9

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and mesh
# No strap stands on M3 to M7, which are left to signals. M8 and M9 have
# 0.401 ohm a square, so a 0.4 um M8 strap has 1 ohm/um and carries little
# current sideways: both repeat every 2.7 um for each net, which took the
# worst drop from 5.4% to 3.3% in trials. M9 crosses even the 8.36 um
# register file twice for each net. Each M8 strap lies over a rail of its
# own net, so no rail is covered by a strap of the other net; wider straps
# or a closer pitch cover some and leave rails without a stack (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.55 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 0.4 -spacing 0.41 -pitch 2.7 -offset 0

# Via stacks from the rails to the mesh
# Cuts above M6 keep a wider pitch, or V6 and V8 break the spacing rules.
# Vias from the rails to M8 are cut to short arrays, because a stack along a
# whole rail lays strips on M3 to M7. Every stack keeps to four cuts a row:
# seven made M7 pads wider than 0.64 um (M7.W.2), and five made M5 pads an
# even multiple of the minimum width (M5.W.3).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M8} -cut_pitch {0.114 0.114} -max_columns 4
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro supply pins on M4
# The memories obstruct M1 to M4 only, so the M8 straps run on over them and
# carry current sideways along the macro row and the east column. A macro
# grid that reaches M9 would cut every M8 strap at every memory, so this
# pass joins the M4 pins only to the M8 straps that lie over them.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -cells [lsort -unique $macro_masters] -name macros -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M8} -cut_pitch {0.114 0.114} -max_columns 4
pdngen

# Stacks from every M4 supply stripe to the M9 straps of its net
# A second pass over the built wires adds a stack at each crossing with an
# M9 strap of the same net, except where an M8 strap of the other net lies
# in the way.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4
