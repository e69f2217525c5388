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

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.status_busy", "u_mbist.status_done", "u_mbist.status_fail", "u_mbist.status_fail_addr", "u_mbist.status_fail_ram", "u_tap.mbist_request"]
reason = "the MBIST status enters the TAP's two-stage synchronizer on tck, and the TAP's start request the core's on clk"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_mask"]
to = ["u_mbist.mbist_start"]
reason = "the TAP holds its slice mask while the start request crosses, and the core takes it only on the synchronized request's edge"

[[crossing]]
scheme = "reset"
from = ["por_n"]
to = ["u_north_por_sync.first_stage", "u_north_por_sync.second_stage", "u_por_sync.first_stage", "u_por_sync.second_stage"]
reason = "power-on reset, asserted asynchronously and released through the two clk synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_sync.first_stage", "u_north_core_sync.first_stage"]
reason = "core reset, asserted asynchronously into the first stage of the two clk synchronizers, whose second stage takes it at the next clk edge and releases it at the second"

[[crossing]]
scheme = "reset"
from = ["axil_aresetn"]
to = ["u_axil_sync.first_stage", "u_axil_sync.second_stage"]
reason = "AXI4-Lite reset, asserted asynchronously and released through the axil_aclk synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP reset clears the TAP's registers asynchronously, as IEEE 1149.1 and the interface document's reset section ask; its release is not synchronized, and the TAP stays in Test-Logic-Reset until TMS moves it"

[[allow]]
what = "latch"
names = ["g_chain*u_lockup.u_latch", "scan_lockup_*"]
reason = "each chain enters the slices through a DLLx1 lockup latch, and the stitcher adds one where a chain changes from axil_aclk to clk"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every AXI4-Lite access completes with OKAY, as the interface document's AXI4-Lite registers section states"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot*", "s_axil_arprot*", "s_axil_wstrb*", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the prot inputs and wstrb are ignored and the registers are word-aligned, as the interface document's AXI4-Lite registers section states"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]"]
reason = "no register field lies in these write data bits; writes to them are ignored"

[power]
workload = "test=workload,seed=1"

