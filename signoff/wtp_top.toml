include = "signoff/wtp_top.limits.toml"
design = "designs/wtp_top.json"
related_clocks = [["clk", "axil_aclk"]]

[files]
synth = "build/wtp_top/synth/wtp_top.v"
def = "build/wtp_top/final/wtp_top.def"
gds = "build/wtp_top/final/wtp_top.gds"

# Port budgets that the specification leaves to the design
[[timing.port]]
name = ["in*_ready"]
output_ns = [0.0, 0.518]

[[timing.port]]
name = ["tx_ready"]
input_ns = [0.0, 0.423]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["tdi", "tms", "tdo"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Shift mode keeps the functional port delays
[[timing.port]]
name = ["in*"]
modes = ["shift"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]

[[timing.port]]
name = ["tx_*"]
modes = ["shift"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["ats_*"]
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "wtp_slice"
lef = "build/wtp_slice/views/wtp_slice.lef"
gds = "build/wtp_slice/final/wtp_slice.gds"
lib = { slow = "build/wtp_slice/views/wtp_slice_slow.lib", typical = "build/wtp_slice/views/wtp_slice_typical.lib", fast = "build/wtp_slice/views/wtp_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/wtp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wtp_top.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/wtp_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/wtp_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
