# Slow and fast corners for the stages from the clock tree on

# The fast Liberty files sit beside the slow ones, and the macros have one view for both.
set corner_libs [dict create slow $slow_libs fast [string map {_SS_ _FF_} $slow_libs]]

proc read_corners {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [dict get $::corner_libs $corner] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Estimates for a placed stage
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M7, so its
# wires are estimated as M5 (19 ohm/um).
proc set_placed_estimates {} {
  set_estimates
  set_wire_rc -clock -layer M5
}

# Setup and hold at each corner loaded, in ps
proc report_corners {corners} {
  set figures {}
  foreach corner $corners {
    foreach {side label} {max setup min hold} {
      set worst [sta::worst_slack -$side -corner $corner]
      set total [sta::total_negative_slack -$side -corner $corner]
      dict set figures ${label}_worst_${corner}_ps [format %.1f $worst]
      dict set figures ${label}_tns_${corner}_ns [format %.3f [expr {$total / 1000.0}]]
    }
  }
  dict for {key value} $figures {
    puts [format "%-24s %s" $key $value]
  }
  return $figures
}

# Setup repair in the functional and then the BIST setting of the mode pins, to a margin in ps,
# with any further repair_timing options. test_mode and scan_en stay held as in the functional
# mode when it returns, and mbist_mode at 0 as the flow constraints hold it.
proc repair_setup_by_mode {margin args} {
  foreach {test_mode scan_enable mbist} {0 0 0 1 0 1} {
    set_case_analysis $test_mode [get_ports test_mode]
    set_case_analysis $scan_enable [get_ports scan_en]
    set_case_analysis $mbist [get_ports mbist_mode]
    repair_timing -setup -repair_tns 100 -setup_margin $margin {*}$args
  }
  set_case_analysis 0 [get_ports {test_mode scan_en mbist_mode}]
}

# Repair after a functional ECO, which may change no instance of the base
# The base's instances are dont_touch while the repair sizes the ECO's own cells. Buffering
# moves the loads of a dont_touch instance and stops with ODB-0370, so it runs with the base free
# and every move that resizes, swaps or removes a cell left out. Hold repair only inserts buffers.
proc repair_frozen_base {base_cells setup_margin hold_margin hold_margin_scan} {
  set_dont_touch $base_cells
  if {[catch {repair_design} message]} {
    # A net whose repair needs a buffer in front of a 1.0 load stops the command (RSZ-3006). The
    # nets after it stay as they are, and sign-off judges slew and load on every net.
    puts "repair_design stopped: $message"
  }
  repair_setup_by_mode $setup_margin -sequence sizeup -skip_pin_swap -skip_gate_cloning
  unset_dont_touch $base_cells
  repair_setup_by_mode $setup_margin -sequence buffer,split -skip_last_gasp -skip_vt_swap \
    -skip_crit_vt_swap -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal
  repair_hold_by_mode $hold_margin $hold_margin_scan
}

# Hold repair in the functional, capture, BIST and shift settings of the mode pins, to margins in
# ps. The kit's scan flops time SI against the clock in every mode, although only shift captures
# it, and a chain hop into a gated tree sees the gate's latency in each setting. The first passes
# leave the SI checks out and repair the other paths to the full margin. The second passes take
# the SI checks back in every setting, to the scan margin, because a chain hop joins neighbouring
# flops whose arrivals the estimates predict more closely than those of paths across the block.
# The shift setting comes last with scan_en free, because the shift constraints time scan_en from
# its port to every SE pin and clock-gate test enable. mbist_mode returns to 0 as the flow
# constraints hold it.
proc repair_hold_by_mode {margin scan_margin} {
  set settings {0 0 0 1 0 0 1 0 1}
  set scan_flops [get_lib_cells */SDF*]
  set_disable_timing -from CLK -to SI $scan_flops
  foreach {test_mode scan_enable mbist} $settings {
    set_case_analysis $test_mode [get_ports test_mode]
    set_case_analysis $scan_enable [get_ports scan_en]
    set_case_analysis $mbist [get_ports mbist_mode]
    repair_timing -hold -hold_margin $margin
  }
  unset_disable_timing -from CLK -to SI $scan_flops
  foreach {test_mode scan_enable mbist} [concat $settings {1 free 0}] {
    set_case_analysis $test_mode [get_ports test_mode]
    if {$scan_enable eq "free"} {
      unset_case_analysis [get_ports scan_en]
    } else {
      set_case_analysis $scan_enable [get_ports scan_en]
    }
    set_case_analysis $mbist [get_ports mbist_mode]
    repair_timing -hold -hold_margin $scan_margin
  }
  set_case_analysis 0 [get_ports {test_mode scan_en mbist_mode}]
}
