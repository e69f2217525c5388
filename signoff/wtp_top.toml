include = "signoff/wtp_top.limits.toml"
design = "designs/wtp_top.json"
related_clocks = [["clk", "axil_aclk"]]

[files]
synth = "build/wtp_top/synth/wtp_top.v"
def = "build/wtp_top/final/wtp_top.def"
gds = "build/wtp_top/final/wtp_top.gds"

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
