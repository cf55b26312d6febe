# RSCH timing of a stage's database in functional mode

source flow/rsch/setup.tcl
source flow/lib/stage.tcl
source flow/lib/macros.tcl
source flow/lib/reports.tcl

set stage $::env(RSCH_STAGE)
set sdc_file $report_sdc_file
load_stage $stage.odb
estimate_parasitics -placement
if {[check_unconstrained] > 0} {
  error "unconstrained endpoints in functional mode"
}
report_setup $stage

# Macro chains
# In cycle 6 the descriptor's read data addresses the context macros, and in cycle 7 the context
# read data addresses the page-pointer macros.
report_chain ${stage}_cycle_6 [macro_pins descriptor rdata_out*] \
  [concat [macro_pins context_low raddr_in*] [macro_pins context_high raddr_in*]]
set page_pointer_addresses {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend page_pointer_addresses {*}[macro_pins page_pointer_$index addr_in*]
}
report_chain ${stage}_cycle_7 [concat [macro_pins context_low rdata_out*] [macro_pins context_high rdata_out*]] \
  $page_pointer_addresses
