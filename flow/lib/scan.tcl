# Scan chain stitching by placement

# Centre of an instance or port in microns
proc scan_centre {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The net that clocks a flop, traced back through clock gates to the port or the test clock mux
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [$net getName]
}

# The flop that a synchroniser's first stage feeds, through buffers and the test bypass gate
proc scan_follower {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $load
        }
        set output [$load findITerm Y]
        if {![[$load getMaster] isBlock] && ![string match ICG* $master] && $output ne "NULL"
            && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# Loads on a tie cell's output
proc scan_tie_loads {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
    }
  }
  return 0
}

# Tie cells that drive nothing, with their nets
proc remove_loose_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [scan_tie_loads $inst] > 0} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  puts "Tie cells removed: $removed"
  return $removed
}

# Units in lanes up and down, west to east or east to west, so that the walk starts and ends at
# the south side. A unit is {x y flops}.
proc scan_lane_order {units lane_width east_to_west} {
  set units [lsort -real -index 0 $units]
  set left [lindex $units 0 0]
  set right [lindex $units end 0]
  set lanes [expr {max(2, 2 * int(round(($right - $left) / (2.0 * $lane_width))))}]
  set pitch [expr {max(1e-3, ($right - $left) / $lanes)}]
  set members {}
  foreach unit $units {
    set lane [expr {min($lanes - 1, int(([lindex $unit 0] - $left) / $pitch))}]
    if {$east_to_west} {
      set lane [expr {$lanes - 1 - $lane}]
    }
    dict lappend members $lane $unit
  }
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $members $lane]} continue
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    foreach unit [lsort -real -index 1 $direction [dict get $members $lane]] {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

# Chains are vertical stripes of the core with equal flop counts, west to east, each walked in
# lanes from the south edge, where the scan pins are, and back. A synchroniser's first stage is
# always followed by the flop it feeds, so no chain ends on it and its output reaches no other
# flop. In test modes the pclk domain takes clk through the test clock mux, so the chains need
# no lockup latches. The pclk domain's flops lead the chain of the stripe they lie in, as one
# block, so that scan enters and leaves that domain once each. Functional mode times those two
# scan inputs across the clocks.
proc stitch_scan_chains {count lane_width first_stage_pattern buffer_master report_prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Scan flops and their clock domains
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set total [llength $flops]
  set roots {}
  foreach inst $flops {
    dict set domain $inst [scan_clock_root $inst]
    dict incr roots [dict get $domain $inst]
  }
  set main_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
  puts "Scan flops: $total, clock roots: $roots"

  # Units of placement: one flop, or a first stage with its follower
  set followers {}
  foreach inst $flops {
    if {[regexp $first_stage_pattern [string map {\\ ""} [$inst getName]]]} {
      set follower [scan_follower $inst]
      if {$follower eq ""} {
        error "synchroniser stage [$inst getName] feeds no flop"
      }
      if {[dict get $domain $follower] ne [dict get $domain $inst]} {
        error "synchroniser stages [$inst getName] and [$follower getName] are on different clocks"
      }
      dict set followers $inst $follower
    }
  }
  set followed [dict values $followers]
  set units {}
  set other_units {}
  set other_flops 0
  set other_x 0.0
  foreach inst $flops {
    if {$inst in $followed} continue
    lassign [scan_centre $inst] x y
    set members [list $inst]
    if {[dict exists $followers $inst]} {
      lappend members [dict get $followers $inst]
    }
    if {[dict get $domain $inst] eq $main_root} {
      lappend units [list $x $y $members]
    } else {
      lappend other_units [list $x $y $members]
      incr other_flops [llength $members]
      set other_x [expr {$other_x + $x * [llength $members]}]
    }
  }
  puts "Synchroniser first stages kept ahead of their next stage: [dict size $followers]"

  # Chains by scan_in pin position, west to east
  set pins {}
  for {set index 0} {$index < $count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan_in\[$index\] or scan_out\[$index\] port"
    }
    lappend pins [list $index [lindex [scan_centre $scan_in] 0] [lindex [scan_centre $scan_out] 0]]
  }
  set pins [lsort -real -index 1 $pins]

  # Stripes of equal flop count, one of them holding the pclk block
  set units [lsort -real -index 0 $units]
  set other_stripe -1
  if {$other_flops > 0} {
    set centre [expr {$other_x / $other_flops}]
    set west 0
    foreach unit $units {
      if {[lindex $unit 0] < $centre} {
        incr west [llength [lindex $unit 2]]
      }
    }
    set other_stripe [expr {min($count - 1, $west * $count / $total)}]
  }
  set stripes {}
  set stripe {}
  set placed 0
  set stripe_index 0
  foreach unit $units {
    if {$stripe_index == $other_stripe && $stripe eq ""} {
      incr placed $other_flops
    }
    lappend stripe $unit
    incr placed [llength [lindex $unit 2]]
    if {$placed >= round(double($total) * ($stripe_index + 1) / $count) && $stripe_index < $count - 1} {
      lappend stripes $stripe
      set stripe {}
      incr stripe_index
    }
  }
  lappend stripes $stripe

  set chains {}
  set stripe_index 0
  foreach stripe $stripes pin $pins {
    lassign $pin index in_x out_x
    set order [scan_lane_order $stripe $lane_width [expr {$in_x > $out_x}]]
    if {$stripe_index == $other_stripe} {
      set order [concat [scan_lane_order $other_units $lane_width 0] $order]
    }
    dict set chains $index $order
    incr stripe_index
  }

  # Stitching
  # Each scan input leaves its tie cell, and the chain's last output drives the scan_out net
  # through a buffer, in place of the tie cell that synthesis left on the port. The freed tie
  # cells are removed after repair.
  set buffer [$db findMaster $buffer_master]
  set ties {}
  set summary {}
  dict for {index order} $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous [$block findBTerm "scan_in\[$index\]"]
    set previous_domain $main_root
    set wire 0.0
    set changes 0
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne "NULL"} {
        set driver [$old getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          dict set ties [$driver getInst] 1
        }
        $si disconnect
      }
      $si connect $net
      lassign [scan_centre $previous] x1 y1
      lassign [scan_centre $inst] x2 y2
      set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$previous_domain ne [dict get $domain $inst]} {
        incr changes
      }
      set previous $inst
      set previous_domain [dict get $domain $inst]
      set net [[$inst findITerm QN] getNet]
    }
    if {[dict exists $followers $previous]} {
      error "chain $index ends on synchroniser stage [$previous getName]"
    }
    if {$previous_domain ne $main_root} {
      incr changes
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set out_net [$port getNet]
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} {
        error "scan_out\[$index\] is driven by [$driver getName], not a tie cell"
      }
      dict set ties $driver 1
      $iterm disconnect
    }
    set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$index]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm Y] connect $out_net
    set box [$previous getBBox]
    $out_buffer setLocation [$box xMin] [$box yMin]
    $out_buffer setPlacementStatus PLACED
    lassign [scan_centre $previous] x1 y1
    lassign [scan_centre $port] x2 y2
    set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]

    # Every scan flop inverts, and the output buffer does not
    dict set summary $index [list [llength $order] [llength $order] $wire $changes]
  }

  set freed 0
  foreach tie [dict keys $ties] {
    if {[scan_tie_loads $tie] == 0} {
      incr freed
    }
  }
  puts "Tie cells left without a load: $freed"

  # Chain order and summary
  file mkdir [file dirname $report_prefix]
  set out [open ${report_prefix}_chains.txt w]
  puts $out "# chain position flop"
  dict for {index order} $chains {
    set position 0
    foreach inst $order {
      puts $out "$index $position [string map {\\ ""} [$inst getName]]"
      incr position
    }
  }
  close $out

  set lengths [lmap {index figures} $summary {lindex $figures 0}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set out [open ${report_prefix}.txt w]
  foreach channel [list stdout $out] {
    puts $channel [format "%-6s %-13s %-14s %7s %11s %9s %14s" chain input output length inversions wire_um clock_changes]
    dict for {index figures} [lsort -stride 2 -integer -index 0 $summary] {
      lassign $figures length inversions wire changes
      puts $channel [format "%-6s %-13s %-14s %7d %11d %9.0f %14d" $index "scan_in\[$index\]" "scan_out\[$index\]" \
        $length $inversions $wire $changes]
    }
    puts $channel [format "flops %d, chains %d, lengths %d to %d (spread %.2f%%), tie cells freed %d" \
      $total $count $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $freed]
  }
  close $out
  if {[llength [concat {*}[dict values $chains]]] != $total} {
    error "chains hold [llength [concat {*}[dict values $chains]]] of $total scan flops"
  }
  return $chains
}