# Bumps on M9, five feed points on each of the three straps under each 16 um pad
# Written to build/wtp_top/power_sources.toml by flow/top/power_grid.tcl and
# copied here; copy it again whenever the die or the M9 straps change.
sources.VDD = [
    ["M9", 34.66, 22.875], ["M9", 34.66, 25.875], ["M9", 34.66, 28.875], ["M9", 34.66, 31.875], ["M9", 34.66, 34.875],
    ["M9", 41.66, 22.875], ["M9", 41.66, 25.875], ["M9", 41.66, 28.875], ["M9", 41.66, 31.875], ["M9", 41.66, 34.875],
    ["M9", 48.66, 22.875], ["M9", 48.66, 25.875], ["M9", 48.66, 28.875], ["M9", 48.66, 31.875], ["M9", 48.66, 34.875],
    ["M9", 34.66, 72.875], ["M9", 34.66, 75.875], ["M9", 34.66, 78.875], ["M9", 34.66, 81.875], ["M9", 34.66, 84.875],
    ["M9", 41.66, 72.875], ["M9", 41.66, 75.875], ["M9", 41.66, 78.875], ["M9", 41.66, 81.875], ["M9", 41.66, 84.875],
    ["M9", 48.66, 72.875], ["M9", 48.66, 75.875], ["M9", 48.66, 78.875], ["M9", 48.66, 81.875], ["M9", 48.66, 84.875],
    ["M9", 34.66, 122.875], ["M9", 34.66, 125.875], ["M9", 34.66, 128.875], ["M9", 34.66, 131.875], ["M9", 34.66, 134.875],
    ["M9", 41.66, 122.875], ["M9", 41.66, 125.875], ["M9", 41.66, 128.875], ["M9", 41.66, 131.875], ["M9", 41.66, 134.875],
    ["M9", 48.66, 122.875], ["M9", 48.66, 125.875], ["M9", 48.66, 128.875], ["M9", 48.66, 131.875], ["M9", 48.66, 134.875],
    ["M9", 34.66, 172.875], ["M9", 34.66, 175.875], ["M9", 34.66, 178.875], ["M9", 34.66, 181.875], ["M9", 34.66, 184.875],
    ["M9", 41.66, 172.875], ["M9", 41.66, 175.875], ["M9", 41.66, 178.875], ["M9", 41.66, 181.875], ["M9", 41.66, 184.875],
    ["M9", 48.66, 172.875], ["M9", 48.66, 175.875], ["M9", 48.66, 178.875], ["M9", 48.66, 181.875], ["M9", 48.66, 184.875],
    ["M9", 34.66, 222.875], ["M9", 34.66, 225.875], ["M9", 34.66, 228.875], ["M9", 34.66, 231.875], ["M9", 34.66, 234.875],
    ["M9", 41.66, 222.875], ["M9", 41.66, 225.875], ["M9", 41.66, 228.875], ["M9", 41.66, 231.875], ["M9", 41.66, 234.875],
    ["M9", 48.66, 222.875], ["M9", 48.66, 225.875], ["M9", 48.66, 228.875], ["M9", 48.66, 231.875], ["M9", 48.66, 234.875],
    ["M9", 34.66, 272.875], ["M9", 34.66, 275.875], ["M9", 34.66, 278.875], ["M9", 34.66, 281.875], ["M9", 34.66, 284.875],
    ["M9", 41.66, 272.875], ["M9", 41.66, 275.875], ["M9", 41.66, 278.875], ["M9", 41.66, 281.875], ["M9", 41.66, 284.875],
    ["M9", 48.66, 272.875], ["M9", 48.66, 275.875], ["M9", 48.66, 278.875], ["M9", 48.66, 281.875], ["M9", 48.66, 284.875],
    ["M9", 34.66, 322.875], ["M9", 34.66, 325.875], ["M9", 34.66, 328.875], ["M9", 34.66, 331.875], ["M9", 34.66, 334.875],
    ["M9", 41.66, 322.875], ["M9", 41.66, 325.875], ["M9", 41.66, 328.875], ["M9", 41.66, 331.875], ["M9", 41.66, 334.875],
    ["M9", 48.66, 322.875], ["M9", 48.66, 325.875], ["M9", 48.66, 328.875], ["M9", 48.66, 331.875], ["M9", 48.66, 334.875],
    ["M9", 134.66, 22.875], ["M9", 134.66, 25.875], ["M9", 134.66, 28.875], ["M9", 134.66, 31.875], ["M9", 134.66, 34.875],
    ["M9", 141.66, 22.875], ["M9", 141.66, 25.875], ["M9", 141.66, 28.875], ["M9", 141.66, 31.875], ["M9", 141.66, 34.875],
    ["M9", 148.66, 22.875], ["M9", 148.66, 25.875], ["M9", 148.66, 28.875], ["M9", 148.66, 31.875], ["M9", 148.66, 34.875],
    ["M9", 134.66, 72.875], ["M9", 134.66, 75.875], ["M9", 134.66, 78.875], ["M9", 134.66, 81.875], ["M9", 134.66, 84.875],
    ["M9", 141.66, 72.875], ["M9", 141.66, 75.875], ["M9", 141.66, 78.875], ["M9", 141.66, 81.875], ["M9", 141.66, 84.875],
    ["M9", 148.66, 72.875], ["M9", 148.66, 75.875], ["M9", 148.66, 78.875], ["M9", 148.66, 81.875], ["M9", 148.66, 84.875],
    ["M9", 134.66, 122.875], ["M9", 134.66, 125.875], ["M9", 134.66, 128.875], ["M9", 134.66, 131.875], ["M9", 134.66, 134.875],
    ["M9", 141.66, 122.875], ["M9", 141.66, 125.875], ["M9", 141.66, 128.875], ["M9", 141.66, 131.875], ["M9", 141.66, 134.875],
    ["M9", 148.66, 122.875], ["M9", 148.66, 125.875], ["M9", 148.66, 128.875], ["M9", 148.66, 131.875], ["M9", 148.66, 134.875],
    ["M9", 134.66, 172.875], ["M9", 134.66, 175.875], ["M9", 134.66, 178.875], ["M9", 134.66, 181.875], ["M9", 134.66, 184.875],
    ["M9", 141.66, 172.875], ["M9", 141.66, 175.875], ["M9", 141.66, 178.875], ["M9", 141.66, 181.875], ["M9", 141.66, 184.875],
    ["M9", 148.66, 172.875], ["M9", 148.66, 175.875], ["M9", 148.66, 178.875], ["M9", 148.66, 181.875], ["M9", 148.66, 184.875],
    ["M9", 134.66, 222.875], ["M9", 134.66, 225.875], ["M9", 134.66, 228.875], ["M9", 134.66, 231.875], ["M9", 134.66, 234.875],
    ["M9", 141.66, 222.875], ["M9", 141.66, 225.875], ["M9", 141.66, 228.875], ["M9", 141.66, 231.875], ["M9", 141.66, 234.875],
    ["M9", 148.66, 222.875], ["M9", 148.66, 225.875], ["M9", 148.66, 228.875], ["M9", 148.66, 231.875], ["M9", 148.66, 234.875],
    ["M9", 134.66, 272.875], ["M9", 134.66, 275.875], ["M9", 134.66, 278.875], ["M9", 134.66, 281.875], ["M9", 134.66, 284.875],
    ["M9", 141.66, 272.875], ["M9", 141.66, 275.875], ["M9", 141.66, 278.875], ["M9", 141.66, 281.875], ["M9", 141.66, 284.875],
    ["M9", 148.66, 272.875], ["M9", 148.66, 275.875], ["M9", 148.66, 278.875], ["M9", 148.66, 281.875], ["M9", 148.66, 284.875],
    ["M9", 134.66, 322.875], ["M9", 134.66, 325.875], ["M9", 134.66, 328.875], ["M9", 134.66, 331.875], ["M9", 134.66, 334.875],
    ["M9", 141.66, 322.875], ["M9", 141.66, 325.875], ["M9", 141.66, 328.875], ["M9", 141.66, 331.875], ["M9", 141.66, 334.875],
    ["M9", 148.66, 322.875], ["M9", 148.66, 325.875], ["M9", 148.66, 328.875], ["M9", 148.66, 331.875], ["M9", 148.66, 334.875],
    ["M9", 234.66, 22.875], ["M9", 234.66, 25.875], ["M9", 234.66, 28.875], ["M9", 234.66, 31.875], ["M9", 234.66, 34.875],
    ["M9", 241.66, 22.875], ["M9", 241.66, 25.875], ["M9", 241.66, 28.875], ["M9", 241.66, 31.875], ["M9", 241.66, 34.875],
    ["M9", 248.66, 22.875], ["M9", 248.66, 25.875], ["M9", 248.66, 28.875], ["M9", 248.66, 31.875], ["M9", 248.66, 34.875],
    ["M9", 234.66, 72.875], ["M9", 234.66, 75.875], ["M9", 234.66, 78.875], ["M9", 234.66, 81.875], ["M9", 234.66, 84.875],
    ["M9", 241.66, 72.875], ["M9", 241.66, 75.875], ["M9", 241.66, 78.875], ["M9", 241.66, 81.875], ["M9", 241.66, 84.875],
    ["M9", 248.66, 72.875], ["M9", 248.66, 75.875], ["M9", 248.66, 78.875], ["M9", 248.66, 81.875], ["M9", 248.66, 84.875],
    ["M9", 234.66, 122.875], ["M9", 234.66, 125.875], ["M9", 234.66, 128.875], ["M9", 234.66, 131.875], ["M9", 234.66, 134.875],
    ["M9", 241.66, 122.875], ["M9", 241.66, 125.875], ["M9", 241.66, 128.875], ["M9", 241.66, 131.875], ["M9", 241.66, 134.875],
    ["M9", 248.66, 122.875], ["M9", 248.66, 125.875], ["M9", 248.66, 128.875], ["M9", 248.66, 131.875], ["M9", 248.66, 134.875],
    ["M9", 234.66, 172.875], ["M9", 234.66, 175.875], ["M9", 234.66, 178.875], ["M9", 234.66, 181.875], ["M9", 234.66, 184.875],
    ["M9", 241.66, 172.875], ["M9", 241.66, 175.875], ["M9", 241.66, 178.875], ["M9", 241.66, 181.875], ["M9", 241.66, 184.875],
    ["M9", 248.66, 172.875], ["M9", 248.66, 175.875], ["M9", 248.66, 178.875], ["M9", 248.66, 181.875], ["M9", 248.66, 184.875],
    ["M9", 234.66, 222.875], ["M9", 234.66, 225.875], ["M9", 234.66, 228.875], ["M9", 234.66, 231.875], ["M9", 234.66, 234.875],
    ["M9", 241.66, 222.875], ["M9", 241.66, 225.875], ["M9", 241.66, 228.875], ["M9", 241.66, 231.875], ["M9", 241.66, 234.875],
    ["M9", 248.66, 222.875], ["M9", 248.66, 225.875], ["M9", 248.66, 228.875], ["M9", 248.66, 231.875], ["M9", 248.66, 234.875],
    ["M9", 234.66, 272.875], ["M9", 234.66, 275.875], ["M9", 234.66, 278.875], ["M9", 234.66, 281.875], ["M9", 234.66, 284.875],
    ["M9", 241.66, 272.875], ["M9", 241.66, 275.875], ["M9", 241.66, 278.875], ["M9", 241.66, 281.875], ["M9", 241.66, 284.875],
    ["M9", 248.66, 272.875], ["M9", 248.66, 275.875], ["M9", 248.66, 278.875], ["M9", 248.66, 281.875], ["M9", 248.66, 284.875],
    ["M9", 234.66, 322.875], ["M9", 234.66, 325.875], ["M9", 234.66, 328.875], ["M9", 234.66, 331.875], ["M9", 234.66, 334.875],
    ["M9", 241.66, 322.875], ["M9", 241.66, 325.875], ["M9", 241.66, 328.875], ["M9", 241.66, 331.875], ["M9", 241.66, 334.875],
    ["M9", 248.66, 322.875], ["M9", 248.66, 325.875], ["M9", 248.66, 328.875], ["M9", 248.66, 331.875], ["M9", 248.66, 334.875],
    ["M9", 334.66, 22.875], ["M9", 334.66, 25.875], ["M9", 334.66, 28.875], ["M9", 334.66, 31.875], ["M9", 334.66, 34.875],
    ["M9", 341.66, 22.875], ["M9", 341.66, 25.875], ["M9", 341.66, 28.875], ["M9", 341.66, 31.875], ["M9", 341.66, 34.875],
    ["M9", 348.66, 22.875], ["M9", 348.66, 25.875], ["M9", 348.66, 28.875], ["M9", 348.66, 31.875], ["M9", 348.66, 34.875],
    ["M9", 334.66, 72.875], ["M9", 334.66, 75.875], ["M9", 334.66, 78.875], ["M9", 334.66, 81.875], ["M9", 334.66, 84.875],
    ["M9", 341.66, 72.875], ["M9", 341.66, 75.875], ["M9", 341.66, 78.875], ["M9", 341.66, 81.875], ["M9", 341.66, 84.875],
    ["M9", 348.66, 72.875], ["M9", 348.66, 75.875], ["M9", 348.66, 78.875], ["M9", 348.66, 81.875], ["M9", 348.66, 84.875],
    ["M9", 334.66, 122.875], ["M9", 334.66, 125.875], ["M9", 334.66, 128.875], ["M9", 334.66, 131.875], ["M9", 334.66, 134.875],
    ["M9", 341.66, 122.875], ["M9", 341.66, 125.875], ["M9", 341.66, 128.875], ["M9", 341.66, 131.875], ["M9", 341.66, 134.875],
    ["M9", 348.66, 122.875], ["M9", 348.66, 125.875], ["M9", 348.66, 128.875], ["M9", 348.66, 131.875], ["M9", 348.66, 134.875],
    ["M9", 334.66, 172.875], ["M9", 334.66, 175.875], ["M9", 334.66, 178.875], ["M9", 334.66, 181.875], ["M9", 334.66, 184.875],
    ["M9", 341.66, 172.875], ["M9", 341.66, 175.875], ["M9", 341.66, 178.875], ["M9", 341.66, 181.875], ["M9", 341.66, 184.875],
    ["M9", 348.66, 172.875], ["M9", 348.66, 175.875], ["M9", 348.66, 178.875], ["M9", 348.66, 181.875], ["M9", 348.66, 184.875],
    ["M9", 334.66, 222.875], ["M9", 334.66, 225.875], ["M9", 334.66, 228.875], ["M9", 334.66, 231.875], ["M9", 334.66, 234.875],
    ["M9", 341.66, 222.875], ["M9", 341.66, 225.875], ["M9", 341.66, 228.875], ["M9", 341.66, 231.875], ["M9", 341.66, 234.875],
    ["M9", 348.66, 222.875], ["M9", 348.66, 225.875], ["M9", 348.66, 228.875], ["M9", 348.66, 231.875], ["M9", 348.66, 234.875],
    ["M9", 334.66, 272.875], ["M9", 334.66, 275.875], ["M9", 334.66, 278.875], ["M9", 334.66, 281.875], ["M9", 334.66, 284.875],
    ["M9", 341.66, 272.875], ["M9", 341.66, 275.875], ["M9", 341.66, 278.875], ["M9", 341.66, 281.875], ["M9", 341.66, 284.875],
    ["M9", 348.66, 272.875], ["M9", 348.66, 275.875], ["M9", 348.66, 278.875], ["M9", 348.66, 281.875], ["M9", 348.66, 284.875],
    ["M9", 334.66, 322.875], ["M9", 334.66, 325.875], ["M9", 334.66, 328.875], ["M9", 334.66, 331.875], ["M9", 334.66, 334.875],
    ["M9", 341.66, 322.875], ["M9", 341.66, 325.875], ["M9", 341.66, 328.875], ["M9", 341.66, 331.875], ["M9", 341.66, 334.875],
    ["M9", 348.66, 322.875], ["M9", 348.66, 325.875], ["M9", 348.66, 328.875], ["M9", 348.66, 331.875], ["M9", 348.66, 334.875],
    ["M9", 434.66, 22.875], ["M9", 434.66, 25.875], ["M9", 434.66, 28.875], ["M9", 434.66, 31.875], ["M9", 434.66, 34.875],
    ["M9", 441.66, 22.875], ["M9", 441.66, 25.875], ["M9", 441.66, 28.875], ["M9", 441.66, 31.875], ["M9", 441.66, 34.875],
    ["M9", 448.66, 22.875], ["M9", 448.66, 25.875], ["M9", 448.66, 28.875], ["M9", 448.66, 31.875], ["M9", 448.66, 34.875],
    ["M9", 434.66, 72.875], ["M9", 434.66, 75.875], ["M9", 434.66, 78.875], ["M9", 434.66, 81.875], ["M9", 434.66, 84.875],
    ["M9", 441.66, 72.875], ["M9", 441.66, 75.875], ["M9", 441.66, 78.875], ["M9", 441.66, 81.875], ["M9", 441.66, 84.875],
    ["M9", 448.66, 72.875], ["M9", 448.66, 75.875], ["M9", 448.66, 78.875], ["M9", 448.66, 81.875], ["M9", 448.66, 84.875],
    ["M9", 434.66, 122.875], ["M9", 434.66, 125.875], ["M9", 434.66, 128.875], ["M9", 434.66, 131.875], ["M9", 434.66, 134.875],
    ["M9", 441.66, 122.875], ["M9", 441.66, 125.875], ["M9", 441.66, 128.875], ["M9", 441.66, 131.875], ["M9", 441.66, 134.875],
    ["M9", 448.66, 122.875], ["M9", 448.66, 125.875], ["M9", 448.66, 128.875], ["M9", 448.66, 131.875], ["M9", 448.66, 134.875],
    ["M9", 434.66, 172.875], ["M9", 434.66, 175.875], ["M9", 434.66, 178.875], ["M9", 434.66, 181.875], ["M9", 434.66, 184.875],
    ["M9", 441.66, 172.875], ["M9", 441.66, 175.875], ["M9", 441.66, 178.875], ["M9", 441.66, 181.875], ["M9", 441.66, 184.875],
    ["M9", 448.66, 172.875], ["M9", 448.66, 175.875], ["M9", 448.66, 178.875], ["M9", 448.66, 181.875], ["M9", 448.66, 184.875],
    ["M9", 434.66, 222.875], ["M9", 434.66, 225.875], ["M9", 434.66, 228.875], ["M9", 434.66, 231.875], ["M9", 434.66, 234.875],
    ["M9", 441.66, 222.875], ["M9", 441.66, 225.875], ["M9", 441.66, 228.875], ["M9", 441.66, 231.875], ["M9", 441.66, 234.875],
    ["M9", 448.66, 222.875], ["M9", 448.66, 225.875], ["M9", 448.66, 228.875], ["M9", 448.66, 231.875], ["M9", 448.66, 234.875],
    ["M9", 434.66, 272.875], ["M9", 434.66, 275.875], ["M9", 434.66, 278.875], ["M9", 434.66, 281.875], ["M9", 434.66, 284.875],
    ["M9", 441.66, 272.875], ["M9", 441.66, 275.875], ["M9", 441.66, 278.875], ["M9", 441.66, 281.875], ["M9", 441.66, 284.875],
    ["M9", 448.66, 272.875], ["M9", 448.66, 275.875], ["M9", 448.66, 278.875], ["M9", 448.66, 281.875], ["M9", 448.66, 284.875],
    ["M9", 434.66, 322.875], ["M9", 434.66, 325.875], ["M9", 434.66, 328.875], ["M9", 434.66, 331.875], ["M9", 434.66, 334.875],
    ["M9", 441.66, 322.875], ["M9", 441.66, 325.875], ["M9", 441.66, 328.875], ["M9", 441.66, 331.875], ["M9", 441.66, 334.875],
    ["M9", 448.66, 322.875], ["M9", 448.66, 325.875], ["M9", 448.66, 328.875], ["M9", 448.66, 331.875], ["M9", 448.66, 334.875],
    ["M9", 534.66, 22.875], ["M9", 534.66, 25.875], ["M9", 534.66, 28.875], ["M9", 534.66, 31.875], ["M9", 534.66, 34.875],
    ["M9", 541.66, 22.875], ["M9", 541.66, 25.875], ["M9", 541.66, 28.875], ["M9", 541.66, 31.875], ["M9", 541.66, 34.875],
    ["M9", 548.66, 22.875], ["M9", 548.66, 25.875], ["M9", 548.66, 28.875], ["M9", 548.66, 31.875], ["M9", 548.66, 34.875],
    ["M9", 534.66, 72.875], ["M9", 534.66, 75.875], ["M9", 534.66, 78.875], ["M9", 534.66, 81.875], ["M9", 534.66, 84.875],
    ["M9", 541.66, 72.875], ["M9", 541.66, 75.875], ["M9", 541.66, 78.875], ["M9", 541.66, 81.875], ["M9", 541.66, 84.875],
    ["M9", 548.66, 72.875], ["M9", 548.66, 75.875], ["M9", 548.66, 78.875], ["M9", 548.66, 81.875], ["M9", 548.66, 84.875],
    ["M9", 534.66, 122.875], ["M9", 534.66, 125.875], ["M9", 534.66, 128.875], ["M9", 534.66, 131.875], ["M9", 534.66, 134.875],
    ["M9", 541.66, 122.875], ["M9", 541.66, 125.875], ["M9", 541.66, 128.875], ["M9", 541.66, 131.875], ["M9", 541.66, 134.875],
    ["M9", 548.66, 122.875], ["M9", 548.66, 125.875], ["M9", 548.66, 128.875], ["M9", 548.66, 131.875], ["M9", 548.66, 134.875],
    ["M9", 534.66, 172.875], ["M9", 534.66, 175.875], ["M9", 534.66, 178.875], ["M9", 534.66, 181.875], ["M9", 534.66, 184.875],
    ["M9", 541.66, 172.875], ["M9", 541.66, 175.875], ["M9", 541.66, 178.875], ["M9", 541.66, 181.875], ["M9", 541.66, 184.875],
    ["M9", 548.66, 172.875], ["M9", 548.66, 175.875], ["M9", 548.66, 178.875], ["M9", 548.66, 181.875], ["M9", 548.66, 184.875],
    ["M9", 534.66, 222.875], ["M9", 534.66, 225.875], ["M9", 534.66, 228.875], ["M9", 534.66, 231.875], ["M9", 534.66, 234.875],
    ["M9", 541.66, 222.875], ["M9", 541.66, 225.875], ["M9", 541.66, 228.875], ["M9", 541.66, 231.875], ["M9", 541.66, 234.875],
    ["M9", 548.66, 222.875], ["M9", 548.66, 225.875], ["M9", 548.66, 228.875], ["M9", 548.66, 231.875], ["M9", 548.66, 234.875],
    ["M9", 534.66, 272.875], ["M9", 534.66, 275.875], ["M9", 534.66, 278.875], ["M9", 534.66, 281.875], ["M9", 534.66, 284.875],
    ["M9", 541.66, 272.875], ["M9", 541.66, 275.875], ["M9", 541.66, 278.875], ["M9", 541.66, 281.875], ["M9", 541.66, 284.875],
    ["M9", 548.66, 272.875], ["M9", 548.66, 275.875], ["M9", 548.66, 278.875], ["M9", 548.66, 281.875], ["M9", 548.66, 284.875],
    ["M9", 534.66, 322.875], ["M9", 534.66, 325.875], ["M9", 534.66, 328.875], ["M9", 534.66, 331.875], ["M9", 534.66, 334.875],
    ["M9", 541.66, 322.875], ["M9", 541.66, 325.875], ["M9", 541.66, 328.875], ["M9", 541.66, 331.875], ["M9", 541.66, 334.875],
    ["M9", 548.66, 322.875], ["M9", 548.66, 325.875], ["M9", 548.66, 328.875], ["M9", 548.66, 331.875], ["M9", 548.66, 334.875],
    ["M9", 634.66, 22.875], ["M9", 634.66, 25.875], ["M9", 634.66, 28.875], ["M9", 634.66, 31.875], ["M9", 634.66, 34.875],
    ["M9", 641.66, 22.875], ["M9", 641.66, 25.875], ["M9", 641.66, 28.875], ["M9", 641.66, 31.875], ["M9", 641.66, 34.875],
    ["M9", 648.66, 22.875], ["M9", 648.66, 25.875], ["M9", 648.66, 28.875], ["M9", 648.66, 31.875], ["M9", 648.66, 34.875],
    ["M9", 634.66, 72.875], ["M9", 634.66, 75.875], ["M9", 634.66, 78.875], ["M9", 634.66, 81.875], ["M9", 634.66, 84.875],
    ["M9", 641.66, 72.875], ["M9", 641.66, 75.875], ["M9", 641.66, 78.875], ["M9", 641.66, 81.875], ["M9", 641.66, 84.875],
    ["M9", 648.66, 72.875], ["M9", 648.66, 75.875], ["M9", 648.66, 78.875], ["M9", 648.66, 81.875], ["M9", 648.66, 84.875],
    ["M9", 634.66, 122.875], ["M9", 634.66, 125.875], ["M9", 634.66, 128.875], ["M9", 634.66, 131.875], ["M9", 634.66, 134.875],
    ["M9", 641.66, 122.875], ["M9", 641.66, 125.875], ["M9", 641.66, 128.875], ["M9", 641.66, 131.875], ["M9", 641.66, 134.875],
    ["M9", 648.66, 122.875], ["M9", 648.66, 125.875], ["M9", 648.66, 128.875], ["M9", 648.66, 131.875], ["M9", 648.66, 134.875],
    ["M9", 634.66, 172.875], ["M9", 634.66, 175.875], ["M9", 634.66, 178.875], ["M9", 634.66, 181.875], ["M9", 634.66, 184.875],
    ["M9", 641.66, 172.875], ["M9", 641.66, 175.875], ["M9", 641.66, 178.875], ["M9", 641.66, 181.875], ["M9", 641.66, 184.875],
    ["M9", 648.66, 172.875], ["M9", 648.66, 175.875], ["M9", 648.66, 178.875], ["M9", 648.66, 181.875], ["M9", 648.66, 184.875],
    ["M9", 634.66, 222.875], ["M9", 634.66, 225.875], ["M9", 634.66, 228.875], ["M9", 634.66, 231.875], ["M9", 634.66, 234.875],
    ["M9", 641.66, 222.875], ["M9", 641.66, 225.875], ["M9", 641.66, 228.875], ["M9", 641.66, 231.875], ["M9", 641.66, 234.875],
    ["M9", 648.66, 222.875], ["M9", 648.66, 225.875], ["M9", 648.66, 228.875], ["M9", 648.66, 231.875], ["M9", 648.66, 234.875],
    ["M9", 634.66, 272.875], ["M9", 634.66, 275.875], ["M9", 634.66, 278.875], ["M9", 634.66, 281.875], ["M9", 634.66, 284.875],
    ["M9", 641.66, 272.875], ["M9", 641.66, 275.875], ["M9", 641.66, 278.875], ["M9", 641.66, 281.875], ["M9", 641.66, 284.875],
    ["M9", 648.66, 272.875], ["M9", 648.66, 275.875], ["M9", 648.66, 278.875], ["M9", 648.66, 281.875], ["M9", 648.66, 284.875],
    ["M9", 634.66, 322.875], ["M9", 634.66, 325.875], ["M9", 634.66, 328.875], ["M9", 634.66, 331.875], ["M9", 634.66, 334.875],
    ["M9", 641.66, 322.875], ["M9", 641.66, 325.875], ["M9", 641.66, 328.875], ["M9", 641.66, 331.875], ["M9", 641.66, 334.875],
    ["M9", 648.66, 322.875], ["M9", 648.66, 325.875], ["M9", 648.66, 328.875], ["M9", 648.66, 331.875], ["M9", 648.66, 334.875]
]
sources.VSS = [
    ["M9", 84.66, 22.875], ["M9", 84.66, 25.875], ["M9", 84.66, 28.875], ["M9", 84.66, 31.875], ["M9", 84.66, 34.875],
    ["M9", 91.66, 22.875], ["M9", 91.66, 25.875], ["M9", 91.66, 28.875], ["M9", 91.66, 31.875], ["M9", 91.66, 34.875],
    ["M9", 98.66, 22.875], ["M9", 98.66, 25.875], ["M9", 98.66, 28.875], ["M9", 98.66, 31.875], ["M9", 98.66, 34.875],
    ["M9", 84.66, 72.875], ["M9", 84.66, 75.875], ["M9", 84.66, 78.875], ["M9", 84.66, 81.875], ["M9", 84.66, 84.875],
    ["M9", 91.66, 72.875], ["M9", 91.66, 75.875], ["M9", 91.66, 78.875], ["M9", 91.66, 81.875], ["M9", 91.66, 84.875],
    ["M9", 98.66, 72.875], ["M9", 98.66, 75.875], ["M9", 98.66, 78.875], ["M9", 98.66, 81.875], ["M9", 98.66, 84.875],
    ["M9", 84.66, 122.875], ["M9", 84.66, 125.875], ["M9", 84.66, 128.875], ["M9", 84.66, 131.875], ["M9", 84.66, 134.875],
    ["M9", 91.66, 122.875], ["M9", 91.66, 125.875], ["M9", 91.66, 128.875], ["M9", 91.66, 131.875], ["M9", 91.66, 134.875],
    ["M9", 98.66, 122.875], ["M9", 98.66, 125.875], ["M9", 98.66, 128.875], ["M9", 98.66, 131.875], ["M9", 98.66, 134.875],
    ["M9", 84.66, 172.875], ["M9", 84.66, 175.875], ["M9", 84.66, 178.875], ["M9", 84.66, 181.875], ["M9", 84.66, 184.875],
    ["M9", 91.66, 172.875], ["M9", 91.66, 175.875], ["M9", 91.66, 178.875], ["M9", 91.66, 181.875], ["M9", 91.66, 184.875],
    ["M9", 98.66, 172.875], ["M9", 98.66, 175.875], ["M9", 98.66, 178.875], ["M9", 98.66, 181.875], ["M9", 98.66, 184.875],
    ["M9", 84.66, 222.875], ["M9", 84.66, 225.875], ["M9", 84.66, 228.875], ["M9", 84.66, 231.875], ["M9", 84.66, 234.875],
    ["M9", 91.66, 222.875], ["M9", 91.66, 225.875], ["M9", 91.66, 228.875], ["M9", 91.66, 231.875], ["M9", 91.66, 234.875],
    ["M9", 98.66, 222.875], ["M9", 98.66, 225.875], ["M9", 98.66, 228.875], ["M9", 98.66, 231.875], ["M9", 98.66, 234.875],
    ["M9", 84.66, 272.875], ["M9", 84.66, 275.875], ["M9", 84.66, 278.875], ["M9", 84.66, 281.875], ["M9", 84.66, 284.875],
    ["M9", 91.66, 272.875], ["M9", 91.66, 275.875], ["M9", 91.66, 278.875], ["M9", 91.66, 281.875], ["M9", 91.66, 284.875],
    ["M9", 98.66, 272.875], ["M9", 98.66, 275.875], ["M9", 98.66, 278.875], ["M9", 98.66, 281.875], ["M9", 98.66, 284.875],
    ["M9", 84.66, 322.875], ["M9", 84.66, 325.875], ["M9", 84.66, 328.875], ["M9", 84.66, 331.875], ["M9", 84.66, 334.875],
    ["M9", 91.66, 322.875], ["M9", 91.66, 325.875], ["M9", 91.66, 328.875], ["M9", 91.66, 331.875], ["M9", 91.66, 334.875],
    ["M9", 98.66, 322.875], ["M9", 98.66, 325.875], ["M9", 98.66, 328.875], ["M9", 98.66, 331.875], ["M9", 98.66, 334.875],
    ["M9", 184.66, 22.875], ["M9", 184.66, 25.875], ["M9", 184.66, 28.875], ["M9", 184.66, 31.875], ["M9", 184.66, 34.875],
    ["M9", 191.66, 22.875], ["M9", 191.66, 25.875], ["M9", 191.66, 28.875], ["M9", 191.66, 31.875], ["M9", 191.66, 34.875],
    ["M9", 198.66, 22.875], ["M9", 198.66, 25.875], ["M9", 198.66, 28.875], ["M9", 198.66, 31.875], ["M9", 198.66, 34.875],
    ["M9", 184.66, 72.875], ["M9", 184.66, 75.875], ["M9", 184.66, 78.875], ["M9", 184.66, 81.875], ["M9", 184.66, 84.875],
    ["M9", 191.66, 72.875], ["M9", 191.66, 75.875], ["M9", 191.66, 78.875], ["M9", 191.66, 81.875], ["M9", 191.66, 84.875],
    ["M9", 198.66, 72.875], ["M9", 198.66, 75.875], ["M9", 198.66, 78.875], ["M9", 198.66, 81.875], ["M9", 198.66, 84.875],
    ["M9", 184.66, 122.875], ["M9", 184.66, 125.875], ["M9", 184.66, 128.875], ["M9", 184.66, 131.875], ["M9", 184.66, 134.875],
    ["M9", 191.66, 122.875], ["M9", 191.66, 125.875], ["M9", 191.66, 128.875], ["M9", 191.66, 131.875], ["M9", 191.66, 134.875],
    ["M9", 198.66, 122.875], ["M9", 198.66, 125.875], ["M9", 198.66, 128.875], ["M9", 198.66, 131.875], ["M9", 198.66, 134.875],
    ["M9", 184.66, 172.875], ["M9", 184.66, 175.875], ["M9", 184.66, 178.875], ["M9", 184.66, 181.875], ["M9", 184.66, 184.875],
    ["M9", 191.66, 172.875], ["M9", 191.66, 175.875], ["M9", 191.66, 178.875], ["M9", 191.66, 181.875], ["M9", 191.66, 184.875],
    ["M9", 198.66, 172.875], ["M9", 198.66, 175.875], ["M9", 198.66, 178.875], ["M9", 198.66, 181.875], ["M9", 198.66, 184.875],
    ["M9", 184.66, 222.875], ["M9", 184.66, 225.875], ["M9", 184.66, 228.875], ["M9", 184.66, 231.875], ["M9", 184.66, 234.875],
    ["M9", 191.66, 222.875], ["M9", 191.66, 225.875], ["M9", 191.66, 228.875], ["M9", 191.66, 231.875], ["M9", 191.66, 234.875],
    ["M9", 198.66, 222.875], ["M9", 198.66, 225.875], ["M9", 198.66, 228.875], ["M9", 198.66, 231.875], ["M9", 198.66, 234.875],
    ["M9", 184.66, 272.875], ["M9", 184.66, 275.875], ["M9", 184.66, 278.875], ["M9", 184.66, 281.875], ["M9", 184.66, 284.875],
    ["M9", 191.66, 272.875], ["M9", 191.66, 275.875], ["M9", 191.66, 278.875], ["M9", 191.66, 281.875], ["M9", 191.66, 284.875],
    ["M9", 198.66, 272.875], ["M9", 198.66, 275.875], ["M9", 198.66, 278.875], ["M9", 198.66, 281.875], ["M9", 198.66, 284.875],
    ["M9", 184.66, 322.875], ["M9", 184.66, 325.875], ["M9", 184.66, 328.875], ["M9", 184.66, 331.875], ["M9", 184.66, 334.875],
    ["M9", 191.66, 322.875], ["M9", 191.66, 325.875], ["M9", 191.66, 328.875], ["M9", 191.66, 331.875], ["M9", 191.66, 334.875],
    ["M9", 198.66, 322.875], ["M9", 198.66, 325.875], ["M9", 198.66, 328.875], ["M9", 198.66, 331.875], ["M9", 198.66, 334.875],
    ["M9", 284.66, 22.875], ["M9", 284.66, 25.875], ["M9", 284.66, 28.875], ["M9", 284.66, 31.875], ["M9", 284.66, 34.875],
    ["M9", 291.66, 22.875], ["M9", 291.66, 25.875], ["M9", 291.66, 28.875], ["M9", 291.66, 31.875], ["M9", 291.66, 34.875],
    ["M9", 298.66, 22.875], ["M9", 298.66, 25.875], ["M9", 298.66, 28.875], ["M9", 298.66, 31.875], ["M9", 298.66, 34.875],
    ["M9", 284.66, 72.875], ["M9", 284.66, 75.875], ["M9", 284.66, 78.875], ["M9", 284.66, 81.875], ["M9", 284.66, 84.875],
    ["M9", 291.66, 72.875], ["M9", 291.66, 75.875], ["M9", 291.66, 78.875], ["M9", 291.66, 81.875], ["M9", 291.66, 84.875],
    ["M9", 298.66, 72.875], ["M9", 298.66, 75.875], ["M9", 298.66, 78.875], ["M9", 298.66, 81.875], ["M9", 298.66, 84.875],
    ["M9", 284.66, 122.875], ["M9", 284.66, 125.875], ["M9", 284.66, 128.875], ["M9", 284.66, 131.875], ["M9", 284.66, 134.875],
    ["M9", 291.66, 122.875], ["M9", 291.66, 125.875], ["M9", 291.66, 128.875], ["M9", 291.66, 131.875], ["M9", 291.66, 134.875],
    ["M9", 298.66, 122.875], ["M9", 298.66, 125.875], ["M9", 298.66, 128.875], ["M9", 298.66, 131.875], ["M9", 298.66, 134.875],
    ["M9", 284.66, 172.875], ["M9", 284.66, 175.875], ["M9", 284.66, 178.875], ["M9", 284.66, 181.875], ["M9", 284.66, 184.875],
    ["M9", 291.66, 172.875], ["M9", 291.66, 175.875], ["M9", 291.66, 178.875], ["M9", 291.66, 181.875], ["M9", 291.66, 184.875],
    ["M9", 298.66, 172.875], ["M9", 298.66, 175.875], ["M9", 298.66, 178.875], ["M9", 298.66, 181.875], ["M9", 298.66, 184.875],
    ["M9", 284.66, 222.875], ["M9", 284.66, 225.875], ["M9", 284.66, 228.875], ["M9", 284.66, 231.875], ["M9", 284.66, 234.875],
    ["M9", 291.66, 222.875], ["M9", 291.66, 225.875], ["M9", 291.66, 228.875], ["M9", 291.66, 231.875], ["M9", 291.66, 234.875],
    ["M9", 298.66, 222.875], ["M9", 298.66, 225.875], ["M9", 298.66, 228.875], ["M9", 298.66, 231.875], ["M9", 298.66, 234.875],
    ["M9", 284.66, 272.875], ["M9", 284.66, 275.875], ["M9", 284.66, 278.875], ["M9", 284.66, 281.875], ["M9", 284.66, 284.875],
    ["M9", 291.66, 272.875], ["M9", 291.66, 275.875], ["M9", 291.66, 278.875], ["M9", 291.66, 281.875], ["M9", 291.66, 284.875],
    ["M9", 298.66, 272.875], ["M9", 298.66, 275.875], ["M9", 298.66, 278.875], ["M9", 298.66, 281.875], ["M9", 298.66, 284.875],
    ["M9", 284.66, 322.875], ["M9", 284.66, 325.875], ["M9", 284.66, 328.875], ["M9", 284.66, 331.875], ["M9", 284.66, 334.875],
    ["M9", 291.66, 322.875], ["M9", 291.66, 325.875], ["M9", 291.66, 328.875], ["M9", 291.66, 331.875], ["M9", 291.66, 334.875],
    ["M9", 298.66, 322.875], ["M9", 298.66, 325.875], ["M9", 298.66, 328.875], ["M9", 298.66, 331.875], ["M9", 298.66, 334.875],
    ["M9", 384.66, 22.875], ["M9", 384.66, 25.875], ["M9", 384.66, 28.875], ["M9", 384.66, 31.875], ["M9", 384.66, 34.875],
    ["M9", 391.66, 22.875], ["M9", 391.66, 25.875], ["M9", 391.66, 28.875], ["M9", 391.66, 31.875], ["M9", 391.66, 34.875],
    ["M9", 398.66, 22.875], ["M9", 398.66, 25.875], ["M9", 398.66, 28.875], ["M9", 398.66, 31.875], ["M9", 398.66, 34.875],
    ["M9", 384.66, 72.875], ["M9", 384.66, 75.875], ["M9", 384.66, 78.875], ["M9", 384.66, 81.875], ["M9", 384.66, 84.875],
    ["M9", 391.66, 72.875], ["M9", 391.66, 75.875], ["M9", 391.66, 78.875], ["M9", 391.66, 81.875], ["M9", 391.66, 84.875],
    ["M9", 398.66, 72.875], ["M9", 398.66, 75.875], ["M9", 398.66, 78.875], ["M9", 398.66, 81.875], ["M9", 398.66, 84.875],
    ["M9", 384.66, 122.875], ["M9", 384.66, 125.875], ["M9", 384.66, 128.875], ["M9", 384.66, 131.875], ["M9", 384.66, 134.875],
    ["M9", 391.66, 122.875], ["M9", 391.66, 125.875], ["M9", 391.66, 128.875], ["M9", 391.66, 131.875], ["M9", 391.66, 134.875],
    ["M9", 398.66, 122.875], ["M9", 398.66, 125.875], ["M9", 398.66, 128.875], ["M9", 398.66, 131.875], ["M9", 398.66, 134.875],
    ["M9", 384.66, 172.875], ["M9", 384.66, 175.875], ["M9", 384.66, 178.875], ["M9", 384.66, 181.875], ["M9", 384.66, 184.875],
    ["M9", 391.66, 172.875], ["M9", 391.66, 175.875], ["M9", 391.66, 178.875], ["M9", 391.66, 181.875], ["M9", 391.66, 184.875],
    ["M9", 398.66, 172.875], ["M9", 398.66, 175.875], ["M9", 398.66, 178.875], ["M9", 398.66, 181.875], ["M9", 398.66, 184.875],
    ["M9", 384.66, 222.875], ["M9", 384.66, 225.875], ["M9", 384.66, 228.875], ["M9", 384.66, 231.875], ["M9", 384.66, 234.875],
    ["M9", 391.66, 222.875], ["M9", 391.66, 225.875], ["M9", 391.66, 228.875], ["M9", 391.66, 231.875], ["M9", 391.66, 234.875],
    ["M9", 398.66, 222.875], ["M9", 398.66, 225.875], ["M9", 398.66, 228.875], ["M9", 398.66, 231.875], ["M9", 398.66, 234.875],
    ["M9", 384.66, 272.875], ["M9", 384.66, 275.875], ["M9", 384.66, 278.875], ["M9", 384.66, 281.875], ["M9", 384.66, 284.875],
    ["M9", 391.66, 272.875], ["M9", 391.66, 275.875], ["M9", 391.66, 278.875], ["M9", 391.66, 281.875], ["M9", 391.66, 284.875],
    ["M9", 398.66, 272.875], ["M9", 398.66, 275.875], ["M9", 398.66, 278.875], ["M9", 398.66, 281.875], ["M9", 398.66, 284.875],
    ["M9", 384.66, 322.875], ["M9", 384.66, 325.875], ["M9", 384.66, 328.875], ["M9", 384.66, 331.875], ["M9", 384.66, 334.875],
    ["M9", 391.66, 322.875], ["M9", 391.66, 325.875], ["M9", 391.66, 328.875], ["M9", 391.66, 331.875], ["M9", 391.66, 334.875],
    ["M9", 398.66, 322.875], ["M9", 398.66, 325.875], ["M9", 398.66, 328.875], ["M9", 398.66, 331.875], ["M9", 398.66, 334.875],
    ["M9", 484.66, 22.875], ["M9", 484.66, 25.875], ["M9", 484.66, 28.875], ["M9", 484.66, 31.875], ["M9", 484.66, 34.875],
    ["M9", 491.66, 22.875], ["M9", 491.66, 25.875], ["M9", 491.66, 28.875], ["M9", 491.66, 31.875], ["M9", 491.66, 34.875],
    ["M9", 498.66, 22.875], ["M9", 498.66, 25.875], ["M9", 498.66, 28.875], ["M9", 498.66, 31.875], ["M9", 498.66, 34.875],
    ["M9", 484.66, 72.875], ["M9", 484.66, 75.875], ["M9", 484.66, 78.875], ["M9", 484.66, 81.875], ["M9", 484.66, 84.875],
    ["M9", 491.66, 72.875], ["M9", 491.66, 75.875], ["M9", 491.66, 78.875], ["M9", 491.66, 81.875], ["M9", 491.66, 84.875],
    ["M9", 498.66, 72.875], ["M9", 498.66, 75.875], ["M9", 498.66, 78.875], ["M9", 498.66, 81.875], ["M9", 498.66, 84.875],
    ["M9", 484.66, 122.875], ["M9", 484.66, 125.875], ["M9", 484.66, 128.875], ["M9", 484.66, 131.875], ["M9", 484.66, 134.875],
    ["M9", 491.66, 122.875], ["M9", 491.66, 125.875], ["M9", 491.66, 128.875], ["M9", 491.66, 131.875], ["M9", 491.66, 134.875],
    ["M9", 498.66, 122.875], ["M9", 498.66, 125.875], ["M9", 498.66, 128.875], ["M9", 498.66, 131.875], ["M9", 498.66, 134.875],
    ["M9", 484.66, 172.875], ["M9", 484.66, 175.875], ["M9", 484.66, 178.875], ["M9", 484.66, 181.875], ["M9", 484.66, 184.875],
    ["M9", 491.66, 172.875], ["M9", 491.66, 175.875], ["M9", 491.66, 178.875], ["M9", 491.66, 181.875], ["M9", 491.66, 184.875],
    ["M9", 498.66, 172.875], ["M9", 498.66, 175.875], ["M9", 498.66, 178.875], ["M9", 498.66, 181.875], ["M9", 498.66, 184.875],
    ["M9", 484.66, 222.875], ["M9", 484.66, 225.875], ["M9", 484.66, 228.875], ["M9", 484.66, 231.875], ["M9", 484.66, 234.875],
    ["M9", 491.66, 222.875], ["M9", 491.66, 225.875], ["M9", 491.66, 228.875], ["M9", 491.66, 231.875], ["M9", 491.66, 234.875],
    ["M9", 498.66, 222.875], ["M9", 498.66, 225.875], ["M9", 498.66, 228.875], ["M9", 498.66, 231.875], ["M9", 498.66, 234.875],
    ["M9", 484.66, 272.875], ["M9", 484.66, 275.875], ["M9", 484.66, 278.875], ["M9", 484.66, 281.875], ["M9", 484.66, 284.875],
    ["M9", 491.66, 272.875], ["M9", 491.66, 275.875], ["M9", 491.66, 278.875], ["M9", 491.66, 281.875], ["M9", 491.66, 284.875],
    ["M9", 498.66, 272.875], ["M9", 498.66, 275.875], ["M9", 498.66, 278.875], ["M9", 498.66, 281.875], ["M9", 498.66, 284.875],
    ["M9", 484.66, 322.875], ["M9", 484.66, 325.875], ["M9", 484.66, 328.875], ["M9", 484.66, 331.875], ["M9", 484.66, 334.875],
    ["M9", 491.66, 322.875], ["M9", 491.66, 325.875], ["M9", 491.66, 328.875], ["M9", 491.66, 331.875], ["M9", 491.66, 334.875],
    ["M9", 498.66, 322.875], ["M9", 498.66, 325.875], ["M9", 498.66, 328.875], ["M9", 498.66, 331.875], ["M9", 498.66, 334.875],
    ["M9", 584.66, 22.875], ["M9", 584.66, 25.875], ["M9", 584.66, 28.875], ["M9", 584.66, 31.875], ["M9", 584.66, 34.875],
    ["M9", 591.66, 22.875], ["M9", 591.66, 25.875], ["M9", 591.66, 28.875], ["M9", 591.66, 31.875], ["M9", 591.66, 34.875],
    ["M9", 598.66, 22.875], ["M9", 598.66, 25.875], ["M9", 598.66, 28.875], ["M9", 598.66, 31.875], ["M9", 598.66, 34.875],
    ["M9", 584.66, 72.875], ["M9", 584.66, 75.875], ["M9", 584.66, 78.875], ["M9", 584.66, 81.875], ["M9", 584.66, 84.875],
    ["M9", 591.66, 72.875], ["M9", 591.66, 75.875], ["M9", 591.66, 78.875], ["M9", 591.66, 81.875], ["M9", 591.66, 84.875],
    ["M9", 598.66, 72.875], ["M9", 598.66, 75.875], ["M9", 598.66, 78.875], ["M9", 598.66, 81.875], ["M9", 598.66, 84.875],
    ["M9", 584.66, 122.875], ["M9", 584.66, 125.875], ["M9", 584.66, 128.875], ["M9", 584.66, 131.875], ["M9", 584.66, 134.875],
    ["M9", 591.66, 122.875], ["M9", 591.66, 125.875], ["M9", 591.66, 128.875], ["M9", 591.66, 131.875], ["M9", 591.66, 134.875],
    ["M9", 598.66, 122.875], ["M9", 598.66, 125.875], ["M9", 598.66, 128.875], ["M9", 598.66, 131.875], ["M9", 598.66, 134.875],
    ["M9", 584.66, 172.875], ["M9", 584.66, 175.875], ["M9", 584.66, 178.875], ["M9", 584.66, 181.875], ["M9", 584.66, 184.875],
    ["M9", 591.66, 172.875], ["M9", 591.66, 175.875], ["M9", 591.66, 178.875], ["M9", 591.66, 181.875], ["M9", 591.66, 184.875],
    ["M9", 598.66, 172.875], ["M9", 598.66, 175.875], ["M9", 598.66, 178.875], ["M9", 598.66, 181.875], ["M9", 598.66, 184.875],
    ["M9", 584.66, 222.875], ["M9", 584.66, 225.875], ["M9", 584.66, 228.875], ["M9", 584.66, 231.875], ["M9", 584.66, 234.875],
    ["M9", 591.66, 222.875], ["M9", 591.66, 225.875], ["M9", 591.66, 228.875], ["M9", 591.66, 231.875], ["M9", 591.66, 234.875],
    ["M9", 598.66, 222.875], ["M9", 598.66, 225.875], ["M9", 598.66, 228.875], ["M9", 598.66, 231.875], ["M9", 598.66, 234.875],
    ["M9", 584.66, 272.875], ["M9", 584.66, 275.875], ["M9", 584.66, 278.875], ["M9", 584.66, 281.875], ["M9", 584.66, 284.875],
    ["M9", 591.66, 272.875], ["M9", 591.66, 275.875], ["M9", 591.66, 278.875], ["M9", 591.66, 281.875], ["M9", 591.66, 284.875],
    ["M9", 598.66, 272.875], ["M9", 598.66, 275.875], ["M9", 598.66, 278.875], ["M9", 598.66, 281.875], ["M9", 598.66, 284.875],
    ["M9", 584.66, 322.875], ["M9", 584.66, 325.875], ["M9", 584.66, 328.875], ["M9", 584.66, 331.875], ["M9", 584.66, 334.875],
    ["M9", 591.66, 322.875], ["M9", 591.66, 325.875], ["M9", 591.66, 328.875], ["M9", 591.66, 331.875], ["M9", 591.66, 334.875],
    ["M9", 598.66, 322.875], ["M9", 598.66, 325.875], ["M9", 598.66, 328.875], ["M9", 598.66, 331.875], ["M9", 598.66, 334.875],
    ["M9", 684.66, 22.875], ["M9", 684.66, 25.875], ["M9", 684.66, 28.875], ["M9", 684.66, 31.875], ["M9", 684.66, 34.875],
    ["M9", 691.66, 22.875], ["M9", 691.66, 25.875], ["M9", 691.66, 28.875], ["M9", 691.66, 31.875], ["M9", 691.66, 34.875],
    ["M9", 698.66, 22.875], ["M9", 698.66, 25.875], ["M9", 698.66, 28.875], ["M9", 698.66, 31.875], ["M9", 698.66, 34.875],
    ["M9", 684.66, 72.875], ["M9", 684.66, 75.875], ["M9", 684.66, 78.875], ["M9", 684.66, 81.875], ["M9", 684.66, 84.875],
    ["M9", 691.66, 72.875], ["M9", 691.66, 75.875], ["M9", 691.66, 78.875], ["M9", 691.66, 81.875], ["M9", 691.66, 84.875],
    ["M9", 698.66, 72.875], ["M9", 698.66, 75.875], ["M9", 698.66, 78.875], ["M9", 698.66, 81.875], ["M9", 698.66, 84.875],
    ["M9", 684.66, 122.875], ["M9", 684.66, 125.875], ["M9", 684.66, 128.875], ["M9", 684.66, 131.875], ["M9", 684.66, 134.875],
    ["M9", 691.66, 122.875], ["M9", 691.66, 125.875], ["M9", 691.66, 128.875], ["M9", 691.66, 131.875], ["M9", 691.66, 134.875],
    ["M9", 698.66, 122.875], ["M9", 698.66, 125.875], ["M9", 698.66, 128.875], ["M9", 698.66, 131.875], ["M9", 698.66, 134.875],
    ["M9", 684.66, 172.875], ["M9", 684.66, 175.875], ["M9", 684.66, 178.875], ["M9", 684.66, 181.875], ["M9", 684.66, 184.875],
    ["M9", 691.66, 172.875], ["M9", 691.66, 175.875], ["M9", 691.66, 178.875], ["M9", 691.66, 181.875], ["M9", 691.66, 184.875],
    ["M9", 698.66, 172.875], ["M9", 698.66, 175.875], ["M9", 698.66, 178.875], ["M9", 698.66, 181.875], ["M9", 698.66, 184.875],
    ["M9", 684.66, 222.875], ["M9", 684.66, 225.875], ["M9", 684.66, 228.875], ["M9", 684.66, 231.875], ["M9", 684.66, 234.875],
    ["M9", 691.66, 222.875], ["M9", 691.66, 225.875], ["M9", 691.66, 228.875], ["M9", 691.66, 231.875], ["M9", 691.66, 234.875],
    ["M9", 698.66, 222.875], ["M9", 698.66, 225.875], ["M9", 698.66, 228.875], ["M9", 698.66, 231.875], ["M9", 698.66, 234.875],
    ["M9", 684.66, 272.875], ["M9", 684.66, 275.875], ["M9", 684.66, 278.875], ["M9", 684.66, 281.875], ["M9", 684.66, 284.875],
    ["M9", 691.66, 272.875], ["M9", 691.66, 275.875], ["M9", 691.66, 278.875], ["M9", 691.66, 281.875], ["M9", 691.66, 284.875],
    ["M9", 698.66, 272.875], ["M9", 698.66, 275.875], ["M9", 698.66, 278.875], ["M9", 698.66, 281.875], ["M9", 698.66, 284.875],
    ["M9", 684.66, 322.875], ["M9", 684.66, 325.875], ["M9", 684.66, 328.875], ["M9", 684.66, 331.875], ["M9", 684.66, 334.875],
    ["M9", 691.66, 322.875], ["M9", 691.66, 325.875], ["M9", 691.66, 328.875], ["M9", 691.66, 331.875], ["M9", 691.66, 334.875],
    ["M9", 698.66, 322.875], ["M9", 698.66, 325.875], ["M9", 698.66, 328.875], ["M9", 698.66, 331.875], ["M9", 698.66, 334.875]
]
