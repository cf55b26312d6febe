# RSCH final database, DEF, netlist and picture, from 5_3_fill.odb

source flow/rsch/setup.tcl
source flow/lib/stage.tcl
source flow/lib/macros.tcl
source flow/lib/reports.tcl
source flow/lib/power.tcl

read_kit
read_db $build_dir/5_3_fill.odb
set_estimates
global_connect

# Checks
set errors [check_macros]
incr errors [check_supplies]
check_placement -verbose
if {![design_is_routed]} {
  error "unrouted nets in the final database"
}
if {$errors > 0} {
  error "$errors errors in the final stage"
}

# The database and DEF are written before any extraction, which drops the router's patches.
report_area 6_final
save_stage 6_final
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_abstract_lef -bloat_occupied_layers $build_dir/6_final.lef
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/reports/6_final.png
