# Uncertainty, derates and port budgets of every mode, in ps and fF

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The macros have a typical view only, so they take twice the derate of the cells.
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

proc port_budget {pattern outside delay} {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs] == 0 && [llength $outputs] == 0} {
        error "no port matches $pattern"
    }
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

set clk_outside [at_mean_arrival clk]
set clk_period [get_property [get_clocks clk] period]

# West: buffer manager
port_budget bm_* $clk_outside 450

# East: TLP stream and credit updates
port_budget tlp_* $clk_outside 400
port_budget fc_* $clk_outside 550

# North: command front end
port_budget cmd_* $clk_outside 600

# North: APB
# APB, scan and BIST ports take 40% of their clock's period, which is the specification's 4 ns of
# the 10 ns pclk and 2 ns of the 5 ns shift clock. In test modes clk drives the APB domain.
set apb_outside [at_mean_arrival $apb_clock]
set apb_period [get_property [get_clocks $apb_clock] period]
port_budget apb_* $apb_outside [expr {0.4 * $apb_period}]

# South: scan, BIST and test control
port_budget scan_* $clk_outside [expr {0.4 * $clk_period}]
port_budget mbist_* $clk_outside [expr {0.4 * $clk_period}]
port_budget test_mode $clk_outside [expr {0.4 * $clk_period}]
