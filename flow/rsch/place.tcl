# RSCH placement

source flow/rsch/setup.tcl
source flow/lib/stage.tcl
source flow/lib/macros.tcl
source flow/lib/reports.tcl
source flow/lib/power.tcl
source flow/lib/scan.tcl

load_stage 2_floorplan.odb

# Global placement
# Synthesis buffers are removed first, so that repair buffers each net from its placed loads.
# Nets are reweighted for timing once, late in the run, because each round of the placer's
# timing repair costs about ten minutes at this size.
remove_buffers
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -routability_driven -density $place_density \
  -timing_driven_net_reweight_overflow $timing_reweight_overflow

# Scan chains
# Stitched from the global placement, so that repair buffers the scan wires with the rest.
set scan_chains 16
set scan_lane_width 5.0
set scan_first_stages {(u_sync|u_rst_sync|u_prst_sync)\.stage1}
stitch_scan_chains $scan_chains $scan_lane_width $scan_first_stages BUFx2_ASAP7_75t_L $build_dir/reports/3_place_scan
estimate_parasitics -placement
report_design_area

# Electrical repair
# The mode pins fan out to every scan flop, clock gate and collar mux. The constraints hold some
# of them constant, and repair would then leave their nets unbuffered, so it sees them free.
unset_case_analysis [get_ports $mode_ports]
repair_design
report_design_area

# Tie cells that the scan inputs freed
# Removing cells between the placer's timing repair and repair_design crashes the resizer, so
# they go only now.
remove_loose_ties

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Checks
set errors [check_macros]
incr errors [check_supplies]
incr errors [check_unconstrained]
if {$errors > 0} {
  error "$errors errors in the placed design"
}

report_area 3_place [dict create scan_flops [check_scan_flops]]
save_layout_image $build_dir/reports/3_place.png
save_stage 3_place
