# Physical flow, all modes at once

# The mode pins are left free, so the flow also repairs scan shift and capture paths. pclk is not
# a clock here. Through the test clock mux, clk times the APB domain and its crossings at
# 1.111 ns, which is tighter than the functional pclk period and crossing bounds.
create_clock -name clk -period 1111 [get_ports clk]

set apb_clock clk
source constraints/rsch_ports.sdc

# Resets
# The reset pins are timed on clk, as in test modes, which is tighter than their functional bound.
port_budget rst_n $clk_outside [expr {0.4 * $clk_period}]
port_budget presetn $clk_outside [expr {0.4 * $clk_period}]

# Test clock mux
# test_mode is static, so the gating checks that the timer infers on the mux gates would only
# make the flow delay test_mode by half a period.
set_disable_inferred_clock_gating [get_cells u_pclk_mux.*]

# BIST collars
# mbist_mode selects the collar muxes on every macro pin and is static in every mode. Held at 0
# here, the flow closes the functional paths through the collars; the bist constraints time the
# sequencer's paths at sign-off.
set_case_analysis 0 [get_ports mbist_mode]
