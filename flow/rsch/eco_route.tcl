# RSCH detailed route of an ECO stage, from STAGE_placed.odb to STAGE.odb, where RSCH_ROUTE_STAGE
# names the stage: 5_2_2_functional (the functional ECO) or 5_2_route (the timing ECO)
#
# Every session starts afresh from the placed ECO, whose stage saved its database with global
# routes, the wires before its edits (eco/STAGE_wires_before.txt), the nets that its edits
# touched (eco/STAGE_touched.txt) and its own figures (reports/STAGE_placed.txt).
# The router can stop with DRT-1231 (a pin without access point) on a 1.0 cell next to new cells,
# whose own nets the ECO did not touch. flow/eco_route.sh then lists that cell in RSCH_ECO_REROUTE
# and runs this script again: the wires of the listed cells' nets and of their neighbours' nets
# are destroyed, and the router routes them again from their global routes, with the ECO's nets.

source flow/rsch/setup.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/rsch/corners.tcl

set eco_dir $build_dir/eco
set stage $::env(RSCH_ROUTE_STAGE)
read_corners {slow fast}
read_db $build_dir/${stage}_placed.odb
set_estimates
set block [ord::get_db_block]

# Cells whose nets are routed again beside the ECO's
# A listed cell's neighbours are the cells that overlap it widened by reroute_reach_um in x and
# by one row in y. Clock nets and nets of more than reroute_max_pins pins keep their wires.
set reroute_reach_um 3.0
set reroute_max_pins 32
set listed {}
if {[info exists ::env(RSCH_ECO_REROUTE)] && [file exists $::env(RSCH_ECO_REROUTE)]} {
  set channel [open $::env(RSCH_ECO_REROUTE)]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      error "RSCH_ECO_REROUTE names $line, which the database lacks"
    }
    lappend listed $inst
  }
  close $channel
}
if {[llength $listed] > 0} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($reroute_reach_um * $units)}]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set boxes [lmap inst $listed {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_height}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_height}]
  }]
  set nets {}
  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set near 1
        break
      }
    }
    if {!$near || [[$inst getMaster] isBlock]} continue
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > $reroute_max_pins} {
        puts "Kept wires of [$net getName]: [llength [$net getITerms]] pins"
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Routed again beside the ECO: $destroyed nets of $cells cells around [llength $listed] listed cells"
}

# Detailed route from the global routes in the database
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
puts "Detailed route violations after the ECO: $violations"

# Figures: the stage's own, and the nets whose wires changed against those before its edits and
# against the nets that its edits touched
proc read_lines {path} {
  set channel [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
  close $channel
  return $lines
}
set figures {}
foreach line [read_lines $build_dir/reports/${stage}_placed.txt] {
  dict set figures [lindex $line 0] [lindex $line 1]
}
set wires_before {}
foreach line [read_lines $eco_dir/${stage}_wires_before.txt] {
  dict set wires_before [lindex $line 0] [lindex $line 1]
}
set touched {}
foreach name [read_lines $eco_dir/${stage}_touched.txt] {
  dict set touched $name 1
}
set rerouted 0
set rerouted_untouched {}
foreach net [$block getNets] {
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? "" : "[$wire length] [$wire count]"}]
  set name [$net getName]
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $now} continue
  incr rerouted
  if {![dict exists $touched $name]} {
    lappend rerouted_untouched $name
  }
}
puts "ECO nets rerouted: $rerouted of [llength [$block getNets]], of which [llength $rerouted_untouched] on no touched cell"
foreach name [lrange $rerouted_untouched 0 19] {
  puts "  rerouted without a touched cell: $name"
}
dict set figures eco_nets_rerouted $rerouted
dict set figures eco_nets_rerouted_untouched [llength $rerouted_untouched]
dict set figures eco_cells_listed_for_reroute [llength $listed]
dict set figures router_violations $violations
write_figures $stage [dict merge [area_figures] $figures]
if {$violations > 0} {
  save_stage ${stage}_failed
  error "$violations violations left by the detailed router after the ECO"
}
save_stage $stage
