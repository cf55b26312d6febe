# RSCH sign-off configuration
include = "signoff/rsch.limits.toml"
design = "design.json"

# Twice the tools' time-outs for 72,000 placed cells
patience = 2

# Build folder, which a trial on another build names with -D
[vars]
build = "build"

[files]
synth = "$build/rsch/synth/rsch.v"
odb = "$build/rsch/6_final.odb"
gds = "$build/rsch/6_final.gds"

# Macros, with the project's behavioural models
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["rtl/models/rsch_fault_pkg.sv", "rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["rtl/models/rsch_fault_pkg.sv", "rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/rsch_fault_pkg.sv", "rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/models/rsch_fault_pkg.sv", "rtl/models/fakeregfile_64x64.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement, so the RTL leaves scan_in unread and scan_out at 0"

# The APB slave starts a transfer on psel alone
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts a transfer on apb_psel alone, as the interface description states, so penable is never needed"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/rsch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsch_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rsch_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rsch_bist.sdc"]

# Ports the specification gives no budget (test control, BIST, clocks and resets)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Clock-domain crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["apb_req_reg", "apb_ack_reg", "core_in_reset_reg", "core_reset_seen_reg"]
reason = "the APB request and acknowledge of the four-phase handshake, the core-in-reset flag into pclk and its echo into clk, each through a two-flop rsch_sync"

[[crossing]]
scheme = "qualified"
from = ["apb_req_addr[*]_reg", "apb_req_wdata[*]_reg", "apb_req_write_reg"]
reason = "the APB slave holds address, write data and direction from before it raises the request until the acknowledge returns, and clk reads them only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["apb_ack_rdata[*]_reg"]
to = ["apb_prdata[*]_reg"]
reason = "the core holds the read data from before it raises the acknowledge until the request falls, and pclk loads apb_prdata only after the synchronised acknowledge"

# Resets
# In the test modes each reset pin skips the first synchroniser stage and is driven on clk, so
# the reset scheme holds in functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1_reg"]
modes = ["func"]
reason = "rst_n is asynchronous to clk, and both of its edges pass the two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_prst_sync.stage1_reg"]
modes = ["func"]
reason = "presetn is asynchronous to pclk, and both of its edges pass the two-flop reset synchroniser"
