# RSCH filler and decap cells, from 5_2_route.odb

source flow/rsch/setup.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/power.tcl

read_kit
read_db $build_dir/5_2_route.odb

# Fill in both Vt flavours of the rows, largest decap first
set fill_masters {}
foreach tag $vt_tags {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${base}_ASAP7_75t_$tag
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

if {[check_supplies] > 0} {
  error "unconnected supply after fill"
}
report_area 5_3_fill
save_stage 5_3_fill
