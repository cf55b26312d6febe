# RSCH parasitics of the filled database, one corner a session

source flow/rsch/setup.tcl
source flow/lib/stage.tcl
source flow/rsch/corners.tcl

set corner $::env(RSCH_CORNER)
read_corners $corner
read_db $build_dir/5_3_fill.odb
set_estimates

set_via_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_fill_$corner.spef
