# RSCH release 1.1 functional ECO on the routed 1.0 layout, to 5_2_2_functional_placed.odb
# Every 1.0 instance keeps its master, place and orientation. New cells are placed in free sites
# next to their loads, and only they and the nets that they touch are routed again.

source flow/rsch/setup.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/lib/eco.tcl
source flow/rsch/corners.tcl

set base_dir $::env(RSCH_BASE_BUILD)
set eco_dir $build_dir/eco
read_corners {slow fast}
read_db $base_dir/5_2_route.odb
set_estimates
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "the base database holds no global routes"
}
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/5_2_route_$corner.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

# The base as it stands
set base_cells [eco_cell_states]
set wires_before {}
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set wires_before [$net getName] [expr {$wire eq "NULL" ? "" : "[$wire length] [$wire count]"}]
}
set chains_before [eco_trace_chains 16]
report_corners {slow fast}

# The layout's scan chains, the clock that the new flops join and the scan enable
set main_clock_root [lindex [eco_clock_root [eco_find_inst ctrl_enable_reg]] 0]
set base_sta_cells [get_cells *]
global_route -start_incremental

# New registers, as scan flops of the same drive
# Cones and registers come from the 1.1 synthesis, listed by scripts/eco_cones.py.
source $eco_dir/cones.tcl
set eco_new_cells {}
foreach register $eco_registers {
  lassign $register name master d_reference clock_reference qn_net
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "register $name is a $master"
  }
  if {$clock_reference ne {port clk}} {
    error "register $name is clocked by $clock_reference"
  }
  set inst [eco_create_cell [eco_db_name $name] SDFHx${drive}_ASAP7_75t_$flavour [list D $d_reference]]
  [$inst findITerm QN] connect [eco_net [list new $qn_net]]
  dict set eco_new_cells [$inst getName] register
}

# Cones of the new registers
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [eco_create_cell [eco_net_name $name] $master $connections]
  dict set eco_new_cells [$inst getName] cone
}

# Hand patches on 1.0 registers, new D = old D OR (select AND attribute)
# The patch's ports are bound to the old D nets and to register outputs. Its outputs become the
# registers' new D nets.
set patched_registers {
  tlp_data12 {tlp_data[12]_reg} tlp_data13 {tlp_data[13]_reg}
  ack_rdata1 {apb_ack_rdata[1]_reg} ack_rdata2 {apb_ack_rdata[2]_reg}
  ack_rdata16 {apb_ack_rdata[16]_reg} ack_rdata17 {apb_ack_rdata[17]_reg}
}
set eco_bindings {}
dict for {port register} $patched_registers {
  set inst [eco_find_inst $register]
  dict set eco_bindings ${port}_d [list register $register D]
  dict set eco_bindings ${port}_next [list new ${port}_next]
}
dict set eco_bindings select_head1_n {register u_tlp_builder.u_sender.select_head1_reg QN}
dict set eco_bindings select_head2_n {register u_tlp_builder.u_sender.select_head2_reg QN}
dict set eco_bindings {job_attr_n[0]} {register {u_tlp_builder.job[152]_reg} QN}
dict set eco_bindings {job_attr_n[1]} {register {u_tlp_builder.job[153]_reg} QN}
dict set eco_bindings {state_n[0]} {register {u_regs.state[0]_reg} QN}
dict set eco_bindings {state_n[1]} {register {u_regs.state[1]_reg} QN}
dict set eco_bindings req_sync_n {register u_regs.req_sync_reg QN}
dict set eco_bindings core_in_reset_n {register core_in_reset_reg QN}
dict set eco_bindings relaxed_enable_n {register relaxed_enable_reg QN}
dict set eco_bindings no_snoop_enable_n {register no_snoop_enable_reg QN}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set eco_bindings "req_addr_n\[$bit\]" [list register "apb_req_addr\[$bit\]_reg" QN]
}
for {set sq 0} {$sq < 16} {incr sq} {
  dict set eco_bindings "sq_relaxed_n\[$sq\]" [list register "sq_relaxed\[$sq\]_reg" QN]
  dict set eco_bindings "sq_no_snoop_n\[$sq\]" [list register "sq_no_snoop\[$sq\]_reg" QN]
}
foreach cell $eco_patch_cells {
  lassign $cell name master connections
  set inst [eco_create_cell [eco_net_name patch_$name] $master $connections]
  dict set eco_new_cells [$inst getName] patch
}
dict for {port register} $patched_registers {
  set d [[eco_find_inst $register] findITerm D]
  $d disconnect
  $d connect [eco_net [list new ${port}_next]]
}

