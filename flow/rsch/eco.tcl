# RSCH ECO on the routed database, from 5_3_fill.odb and its extracted parasitics

source flow/rsch/setup.tcl
source flow/lib/stage.tcl
source flow/lib/macros.tcl
source flow/lib/reports.tcl
source flow/lib/power.tcl
source flow/rsch/corners.tcl

read_corners {slow fast}
read_db $build_dir/5_3_fill.odb
set_estimates
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_fill_$corner.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Cells before the repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Port buffers
# Sign-off wants a buffer at every switching port. Placement buffers them all, so this finds work
# only where a later repair has wired a port straight into logic. The mode pins are under case
# analysis in the flow constraints, and buffer_ports skips those, so they are freed first.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports $mode_ports]
buffer_ports -inputs -outputs

# Electrical and setup repair
# Setup is repaired with the mode pins as in the functional mode and then as in the BIST mode,
# whose collar paths the earlier stages never saw, since the flow constraints hold mbist_mode at 0.
repair_design
foreach {test_mode scan_enable mbist} {0 0 0 1 0 1} {
  set_case_analysis $test_mode [get_ports test_mode]
  set_case_analysis $scan_enable [get_ports scan_en]
  set_case_analysis $mbist [get_ports mbist_mode]
  repair_timing -setup -repair_tns 100
}

# Hold repair
# The margin is smaller than before routing, since these parasitics are extracted.
set hold_margin 10
foreach {test_mode scan_enable mbist} {0 0 0 1 0 0 1 1 0 1 0 1} {
  set_case_analysis $test_mode [get_ports test_mode]
  set_case_analysis $scan_enable [get_ports scan_en]
  set_case_analysis $mbist [get_ports mbist_mode]
  repair_timing -hold -hold_margin $hold_margin
}
unset_case_analysis [get_ports $mode_ports]

# Only new and resized cells move
# Legalising the new cells otherwise pushes their neighbours aside, and every moved cell's nets
# lose their wires. Cells that the repair left alone are locked while the placer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 1] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "Cells locked during legalisation: [llength $locked]"

# New, moved and resized cells lose the wires of their nets, which the router then routes again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $touched]"
global_route -end_incremental -verbose

detailed_route -output_drc $build_dir/reports/5_4_eco_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"

# Fill again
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
  error "unconnected supply after the ECO"
}
write_figures 5_4_eco [dict create router_violations $violations nets_routed_again [dict size $touched]]
save_stage 5_4_eco
if {$violations > 0} {
  error "$violations violations left by the detailed router"
}
