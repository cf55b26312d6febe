# Power grid helpers

# add_pdn_stripe options from a dict of width, spacing, pitch and offset
proc strap_options {strap} {
  set options {}
  dict for {key value} $strap {
    lappend options -$key $value
  }
  return $options
}

# Every supply pin on its net, and each net one connected grid
proc check_supplies {args} {
  set errors 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        incr errors
      }
    }
  }

  foreach net {VDD VSS} {
    utl::teeStringBegin
    set status [catch {check_power_grid -net $net {*}$args} message]
    set log [utl::teeStringEnd]
    if {$status != 0 || [regexp {\[(WARNING|ERROR) PSM-\d+\]} $log]} {
      puts "Error: check_power_grid on $net: $message"
      incr errors
    }
  }
  puts "Supplies checked, errors: $errors"
  return $errors
}
