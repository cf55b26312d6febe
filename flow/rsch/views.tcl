# RSCH hand-off timing views and constraints, one corner a session

source flow/rsch/setup.tcl
source flow/lib/stage.tcl
source flow/rsch/corners.tcl

set corner $::env(RSCH_CORNER)
set views_dir $build_dir/views
read_corners $corner
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_$corner.spef

# The view is written without the ports' driving cell, which write_timing_model would count into
# every arc and so make the block look slower at setup and safer at hold than it is.
rename set_driving_cell sta_set_driving_cell
proc set_driving_cell {args} {}
set sdc_file $report_sdc_file
set ::clock_tree_built 1
read_constraints

file mkdir $views_dir
write_timing_model -library_name rsch_$corner -cell_name rsch $views_dir/rsch_$corner.lib
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views_dir/rsch.sdc
}
