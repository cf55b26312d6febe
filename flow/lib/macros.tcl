# Macro queries and checks

# The one macro of a role, by master name and instance path
proc find_macro {role} {
  lassign [dict get $::macro_query $role] master pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $role: [llength $found] instances of $master match {$pattern}"
  }
  return [lindex $found 0]
}

# Track offset of a macro's first signal pin, for an origin at y and an orientation
proc pin_track_error {master y orient} {
  set track_offset [ord::microns_to_dbu $::pin_track_offset]
  set track_pitch [ord::microns_to_dbu $::pin_track_pitch]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$orient in {MX R180}} {
      set centre [expr {[$master getHeight] - $centre}]
    }
    return [expr {($y + $centre - $track_offset) % $track_pitch}]
  }
}

# Inside the core, on the site grid, in an allowed orientation and clear of every other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [ord::microns_to_dbu $::site_width]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set errors 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Error: macro $name lies outside the core"
      incr errors
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      puts "Error: macro $name is off the site grid"
      incr errors
    }
    if {[pin_track_error [$inst getMaster] [$box yMin] [$inst getOrient]] != 0} {
      puts "Error: macro $name has its pins off the [set ::pin_layer_horizontal] tracks"
      incr errors
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      puts "Error: macro $name is in orientation [$inst getOrient]"
      incr errors
    }
    if {![$inst isFixed]} {
      puts "Error: macro $name is not fixed"
      incr errors
    }
  }

  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "Error: macros [$first getName] and [$second getName] overlap"
        incr errors
      }
    }
  }
  puts "Macros checked: [llength $macros], errors: $errors"
  return $errors
}

# Pins of a macro by name pattern, for timing reports
proc macro_pins {role pattern} {
  set cell [get_cells [[find_macro $role] getName]]
  return [get_pins -of_objects $cell -filter "lib_pin_name =~ $pattern"]
}
