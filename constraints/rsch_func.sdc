# Functional mode, with APB on its own clock

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Mode pins
# The tester holds the mode pins for the whole of a mode, so each is a constant here.
set_case_analysis 0 [get_ports test_mode]
# No scan in functional mode
set_case_analysis 0 [get_ports scan_en]
# Collars off, the macros follow the datapath
set_case_analysis 0 [get_ports mbist_mode]

set apb_clock pclk
source constraints/rsch_ports.sdc

# Resets
# The delay of 0 only gives the asynchronous reset pins an arrival for their bounds below.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n changes at any time and feeds only its synchroniser, so it is bounded to one clk period
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_rst_sync.stage1_reg/D]
# The synchroniser takes rst_n at any phase, so there is no hold check
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_rst_sync.stage1_reg/D]
# presetn changes at any time and feeds only its synchroniser, so it is bounded like rst_n
set_max_delay 1111 -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_prst_sync.stage1_reg/D]
# The synchroniser takes presetn at any phase, so there is no hold check
set_false_path -hold -from [get_ports presetn] -to [get_pins u_prst_sync.stage1_reg/D]

# Crossings between clk and pclk
# The bounds are one clk period. The request and the acknowledge pass two-flop synchronisers,
# and the held address, data and read data are used only once the synchronised handshake has
# seen them settled, which takes at least two cycles of the receiving clock.

# APB request, and the APB side's copy of the core-in-reset flag, into the clk synchroniser
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_pins u_regs.u_sync.stage1*_reg/D]
# Asynchronous flags into a synchroniser, so no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_pins u_regs.u_sync.stage1*_reg/D]

# Held APB address, direction and write data, read in clk once the request is synchronised
set_max_delay 1111 -ignore_clock_latency -from [get_cells {*req_write_reg *req_addr*_reg *req_wdata*_reg}] -to [get_clocks clk]
# Held while read, so no hold check
set_false_path -hold -from [get_cells {*req_write_reg *req_addr*_reg *req_wdata*_reg}] -to [get_clocks clk]

# Acknowledge and core-in-reset flag into the pclk synchroniser
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_apb.u_sync.stage1*_reg/D]
# Asynchronous flags, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_pins u_apb.u_sync.stage1*_reg/D]

# Read data held by the clk side, taken into apb_prdata once the acknowledge is synchronised
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_cells apb_prdata*_reg]
# Held while read, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_cells apb_prdata*_reg]

# Scan inputs between the domains
# scan_en is held at 0 here, so no flop captures its SI pin. A chain that passes from clk flops to
# pclk flops still gives SI timing arcs between the clocks, because the kit's scan flops have no
# condition on them. Those paths are bounded like the other crossings.
set pclk_flops {}
foreach flop [all_registers -clock pclk -edge_triggered -cells] {
  dict set pclk_flops [get_full_name $flop] 1
}
set pclk_scan_inputs {}
set clk_scan_inputs {}
foreach pin [get_pins */SI] {
  if {[dict exists $pclk_flops [get_full_name [get_cells -of_objects $pin]]]} {
    lappend pclk_scan_inputs $pin
  } else {
    lappend clk_scan_inputs $pin
  }
}
# A scan input that follows the other domain's flop is never captured in this mode
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $pclk_scan_inputs
# Never captured in this mode, so no hold check across the domains
set_false_path -hold -from [get_clocks clk] -to $pclk_scan_inputs
# A scan input that follows the other domain's flop is never captured in this mode
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to $clk_scan_inputs
# Never captured in this mode, so no hold check across the domains
set_false_path -hold -from [get_clocks pclk] -to $clk_scan_inputs
