# RSCH power grid

source flow/rsch/setup.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/power.tcl

load_stage 2_1_floorplan.odb

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 and M6, and the M8/M9 mesh whose M9 straps are the block's
# supply pins. M6 and M8 both run east-west, so M7 straps, under each M9 strap and midway
# between them, join them.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $strap_m6]
add_pdn_stripe -grid core -layer M7 {*}[strap_options $strap_m7]
add_pdn_stripe -grid core -layer M8 {*}[strap_options $mesh_m8]
add_pdn_stripe -grid core -layer M9 {*}[strap_options $mesh_m9]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's spacing on V6 and the GDS wires on V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macro grids
# Denser M5 straps cross each macro's M4 supply pins and join the core's M6 straps above.
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY MX R180} \
  -halo [lrepeat 4 $macro_halo] -voltage_domains Core
add_pdn_stripe -grid macros -layer M5 {*}[strap_options $macro_strap_m5]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

if {[check_supplies -floorplanning] > 0} {
  error "unconnected supply"
}
save_stage 2_floorplan
