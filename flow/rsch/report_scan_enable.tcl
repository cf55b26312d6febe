# RSCH shift-mode timing of scan_en, from its port to every SE pin and clock-gate test enable, and
# hold of each scan input, at one corner of the final stage

source flow/rsch/setup.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/rsch/corners.tcl

set corner $::env(RSCH_CORNER)
set stage [expr {[info exists ::env(RSCH_STAGE)] ? $::env(RSCH_STAGE) : "6_final"}]
read_corners $corner
read_db $build_dir/$stage.odb

# A stage without its own extraction is timed on its global routes
set spef $build_dir/${stage}_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {$stage eq "6_final"} {
  error "no parasitics for 6_final at the $corner corner"
} else {
  set_placed_estimates
  estimate_parasitics -global_routing
}
set sdc_file constraints/rsch_shift.sdc
set ::clock_tree_built 1
read_constraints

# Worst path each way, and the endpoints that scan_en reaches, one path each
set port [get_ports $scan_enable_port]
set endpoints [llength [find_timing_paths -from $port -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]]
if {$endpoints == 0} {
  error "scan_en reaches no endpoint"
}
set figures {}
foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $label path from scan_en at the $corner corner"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  dict set figures scan_enable_${label}_worst_${corner}_ps [format %.1f $slack]
  puts [format "scan_en %s at %s: worst slack %.1f ps to %s" $label $corner $slack $endpoint]
  report_checks -from $port -path_delay $side -format full_clock_expanded -digits 1
}
dict set figures scan_enable_endpoints $endpoints
puts "scan_en endpoints: $endpoints"

# Hold of each scan input to its first flop
set scan_in_worst {}
foreach port [get_ports scan_in*] {
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "scan_in hold at $corner: no timed path for [get_full_name $port]"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "scan_in hold at %s: %.2f ps for %s" $corner $slack [get_full_name $port]]
  if {$scan_in_worst eq "" || $slack < $scan_in_worst} {
    set scan_in_worst $slack
  }
}
dict set figures scan_in_hold_worst_${corner}_ps [format %.2f $scan_in_worst]
write_figures ${stage}_scan_enable_$corner $figures