# New loads on 1.0 nets
# The cones and patches hang up to 22 new pins on one 1.0 register output (an APB address bit
# of the SQ selection), and the repair may not buffer a net that loads a dont_touch 1.0 cell
# (RSZ-3006). Each 1.0 net with more than one new load drives them through one new buffer, so
# the 1.0 net gains a single pin.
set new_loads {}
foreach name [dict keys $eco_new_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $eco_new_cells [[$driver getInst] getName]]} continue
    dict lappend new_loads $net $iterm
  }
}
set isolation_master [$db findMaster $isolation_buffer_master]
dict for {net iterms} $new_loads {
  if {[llength $iterms] < 2} continue
  set name [eco_net_name "[$net getName]_isolation"]
  set buffer [odb::dbInst_create $block $isolation_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [eco_centre [[$net getFirstOutput] getInst]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set eco_new_cells [$buffer getName] isolation
}

# Place the new cells next to their loads, then legalise them alone
# Isolation buffers stand at their 1.0 driver, so the 1.0 net gains no long wire.
set new_insts [lmap name [dict keys [dict filter $eco_new_cells script {name kind} {
  expr {$kind ne "isolation"}}]] {$block findInst $name}]
eco_place_near_neighbours $new_insts
eco_legalise

# Clock of each new flop: the leaf net of the nearest flop on the same tree, not behind a gate
set leaf_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $eco_new_cells [$inst getName]]} continue
  if {[eco_clock_root $inst] ne [list $main_clock_root 0]} continue
  lappend leaf_flops $inst
}
puts "Clock leaves: [llength $leaf_flops] flops of $main_clock_root not behind a gate"
set new_flops [lmap name [dict keys [dict filter $eco_new_cells value register]] {$block findInst $name}]
foreach flop $new_flops {
  set nearest ""
  set best Inf
  foreach other $leaf_flops {
    set distance [eco_distance $flop $other]
    if {$distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
}

# Scan: about four new flops a chain, shortest chains first, each inserted ahead of the nearest
# flop of its chain, whose scan enable it shares
set chain_lengths {}
dict for {index chain} $chains_before {
  dict set chain_lengths $index [llength [lindex $chain 0]]
}
set unassigned $new_flops
set inserted {}
while {[llength $unassigned] > 0} {
  set index [lindex [lsort -integer -stride 2 -index 1 $chain_lengths] 0]
  set members [lindex [dict get $chains_before $index] 0]
  set choice ""
  set best Inf
  foreach flop $unassigned {
    foreach member $members {
      set distance [eco_distance $flop $member]
      if {$distance < $best} {
        set best $distance
        set choice [list $flop $member]
      }
    }
  }
  lassign $choice flop member
  set si [$member findITerm SI]
  set hop [$si getNet]
  $si disconnect
  [$flop findITerm SI] connect $hop
  $si connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$member findITerm SE] getNet]
  dict incr chain_lengths $index
  dict lappend inserted $index [$flop getName]
  set unassigned [lsearch -all -inline -not -exact $unassigned $flop]
}
set chains_after [eco_trace_chains 16]
file mkdir $build_dir/reports
eco_write_chains $build_dir/reports/5_2_2_functional_scan.txt $chains_after
dict for {index names} $inserted {
  puts "Chain $index: [llength $names] new flops, [join $names {, }]"
}

# Timing repair by new cells only
# The repair sizes new cells and inserts buffers, and never resizes, moves or removes a 1.0
# cell. Nets that the ECO changed lose their extracted parasitics and are timed without wires
# until the next extraction.
unset_case_analysis [get_ports $mode_ports]
repair_frozen_base $base_sta_cells $setup_margin_frozen_eco $hold_margin_eco $hold_margin_eco_scan
unset_case_analysis [get_ports $mode_ports]
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] && ![dict exists $eco_new_cells [$inst getName]]} {
    dict set eco_new_cells [$inst getName] repair
  }
}
eco_legalise
set channel [open $eco_dir/new_cells.txt w]
puts $channel [join [lmap name [dict keys $eco_new_cells] {string map {\\ ""} $name}] "\n"]
close $channel

# Every 1.0 instance as it was
set changed [eco_changed_base_cells $base_cells]
foreach line [lrange $changed 0 19] {
  puts "1.0 instance changed: $line"
}
if {[llength $changed] > 0} {
  save_stage 5_2_2_functional_failed
  error "[llength $changed] instances of the 1.0 layout changed"
}

# Route the changed nets globally. The detailed route runs in sessions of its own (eco_route.tcl),
# which this stage hands the base's wires, the nets on new cells and its figures.
set new_insts [lmap name [dict keys $eco_new_cells] {$block findInst $name}]
eco_destroy_wires $new_insts
global_route -end_incremental
set channel [open $eco_dir/5_2_2_functional_wires_before.txt w]
dict for {name wire} $wires_before {
  puts $channel [list $name $wire]
}
close $channel
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set channel [open $eco_dir/5_2_2_functional_touched.txt w]
puts $channel [join [dict keys $touched] "\n"]
close $channel
set kinds {}
dict for {name kind} $eco_new_cells {
  dict incr kinds $kind
}
puts "ECO cells added: [dict size $eco_new_cells] ([join [lmap {kind count} $kinds {list $kind $count}] {, }])"
puts "ECO 1.0 instances changed: [llength $changed]"
set figures [dict create eco_cells_added [dict size $eco_new_cells] eco_base_cells_changed [llength $changed] \
  eco_nets_touched [dict size $touched]]
dict for {kind count} $kinds {
  dict set figures eco_cells_$kind $count
}
write_figures 5_2_2_functional_placed $figures
save_stage 5_2_2_functional_placed
