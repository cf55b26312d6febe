# RSCH sign-off configuration
include = "signoff/rsch.limits.toml"
design = "design.json"

[files]
synth = "build/rsch/synth/rsch.v"
odb = "build/rsch/6_final.odb"
gds = "build/rsch/6_final.gds"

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
