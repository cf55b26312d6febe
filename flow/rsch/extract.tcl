# RSCH parasitics of the filled database, one corner a session

source flow/rsch/setup.tcl
source flow/lib/stage.tcl
source flow/rsch/corners.tcl

set corner $::env(RSCH_CORNER)
read_corners $corner
read_db $build_dir/5_3_fill.odb
set_estimates

# Via resistance
# The technology LEF leaves the cuts almost without resistance. Sign-off extracts with the
# kit's values per cut in ohms, and so does this, or the ECO repairs against slack that is
# about 100 ps too good on the clock tree alone.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_fill_$corner.spef
