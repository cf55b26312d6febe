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

# Port buffers
# Each switching port gets a buffer of its own beside its pin, so that the port sees one known
# load and the logic behind it one known driver. buffer_ports skips clocks and ports under case
# analysis, so the mode pins are freed first. pclk is no clock in the flow constraints, and its
# net is held out, so that its tree starts at the pin like clk's.
unset_case_analysis [get_ports $mode_ports]
set pclk_net [get_nets pclk]
set_dont_touch $pclk_net
buffer_ports -inputs -outputs
unset_dont_touch $pclk_net

# Electrical repair
# The mode pins fan out to every scan flop, clock gate and collar mux. The constraints hold some
# of them constant, and repair would then leave their nets unbuffered, so it sees them free.
# The slew margin leaves room for the routed wires, which after the first full pass left 63 pins
# up to 0.352 ns against the Liberty limit of 0.32 ns.
repair_design -slew_margin $slew_margin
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
