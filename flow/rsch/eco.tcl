# RSCH timing ECO on the routed database, from the stage in RSCH_ECO_FROM, to 5_2_route_placed.odb
# Setup, hold and electrical repair on the routed stage's own extraction, which sign-off reads
# alike, then an incremental global route. The detailed route of the result runs in sessions of
# their own (eco_route.tcl, driven by flow/eco_route.sh), as for the functional ECO.

source flow/rsch/setup.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/rsch/corners.tcl
source flow/lib/eco.tcl

set from $::env(RSCH_ECO_FROM)
read_corners {slow fast}
read_db $build_dir/$from.odb
set_estimates
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "$from.odb holds no global routes"
}
set block [ord::get_db_block]

# Extracted parasitics, one SPEF a corner from sessions of their own
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${from}_$corner.spef
}

# After a functional ECO only its own cells may change
set frozen_base [info exists ::env(RSCH_ECO_NEW_CELLS)]
if {$frozen_base} {
  set channel [open $::env(RSCH_ECO_NEW_CELLS)]
  set eco_cells [split [string trim [read $channel]] "\n"]
  close $channel
  set eco_names {}
  foreach name $eco_cells {
    dict set eco_names $name 1
  }
  set eco_sta_cells {}
  set base_sta_cells {}
  foreach cell [get_cells *] {
    if {[dict exists $eco_names [string map {\\ ""} [get_full_name $cell]]]} {
      lappend eco_sta_cells $cell
    } else {
      lappend base_sta_cells $cell
    }
  }
  if {[llength $eco_sta_cells] != [llength $eco_cells]} {
    error "[llength $eco_cells] cells in $::env(RSCH_ECO_NEW_CELLS), [llength $eco_sta_cells] found"
  }
  puts "Timing ECO: [llength $eco_cells] cells of the functional ECO may change"
}

# Cells and wires before the repair
set cells_before {}
set nets_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set cells_before $name [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  dict set nets_before $name $nets
}
proc wire_signature {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? "" : "[$wire length] [$wire count]"}
}
set wires_before {}
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_signature $net]
}
report_corners {slow fast}

# Electrical, setup and hold repair
# Placement buffered every switching port, and buffer_ports here would add a second buffer
# behind 344 port registers. Nets that the repair changes lose their extracted parasitics and
# are timed without wires until the final stage extracts them again, which the setup margin
# covers.
# The global router follows every net that the repair and the legaliser change, and routes them
# again after legalising, so that the new nets have guides for the detailed router. Without
# guides an incremental detailed route of new hold buffers stops with DRT-0206 (seen on a small
# block of the kit). The layer adjustments are those of the global route stage.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

# Clocks of the port register gates
# The clock tree stage buffers clock wires over 50 um after the tree is balanced. In front of the
# gates of the command port and the east data registers these buffers put the port registers up
# to 77 ps behind the mean clock arrival (run 49), against a port register skew limit of 55.6 ps.
# Each gate below takes its clock from the net ahead of such buffers, and a buffer left without a
# load is removed. The repairs below then see the earlier arrival.
set port_clock_gates {u_cmd_port.u_port_gate.u_cell u_tlp_builder.u_sender.u_data_gate.u_cell}
set clock_nets_changed {}
foreach name $port_clock_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set skipped 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![regexp {^(wire|max_length)\d+$} [$buffer getName]]} break
    set net [[$buffer findITerm A] getNet]
    incr skipped
  }
  if {$skipped == 0} {
    puts "$name: no wire buffer in front of its clock"
    continue
  }
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  dict set clock_nets_changed [$net getName] $net
  while {[llength [$old getITerms]] == 1} {
    set buffer [[$old getFirstOutput] getInst]
    set upstream [[$buffer findITerm A] getNet]
    puts "$name: removed [$buffer getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $upstream
  }
  puts "$name: clock taken ahead of $skipped wire buffers, from [$net getName]"
}
dict for {name net} $clock_nets_changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

unset_case_analysis [get_ports $mode_ports]
if {$frozen_base} {
  foreach port $scan_hold_buffer_ports {
    eco_buffer_port $port $scan_hold_buffer_master
  }
  repair_frozen_base $base_sta_cells $setup_margin_frozen_eco $hold_margin_eco $hold_margin_eco_scan
} else {
  repair_design
  repair_setup_by_mode $setup_margin_eco
  repair_hold_by_mode $hold_margin_eco $hold_margin_eco_scan
}
unset_case_analysis [get_ports $mode_ports]

# Only new and resized cells move
# Legalising the new cells otherwise pushes their neighbours aside, and every moved cell's nets
# would be routed again. Cells that the repair left alone are locked while the placer runs.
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
check_placement -verbose
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    lappend changed_insts $inst
  }
}
eco_destroy_wires $changed_insts
global_route -end_incremental

# Cells and nets that the repair touched
set added 0
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne $now} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
# A removed cell's nets were joined to its neighbours', so its nets before the repair count too
set removed 0
dict for {name nets} $nets_before {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach net $nets {
    dict set touched $net 1
  }
}
puts "ECO cells: $added added, $changed resized or moved, $removed removed; nets on them: [dict size $touched]"

# The detailed route runs in sessions of its own (eco_route.tcl), which this stage hands the wires
# before the repair, the nets that it touched and its figures
file mkdir $build_dir/eco
set channel [open $build_dir/eco/5_2_route_wires_before.txt w]
dict for {name wire} $wires_before {
  puts $channel [list $name $wire]
}
close $channel
set channel [open $build_dir/eco/5_2_route_touched.txt w]
puts $channel [join [dict keys $touched] "\n"]
close $channel
write_figures 5_2_route_placed [dict create eco_cells_added $added eco_cells_changed $changed \
  eco_cells_removed $removed eco_nets_touched [dict size $touched]]
save_stage 5_2_route_placed
