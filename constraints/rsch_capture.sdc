# Scan capture at speed

create_clock -name clk -period 1111 [get_ports clk]

# Mode pins
# The tester holds the mode pins for the whole of a mode, so each is a constant here.
set_case_analysis 1 [get_ports test_mode]
# Shift enable low for the capture cycles
set_case_analysis 0 [get_ports scan_en]
# Memory BIST off while scanning
set_case_analysis 0 [get_ports mbist_mode]

# clk drives the APB domain through the test clock mux
set apb_clock clk
source constraints/rsch_ports.sdc

# Resets
# In test modes the reset pins bypass the synchronisers, and the tester drives them on clk.
port_budget rst_n $clk_outside [expr {0.4 * $clk_period}]
port_budget presetn $clk_outside [expr {0.4 * $clk_period}]
