include = "signoff/wtp_slice.limits.toml"
design = "designs/wtp_slice.json"

[files]
synth = "build/wtp_slice/synth/wtp_slice.v"
def = "build/wtp_slice/final/wtp_slice.def"
gds = "build/wtp_slice/final/wtp_slice.gds"

# Port budgets of the slice, derived from the top's in the plan document
# (Slice port budgets). The top brings ingress to the pins at least 40 ps
# after the slice's mean register clock, and in_valid and in_sop within
# 660 ps.
[[timing.port]]
name = ["in_valid", "in_sop"]
input_ns = [0.04, 0.66]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["in_*"]
input_ns = [0.04, 0.638]
output_ns = [0.0, 0.638]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.22]
output_ns = [0.0, 0.22]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/wtp_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wtp_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/wtp_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/wtp_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["g_chain*u_lockup.u_latch"]
reason = "each scan chain ends in a DLLx1 lockup latch, which holds the last bit through the high phase for the next segment"

[power]
workload = "test=workload,seed=1"

