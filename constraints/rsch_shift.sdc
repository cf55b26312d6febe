# Scan shift at 200 MHz

create_clock -name clk -period 5000 [get_ports clk]

# Mode pins
# The tester holds the mode pins for the whole of a mode, so each is a constant here.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free and timed from its port with the scan budget, to every SE pin and clock
# gate test enable. The functional D paths are then also timed at the shift period.
# Memory BIST off while scanning
set_case_analysis 0 [get_ports mbist_mode]

# clk drives the APB domain through the test clock mux
set apb_clock clk
source constraints/rsch_ports.sdc

# Resets
# In test modes the reset pins bypass the synchronisers, and the tester drives them on clk.
port_budget rst_n $clk_outside [expr {0.4 * $clk_period}]
port_budget presetn $clk_outside [expr {0.4 * $clk_period}]
