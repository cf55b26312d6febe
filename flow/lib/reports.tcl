# Figures and checks shared by the stages

# Standard-cell area of the synthesized netlist, macros left out
proc synth_cell_area {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp -line {^cell_area_um2\s+([0-9.]+)$} $text -> area]} {
    error "no cell area in $report"
  }
  return $area
}

# Every edge-triggered register must be a scan flop
proc check_scan_flops {} {
  set scan 0
  set plain {}
  foreach cell [all_registers -edge_triggered -cells] {
    set master [get_property $cell ref_name]
    if {[string match SDF* $master]} {
      incr scan
    } elseif {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend plain "[get_name $cell] ($master)"
    }
  }
  puts "Scan flops: $scan, other flops: [llength $plain]"
  if {[llength $plain] > 0} {
    error "flops without scan: [lrange $plain 0 9]"
  }
  return $scan
}

proc write_figures {name figures} {
  file mkdir $::build_dir/reports
  set out [open $::build_dir/reports/$name.txt w]
  dict for {key value} $figures {
    puts $out "$key $value"
  }
  close $out
}

proc area_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [dict create \
    die_width_um [ord::dbu_to_microns [$die dx]] die_height_um [ord::dbu_to_microns [$die dy]] \
    core_width_um [ord::dbu_to_microns [$core dx]] core_height_um [ord::dbu_to_microns [$core dy]] \
    core_area_um2 [format %.1f $core_area] cells $cells cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] tap_area_um2 [format %.1f $tap_area] \
    utilisation_pct [format %.2f [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]]
}

proc report_area {name {extra {}}} {
  set figures [dict merge [area_figures] $extra]
  dict for {key value} $figures {
    puts [format "%-24s %s" $key $value]
  }
  write_figures $name $figures
}

proc check_unconstrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::teeStringEnd]
  if {[regexp {There are (\d+) unconstrained endpoints} $log -> count]} {
    puts "Error: $count unconstrained endpoints"
    return $count
  }
  return 0
}

# Setup slack with the constraints' derates and uncertainty, and the worst paths
proc report_setup {name} {
  file mkdir $::build_dir/reports
  set file $::build_dir/reports/${name}_setup.rpt
  report_wns -digits 1
  report_tns -digits 1
  report_wns -digits 1 > $file
  report_tns -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
}

# The worst path through a macro's outputs into another macro's inputs
proc report_chain {name from to} {
  file mkdir $::build_dir/reports
  set file $::build_dir/reports/chain_$name.rpt
  report_checks -through $from -to $to -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -through $from -to $to -path_delay max -fields {slew cap fanout} -digits 1 > $file
}

# Placement density over the macros, small enough for the documents
proc save_layout_image {path} {
  file mkdir [file dirname $path]
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_heatmap Placement rebuild
  save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} $path
}
