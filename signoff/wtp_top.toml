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
to = ["u_core_sync.first_stage", "u_core_sync.second_stage", "u_north_core_sync.first_stage", "u_north_core_sync.second_stage"]
reason = "core reset, asserted asynchronously and released through the two clk synchronizers"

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

# Bumps on M9, five feed points along each 16 um pad
# Written to build/wtp_top/power_sources.toml by flow/top/power_grid.tcl and
# copied here; copy it again whenever the die or the M9 straps change.
sources.VDD = [
    ["M9", 25.0, 19.0], ["M9", 25.0, 22.0], ["M9", 25.0, 25.0], ["M9", 25.0, 28.0], ["M9", 25.0, 31.0],
    ["M9", 25.0, 69.0], ["M9", 25.0, 72.0], ["M9", 25.0, 75.0], ["M9", 25.0, 78.0], ["M9", 25.0, 81.0],
    ["M9", 25.0, 119.0], ["M9", 25.0, 122.0], ["M9", 25.0, 125.0], ["M9", 25.0, 128.0], ["M9", 25.0, 131.0],
    ["M9", 25.0, 169.0], ["M9", 25.0, 172.0], ["M9", 25.0, 175.0], ["M9", 25.0, 178.0], ["M9", 25.0, 181.0],
    ["M9", 25.0, 219.0], ["M9", 25.0, 222.0], ["M9", 25.0, 225.0], ["M9", 25.0, 228.0], ["M9", 25.0, 231.0],
    ["M9", 25.0, 269.0], ["M9", 25.0, 272.0], ["M9", 25.0, 275.0], ["M9", 25.0, 278.0], ["M9", 25.0, 281.0],
    ["M9", 25.0, 319.0], ["M9", 25.0, 322.0], ["M9", 25.0, 325.0], ["M9", 25.0, 328.0], ["M9", 25.0, 331.0],
    ["M9", 75.0, 19.0], ["M9", 75.0, 22.0], ["M9", 75.0, 25.0], ["M9", 75.0, 28.0], ["M9", 75.0, 31.0],
    ["M9", 75.0, 69.0], ["M9", 75.0, 72.0], ["M9", 75.0, 75.0], ["M9", 75.0, 78.0], ["M9", 75.0, 81.0],
    ["M9", 75.0, 119.0], ["M9", 75.0, 122.0], ["M9", 75.0, 125.0], ["M9", 75.0, 128.0], ["M9", 75.0, 131.0],
    ["M9", 75.0, 169.0], ["M9", 75.0, 172.0], ["M9", 75.0, 175.0], ["M9", 75.0, 178.0], ["M9", 75.0, 181.0],
    ["M9", 75.0, 219.0], ["M9", 75.0, 222.0], ["M9", 75.0, 225.0], ["M9", 75.0, 228.0], ["M9", 75.0, 231.0],
    ["M9", 75.0, 269.0], ["M9", 75.0, 272.0], ["M9", 75.0, 275.0], ["M9", 75.0, 278.0], ["M9", 75.0, 281.0],
    ["M9", 75.0, 319.0], ["M9", 75.0, 322.0], ["M9", 75.0, 325.0], ["M9", 75.0, 328.0], ["M9", 75.0, 331.0],
    ["M9", 125.0, 19.0], ["M9", 125.0, 22.0], ["M9", 125.0, 25.0], ["M9", 125.0, 28.0], ["M9", 125.0, 31.0],
    ["M9", 125.0, 69.0], ["M9", 125.0, 72.0], ["M9", 125.0, 75.0], ["M9", 125.0, 78.0], ["M9", 125.0, 81.0],
    ["M9", 125.0, 119.0], ["M9", 125.0, 122.0], ["M9", 125.0, 125.0], ["M9", 125.0, 128.0], ["M9", 125.0, 131.0],
    ["M9", 125.0, 169.0], ["M9", 125.0, 172.0], ["M9", 125.0, 175.0], ["M9", 125.0, 178.0], ["M9", 125.0, 181.0],
    ["M9", 125.0, 219.0], ["M9", 125.0, 222.0], ["M9", 125.0, 225.0], ["M9", 125.0, 228.0], ["M9", 125.0, 231.0],
    ["M9", 125.0, 269.0], ["M9", 125.0, 272.0], ["M9", 125.0, 275.0], ["M9", 125.0, 278.0], ["M9", 125.0, 281.0],
    ["M9", 125.0, 319.0], ["M9", 125.0, 322.0], ["M9", 125.0, 325.0], ["M9", 125.0, 328.0], ["M9", 125.0, 331.0],
    ["M9", 175.0, 19.0], ["M9", 175.0, 22.0], ["M9", 175.0, 25.0], ["M9", 175.0, 28.0], ["M9", 175.0, 31.0],
    ["M9", 175.0, 69.0], ["M9", 175.0, 72.0], ["M9", 175.0, 75.0], ["M9", 175.0, 78.0], ["M9", 175.0, 81.0],
    ["M9", 175.0, 119.0], ["M9", 175.0, 122.0], ["M9", 175.0, 125.0], ["M9", 175.0, 128.0], ["M9", 175.0, 131.0],
    ["M9", 175.0, 169.0], ["M9", 175.0, 172.0], ["M9", 175.0, 175.0], ["M9", 175.0, 178.0], ["M9", 175.0, 181.0],
    ["M9", 175.0, 219.0], ["M9", 175.0, 222.0], ["M9", 175.0, 225.0], ["M9", 175.0, 228.0], ["M9", 175.0, 231.0],
    ["M9", 175.0, 269.0], ["M9", 175.0, 272.0], ["M9", 175.0, 275.0], ["M9", 175.0, 278.0], ["M9", 175.0, 281.0],
    ["M9", 175.0, 319.0], ["M9", 175.0, 322.0], ["M9", 175.0, 325.0], ["M9", 175.0, 328.0], ["M9", 175.0, 331.0],
    ["M9", 225.0, 19.0], ["M9", 225.0, 22.0], ["M9", 225.0, 25.0], ["M9", 225.0, 28.0], ["M9", 225.0, 31.0],
    ["M9", 225.0, 69.0], ["M9", 225.0, 72.0], ["M9", 225.0, 75.0], ["M9", 225.0, 78.0], ["M9", 225.0, 81.0],
    ["M9", 225.0, 119.0], ["M9", 225.0, 122.0], ["M9", 225.0, 125.0], ["M9", 225.0, 128.0], ["M9", 225.0, 131.0],
    ["M9", 225.0, 169.0], ["M9", 225.0, 172.0], ["M9", 225.0, 175.0], ["M9", 225.0, 178.0], ["M9", 225.0, 181.0],
    ["M9", 225.0, 219.0], ["M9", 225.0, 222.0], ["M9", 225.0, 225.0], ["M9", 225.0, 228.0], ["M9", 225.0, 231.0],
    ["M9", 225.0, 269.0], ["M9", 225.0, 272.0], ["M9", 225.0, 275.0], ["M9", 225.0, 278.0], ["M9", 225.0, 281.0],
    ["M9", 225.0, 319.0], ["M9", 225.0, 322.0], ["M9", 225.0, 325.0], ["M9", 225.0, 328.0], ["M9", 225.0, 331.0],
    ["M9", 275.0, 19.0], ["M9", 275.0, 22.0], ["M9", 275.0, 25.0], ["M9", 275.0, 28.0], ["M9", 275.0, 31.0],
    ["M9", 275.0, 69.0], ["M9", 275.0, 72.0], ["M9", 275.0, 75.0], ["M9", 275.0, 78.0], ["M9", 275.0, 81.0],
    ["M9", 275.0, 119.0], ["M9", 275.0, 122.0], ["M9", 275.0, 125.0], ["M9", 275.0, 128.0], ["M9", 275.0, 131.0],
    ["M9", 275.0, 169.0], ["M9", 275.0, 172.0], ["M9", 275.0, 175.0], ["M9", 275.0, 178.0], ["M9", 275.0, 181.0],
    ["M9", 275.0, 219.0], ["M9", 275.0, 222.0], ["M9", 275.0, 225.0], ["M9", 275.0, 228.0], ["M9", 275.0, 231.0],
    ["M9", 275.0, 269.0], ["M9", 275.0, 272.0], ["M9", 275.0, 275.0], ["M9", 275.0, 278.0], ["M9", 275.0, 281.0],
    ["M9", 275.0, 319.0], ["M9", 275.0, 322.0], ["M9", 275.0, 325.0], ["M9", 275.0, 328.0], ["M9", 275.0, 331.0],
    ["M9", 325.0, 19.0], ["M9", 325.0, 22.0], ["M9", 325.0, 25.0], ["M9", 325.0, 28.0], ["M9", 325.0, 31.0],
    ["M9", 325.0, 69.0], ["M9", 325.0, 72.0], ["M9", 325.0, 75.0], ["M9", 325.0, 78.0], ["M9", 325.0, 81.0],
    ["M9", 325.0, 119.0], ["M9", 325.0, 122.0], ["M9", 325.0, 125.0], ["M9", 325.0, 128.0], ["M9", 325.0, 131.0],
    ["M9", 325.0, 169.0], ["M9", 325.0, 172.0], ["M9", 325.0, 175.0], ["M9", 325.0, 178.0], ["M9", 325.0, 181.0],
    ["M9", 325.0, 219.0], ["M9", 325.0, 222.0], ["M9", 325.0, 225.0], ["M9", 325.0, 228.0], ["M9", 325.0, 231.0],
    ["M9", 325.0, 269.0], ["M9", 325.0, 272.0], ["M9", 325.0, 275.0], ["M9", 325.0, 278.0], ["M9", 325.0, 281.0],
    ["M9", 325.0, 319.0], ["M9", 325.0, 322.0], ["M9", 325.0, 325.0], ["M9", 325.0, 328.0], ["M9", 325.0, 331.0],
    ["M9", 375.0, 19.0], ["M9", 375.0, 22.0], ["M9", 375.0, 25.0], ["M9", 375.0, 28.0], ["M9", 375.0, 31.0],
    ["M9", 375.0, 69.0], ["M9", 375.0, 72.0], ["M9", 375.0, 75.0], ["M9", 375.0, 78.0], ["M9", 375.0, 81.0],
    ["M9", 375.0, 119.0], ["M9", 375.0, 122.0], ["M9", 375.0, 125.0], ["M9", 375.0, 128.0], ["M9", 375.0, 131.0],
    ["M9", 375.0, 169.0], ["M9", 375.0, 172.0], ["M9", 375.0, 175.0], ["M9", 375.0, 178.0], ["M9", 375.0, 181.0],
    ["M9", 375.0, 219.0], ["M9", 375.0, 222.0], ["M9", 375.0, 225.0], ["M9", 375.0, 228.0], ["M9", 375.0, 231.0],
    ["M9", 375.0, 269.0], ["M9", 375.0, 272.0], ["M9", 375.0, 275.0], ["M9", 375.0, 278.0], ["M9", 375.0, 281.0],
    ["M9", 375.0, 319.0], ["M9", 375.0, 322.0], ["M9", 375.0, 325.0], ["M9", 375.0, 328.0], ["M9", 375.0, 331.0],
    ["M9", 425.0, 19.0], ["M9", 425.0, 22.0], ["M9", 425.0, 25.0], ["M9", 425.0, 28.0], ["M9", 425.0, 31.0],
    ["M9", 425.0, 69.0], ["M9", 425.0, 72.0], ["M9", 425.0, 75.0], ["M9", 425.0, 78.0], ["M9", 425.0, 81.0],
    ["M9", 425.0, 119.0], ["M9", 425.0, 122.0], ["M9", 425.0, 125.0], ["M9", 425.0, 128.0], ["M9", 425.0, 131.0],
    ["M9", 425.0, 169.0], ["M9", 425.0, 172.0], ["M9", 425.0, 175.0], ["M9", 425.0, 178.0], ["M9", 425.0, 181.0],
    ["M9", 425.0, 219.0], ["M9", 425.0, 222.0], ["M9", 425.0, 225.0], ["M9", 425.0, 228.0], ["M9", 425.0, 231.0],
    ["M9", 425.0, 269.0], ["M9", 425.0, 272.0], ["M9", 425.0, 275.0], ["M9", 425.0, 278.0], ["M9", 425.0, 281.0],
    ["M9", 425.0, 319.0], ["M9", 425.0, 322.0], ["M9", 425.0, 325.0], ["M9", 425.0, 328.0], ["M9", 425.0, 331.0],
    ["M9", 475.0, 19.0], ["M9", 475.0, 22.0], ["M9", 475.0, 25.0], ["M9", 475.0, 28.0], ["M9", 475.0, 31.0],
    ["M9", 475.0, 69.0], ["M9", 475.0, 72.0], ["M9", 475.0, 75.0], ["M9", 475.0, 78.0], ["M9", 475.0, 81.0],
    ["M9", 475.0, 119.0], ["M9", 475.0, 122.0], ["M9", 475.0, 125.0], ["M9", 475.0, 128.0], ["M9", 475.0, 131.0],
    ["M9", 475.0, 169.0], ["M9", 475.0, 172.0], ["M9", 475.0, 175.0], ["M9", 475.0, 178.0], ["M9", 475.0, 181.0],
    ["M9", 475.0, 219.0], ["M9", 475.0, 222.0], ["M9", 475.0, 225.0], ["M9", 475.0, 228.0], ["M9", 475.0, 231.0],
    ["M9", 475.0, 269.0], ["M9", 475.0, 272.0], ["M9", 475.0, 275.0], ["M9", 475.0, 278.0], ["M9", 475.0, 281.0],
    ["M9", 475.0, 319.0], ["M9", 475.0, 322.0], ["M9", 475.0, 325.0], ["M9", 475.0, 328.0], ["M9", 475.0, 331.0],
    ["M9", 525.0, 19.0], ["M9", 525.0, 22.0], ["M9", 525.0, 25.0], ["M9", 525.0, 28.0], ["M9", 525.0, 31.0],
    ["M9", 525.0, 69.0], ["M9", 525.0, 72.0], ["M9", 525.0, 75.0], ["M9", 525.0, 78.0], ["M9", 525.0, 81.0],
    ["M9", 525.0, 119.0], ["M9", 525.0, 122.0], ["M9", 525.0, 125.0], ["M9", 525.0, 128.0], ["M9", 525.0, 131.0],
    ["M9", 525.0, 169.0], ["M9", 525.0, 172.0], ["M9", 525.0, 175.0], ["M9", 525.0, 178.0], ["M9", 525.0, 181.0],
    ["M9", 525.0, 219.0], ["M9", 525.0, 222.0], ["M9", 525.0, 225.0], ["M9", 525.0, 228.0], ["M9", 525.0, 231.0],
    ["M9", 525.0, 269.0], ["M9", 525.0, 272.0], ["M9", 525.0, 275.0], ["M9", 525.0, 278.0], ["M9", 525.0, 281.0],
    ["M9", 525.0, 319.0], ["M9", 525.0, 322.0], ["M9", 525.0, 325.0], ["M9", 525.0, 328.0], ["M9", 525.0, 331.0],
    ["M9", 575.0, 19.0], ["M9", 575.0, 22.0], ["M9", 575.0, 25.0], ["M9", 575.0, 28.0], ["M9", 575.0, 31.0],
    ["M9", 575.0, 69.0], ["M9", 575.0, 72.0], ["M9", 575.0, 75.0], ["M9", 575.0, 78.0], ["M9", 575.0, 81.0],
    ["M9", 575.0, 119.0], ["M9", 575.0, 122.0], ["M9", 575.0, 125.0], ["M9", 575.0, 128.0], ["M9", 575.0, 131.0],
    ["M9", 575.0, 169.0], ["M9", 575.0, 172.0], ["M9", 575.0, 175.0], ["M9", 575.0, 178.0], ["M9", 575.0, 181.0],
    ["M9", 575.0, 219.0], ["M9", 575.0, 222.0], ["M9", 575.0, 225.0], ["M9", 575.0, 228.0], ["M9", 575.0, 231.0],
    ["M9", 575.0, 269.0], ["M9", 575.0, 272.0], ["M9", 575.0, 275.0], ["M9", 575.0, 278.0], ["M9", 575.0, 281.0],
    ["M9", 575.0, 319.0], ["M9", 575.0, 322.0], ["M9", 575.0, 325.0], ["M9", 575.0, 328.0], ["M9", 575.0, 331.0],
    ["M9", 625.0, 19.0], ["M9", 625.0, 22.0], ["M9", 625.0, 25.0], ["M9", 625.0, 28.0], ["M9", 625.0, 31.0],
    ["M9", 625.0, 69.0], ["M9", 625.0, 72.0], ["M9", 625.0, 75.0], ["M9", 625.0, 78.0], ["M9", 625.0, 81.0],
    ["M9", 625.0, 119.0], ["M9", 625.0, 122.0], ["M9", 625.0, 125.0], ["M9", 625.0, 128.0], ["M9", 625.0, 131.0],
    ["M9", 625.0, 169.0], ["M9", 625.0, 172.0], ["M9", 625.0, 175.0], ["M9", 625.0, 178.0], ["M9", 625.0, 181.0],
    ["M9", 625.0, 219.0], ["M9", 625.0, 222.0], ["M9", 625.0, 225.0], ["M9", 625.0, 228.0], ["M9", 625.0, 231.0],
    ["M9", 625.0, 269.0], ["M9", 625.0, 272.0], ["M9", 625.0, 275.0], ["M9", 625.0, 278.0], ["M9", 625.0, 281.0],
    ["M9", 625.0, 319.0], ["M9", 625.0, 322.0], ["M9", 625.0, 325.0], ["M9", 625.0, 328.0], ["M9", 625.0, 331.0],
    ["M9", 675.0, 19.0], ["M9", 675.0, 22.0], ["M9", 675.0, 25.0], ["M9", 675.0, 28.0], ["M9", 675.0, 31.0],
    ["M9", 675.0, 69.0], ["M9", 675.0, 72.0], ["M9", 675.0, 75.0], ["M9", 675.0, 78.0], ["M9", 675.0, 81.0],
    ["M9", 675.0, 119.0], ["M9", 675.0, 122.0], ["M9", 675.0, 125.0], ["M9", 675.0, 128.0], ["M9", 675.0, 131.0],
    ["M9", 675.0, 169.0], ["M9", 675.0, 172.0], ["M9", 675.0, 175.0], ["M9", 675.0, 178.0], ["M9", 675.0, 181.0],
    ["M9", 675.0, 219.0], ["M9", 675.0, 222.0], ["M9", 675.0, 225.0], ["M9", 675.0, 228.0], ["M9", 675.0, 231.0],
    ["M9", 675.0, 269.0], ["M9", 675.0, 272.0], ["M9", 675.0, 275.0], ["M9", 675.0, 278.0], ["M9", 675.0, 281.0],
    ["M9", 675.0, 319.0], ["M9", 675.0, 322.0], ["M9", 675.0, 325.0], ["M9", 675.0, 328.0], ["M9", 675.0, 331.0],
]
sources.VSS = [
    ["M9", 50.0, 44.0], ["M9", 50.0, 47.0], ["M9", 50.0, 50.0], ["M9", 50.0, 53.0], ["M9", 50.0, 56.0],
    ["M9", 50.0, 94.0], ["M9", 50.0, 97.0], ["M9", 50.0, 100.0], ["M9", 50.0, 103.0], ["M9", 50.0, 106.0],
    ["M9", 50.0, 144.0], ["M9", 50.0, 147.0], ["M9", 50.0, 150.0], ["M9", 50.0, 153.0], ["M9", 50.0, 156.0],
    ["M9", 50.0, 194.0], ["M9", 50.0, 197.0], ["M9", 50.0, 200.0], ["M9", 50.0, 203.0], ["M9", 50.0, 206.0],
    ["M9", 50.0, 244.0], ["M9", 50.0, 247.0], ["M9", 50.0, 250.0], ["M9", 50.0, 253.0], ["M9", 50.0, 256.0],
    ["M9", 50.0, 294.0], ["M9", 50.0, 297.0], ["M9", 50.0, 300.0], ["M9", 50.0, 303.0], ["M9", 50.0, 306.0],
    ["M9", 100.0, 44.0], ["M9", 100.0, 47.0], ["M9", 100.0, 50.0], ["M9", 100.0, 53.0], ["M9", 100.0, 56.0],
    ["M9", 100.0, 94.0], ["M9", 100.0, 97.0], ["M9", 100.0, 100.0], ["M9", 100.0, 103.0], ["M9", 100.0, 106.0],
    ["M9", 100.0, 144.0], ["M9", 100.0, 147.0], ["M9", 100.0, 150.0], ["M9", 100.0, 153.0], ["M9", 100.0, 156.0],
    ["M9", 100.0, 194.0], ["M9", 100.0, 197.0], ["M9", 100.0, 200.0], ["M9", 100.0, 203.0], ["M9", 100.0, 206.0],
    ["M9", 100.0, 244.0], ["M9", 100.0, 247.0], ["M9", 100.0, 250.0], ["M9", 100.0, 253.0], ["M9", 100.0, 256.0],
    ["M9", 100.0, 294.0], ["M9", 100.0, 297.0], ["M9", 100.0, 300.0], ["M9", 100.0, 303.0], ["M9", 100.0, 306.0],
    ["M9", 150.0, 44.0], ["M9", 150.0, 47.0], ["M9", 150.0, 50.0], ["M9", 150.0, 53.0], ["M9", 150.0, 56.0],
    ["M9", 150.0, 94.0], ["M9", 150.0, 97.0], ["M9", 150.0, 100.0], ["M9", 150.0, 103.0], ["M9", 150.0, 106.0],
    ["M9", 150.0, 144.0], ["M9", 150.0, 147.0], ["M9", 150.0, 150.0], ["M9", 150.0, 153.0], ["M9", 150.0, 156.0],
    ["M9", 150.0, 194.0], ["M9", 150.0, 197.0], ["M9", 150.0, 200.0], ["M9", 150.0, 203.0], ["M9", 150.0, 206.0],
    ["M9", 150.0, 244.0], ["M9", 150.0, 247.0], ["M9", 150.0, 250.0], ["M9", 150.0, 253.0], ["M9", 150.0, 256.0],
    ["M9", 150.0, 294.0], ["M9", 150.0, 297.0], ["M9", 150.0, 300.0], ["M9", 150.0, 303.0], ["M9", 150.0, 306.0],
    ["M9", 200.0, 44.0], ["M9", 200.0, 47.0], ["M9", 200.0, 50.0], ["M9", 200.0, 53.0], ["M9", 200.0, 56.0],
    ["M9", 200.0, 94.0], ["M9", 200.0, 97.0], ["M9", 200.0, 100.0], ["M9", 200.0, 103.0], ["M9", 200.0, 106.0],
    ["M9", 200.0, 144.0], ["M9", 200.0, 147.0], ["M9", 200.0, 150.0], ["M9", 200.0, 153.0], ["M9", 200.0, 156.0],
    ["M9", 200.0, 194.0], ["M9", 200.0, 197.0], ["M9", 200.0, 200.0], ["M9", 200.0, 203.0], ["M9", 200.0, 206.0],
    ["M9", 200.0, 244.0], ["M9", 200.0, 247.0], ["M9", 200.0, 250.0], ["M9", 200.0, 253.0], ["M9", 200.0, 256.0],
    ["M9", 200.0, 294.0], ["M9", 200.0, 297.0], ["M9", 200.0, 300.0], ["M9", 200.0, 303.0], ["M9", 200.0, 306.0],
    ["M9", 250.0, 44.0], ["M9", 250.0, 47.0], ["M9", 250.0, 50.0], ["M9", 250.0, 53.0], ["M9", 250.0, 56.0],
    ["M9", 250.0, 94.0], ["M9", 250.0, 97.0], ["M9", 250.0, 100.0], ["M9", 250.0, 103.0], ["M9", 250.0, 106.0],
    ["M9", 250.0, 144.0], ["M9", 250.0, 147.0], ["M9", 250.0, 150.0], ["M9", 250.0, 153.0], ["M9", 250.0, 156.0],
    ["M9", 250.0, 194.0], ["M9", 250.0, 197.0], ["M9", 250.0, 200.0], ["M9", 250.0, 203.0], ["M9", 250.0, 206.0],
    ["M9", 250.0, 244.0], ["M9", 250.0, 247.0], ["M9", 250.0, 250.0], ["M9", 250.0, 253.0], ["M9", 250.0, 256.0],
    ["M9", 250.0, 294.0], ["M9", 250.0, 297.0], ["M9", 250.0, 300.0], ["M9", 250.0, 303.0], ["M9", 250.0, 306.0],
    ["M9", 300.0, 44.0], ["M9", 300.0, 47.0], ["M9", 300.0, 50.0], ["M9", 300.0, 53.0], ["M9", 300.0, 56.0],
    ["M9", 300.0, 94.0], ["M9", 300.0, 97.0], ["M9", 300.0, 100.0], ["M9", 300.0, 103.0], ["M9", 300.0, 106.0],
    ["M9", 300.0, 144.0], ["M9", 300.0, 147.0], ["M9", 300.0, 150.0], ["M9", 300.0, 153.0], ["M9", 300.0, 156.0],
    ["M9", 300.0, 194.0], ["M9", 300.0, 197.0], ["M9", 300.0, 200.0], ["M9", 300.0, 203.0], ["M9", 300.0, 206.0],
    ["M9", 300.0, 244.0], ["M9", 300.0, 247.0], ["M9", 300.0, 250.0], ["M9", 300.0, 253.0], ["M9", 300.0, 256.0],
    ["M9", 300.0, 294.0], ["M9", 300.0, 297.0], ["M9", 300.0, 300.0], ["M9", 300.0, 303.0], ["M9", 300.0, 306.0],
    ["M9", 350.0, 44.0], ["M9", 350.0, 47.0], ["M9", 350.0, 50.0], ["M9", 350.0, 53.0], ["M9", 350.0, 56.0],
    ["M9", 350.0, 94.0], ["M9", 350.0, 97.0], ["M9", 350.0, 100.0], ["M9", 350.0, 103.0], ["M9", 350.0, 106.0],
    ["M9", 350.0, 144.0], ["M9", 350.0, 147.0], ["M9", 350.0, 150.0], ["M9", 350.0, 153.0], ["M9", 350.0, 156.0],
    ["M9", 350.0, 194.0], ["M9", 350.0, 197.0], ["M9", 350.0, 200.0], ["M9", 350.0, 203.0], ["M9", 350.0, 206.0],
    ["M9", 350.0, 244.0], ["M9", 350.0, 247.0], ["M9", 350.0, 250.0], ["M9", 350.0, 253.0], ["M9", 350.0, 256.0],
    ["M9", 350.0, 294.0], ["M9", 350.0, 297.0], ["M9", 350.0, 300.0], ["M9", 350.0, 303.0], ["M9", 350.0, 306.0],
    ["M9", 400.0, 44.0], ["M9", 400.0, 47.0], ["M9", 400.0, 50.0], ["M9", 400.0, 53.0], ["M9", 400.0, 56.0],
    ["M9", 400.0, 94.0], ["M9", 400.0, 97.0], ["M9", 400.0, 100.0], ["M9", 400.0, 103.0], ["M9", 400.0, 106.0],
    ["M9", 400.0, 144.0], ["M9", 400.0, 147.0], ["M9", 400.0, 150.0], ["M9", 400.0, 153.0], ["M9", 400.0, 156.0],
    ["M9", 400.0, 194.0], ["M9", 400.0, 197.0], ["M9", 400.0, 200.0], ["M9", 400.0, 203.0], ["M9", 400.0, 206.0],
    ["M9", 400.0, 244.0], ["M9", 400.0, 247.0], ["M9", 400.0, 250.0], ["M9", 400.0, 253.0], ["M9", 400.0, 256.0],
    ["M9", 400.0, 294.0], ["M9", 400.0, 297.0], ["M9", 400.0, 300.0], ["M9", 400.0, 303.0], ["M9", 400.0, 306.0],
    ["M9", 450.0, 44.0], ["M9", 450.0, 47.0], ["M9", 450.0, 50.0], ["M9", 450.0, 53.0], ["M9", 450.0, 56.0],
    ["M9", 450.0, 94.0], ["M9", 450.0, 97.0], ["M9", 450.0, 100.0], ["M9", 450.0, 103.0], ["M9", 450.0, 106.0],
    ["M9", 450.0, 144.0], ["M9", 450.0, 147.0], ["M9", 450.0, 150.0], ["M9", 450.0, 153.0], ["M9", 450.0, 156.0],
    ["M9", 450.0, 194.0], ["M9", 450.0, 197.0], ["M9", 450.0, 200.0], ["M9", 450.0, 203.0], ["M9", 450.0, 206.0],
    ["M9", 450.0, 244.0], ["M9", 450.0, 247.0], ["M9", 450.0, 250.0], ["M9", 450.0, 253.0], ["M9", 450.0, 256.0],
    ["M9", 450.0, 294.0], ["M9", 450.0, 297.0], ["M9", 450.0, 300.0], ["M9", 450.0, 303.0], ["M9", 450.0, 306.0],
    ["M9", 500.0, 44.0], ["M9", 500.0, 47.0], ["M9", 500.0, 50.0], ["M9", 500.0, 53.0], ["M9", 500.0, 56.0],
    ["M9", 500.0, 94.0], ["M9", 500.0, 97.0], ["M9", 500.0, 100.0], ["M9", 500.0, 103.0], ["M9", 500.0, 106.0],
    ["M9", 500.0, 144.0], ["M9", 500.0, 147.0], ["M9", 500.0, 150.0], ["M9", 500.0, 153.0], ["M9", 500.0, 156.0],
    ["M9", 500.0, 194.0], ["M9", 500.0, 197.0], ["M9", 500.0, 200.0], ["M9", 500.0, 203.0], ["M9", 500.0, 206.0],
    ["M9", 500.0, 244.0], ["M9", 500.0, 247.0], ["M9", 500.0, 250.0], ["M9", 500.0, 253.0], ["M9", 500.0, 256.0],
    ["M9", 500.0, 294.0], ["M9", 500.0, 297.0], ["M9", 500.0, 300.0], ["M9", 500.0, 303.0], ["M9", 500.0, 306.0],
    ["M9", 550.0, 44.0], ["M9", 550.0, 47.0], ["M9", 550.0, 50.0], ["M9", 550.0, 53.0], ["M9", 550.0, 56.0],
    ["M9", 550.0, 94.0], ["M9", 550.0, 97.0], ["M9", 550.0, 100.0], ["M9", 550.0, 103.0], ["M9", 550.0, 106.0],
    ["M9", 550.0, 144.0], ["M9", 550.0, 147.0], ["M9", 550.0, 150.0], ["M9", 550.0, 153.0], ["M9", 550.0, 156.0],
    ["M9", 550.0, 194.0], ["M9", 550.0, 197.0], ["M9", 550.0, 200.0], ["M9", 550.0, 203.0], ["M9", 550.0, 206.0],
    ["M9", 550.0, 244.0], ["M9", 550.0, 247.0], ["M9", 550.0, 250.0], ["M9", 550.0, 253.0], ["M9", 550.0, 256.0],
    ["M9", 550.0, 294.0], ["M9", 550.0, 297.0], ["M9", 550.0, 300.0], ["M9", 550.0, 303.0], ["M9", 550.0, 306.0],
    ["M9", 600.0, 44.0], ["M9", 600.0, 47.0], ["M9", 600.0, 50.0], ["M9", 600.0, 53.0], ["M9", 600.0, 56.0],
    ["M9", 600.0, 94.0], ["M9", 600.0, 97.0], ["M9", 600.0, 100.0], ["M9", 600.0, 103.0], ["M9", 600.0, 106.0],
    ["M9", 600.0, 144.0], ["M9", 600.0, 147.0], ["M9", 600.0, 150.0], ["M9", 600.0, 153.0], ["M9", 600.0, 156.0],
    ["M9", 600.0, 194.0], ["M9", 600.0, 197.0], ["M9", 600.0, 200.0], ["M9", 600.0, 203.0], ["M9", 600.0, 206.0],
    ["M9", 600.0, 244.0], ["M9", 600.0, 247.0], ["M9", 600.0, 250.0], ["M9", 600.0, 253.0], ["M9", 600.0, 256.0],
    ["M9", 600.0, 294.0], ["M9", 600.0, 297.0], ["M9", 600.0, 300.0], ["M9", 600.0, 303.0], ["M9", 600.0, 306.0],
    ["M9", 650.0, 44.0], ["M9", 650.0, 47.0], ["M9", 650.0, 50.0], ["M9", 650.0, 53.0], ["M9", 650.0, 56.0],
    ["M9", 650.0, 94.0], ["M9", 650.0, 97.0], ["M9", 650.0, 100.0], ["M9", 650.0, 103.0], ["M9", 650.0, 106.0],
    ["M9", 650.0, 144.0], ["M9", 650.0, 147.0], ["M9", 650.0, 150.0], ["M9", 650.0, 153.0], ["M9", 650.0, 156.0],
    ["M9", 650.0, 194.0], ["M9", 650.0, 197.0], ["M9", 650.0, 200.0], ["M9", 650.0, 203.0], ["M9", 650.0, 206.0],
    ["M9", 650.0, 244.0], ["M9", 650.0, 247.0], ["M9", 650.0, 250.0], ["M9", 650.0, 253.0], ["M9", 650.0, 256.0],
    ["M9", 650.0, 294.0], ["M9", 650.0, 297.0], ["M9", 650.0, 300.0], ["M9", 650.0, 303.0], ["M9", 650.0, 306.0],
    ["M9", 700.0, 44.0], ["M9", 700.0, 47.0], ["M9", 700.0, 50.0], ["M9", 700.0, 53.0], ["M9", 700.0, 56.0],
    ["M9", 700.0, 94.0], ["M9", 700.0, 97.0], ["M9", 700.0, 100.0], ["M9", 700.0, 103.0], ["M9", 700.0, 106.0],
    ["M9", 700.0, 144.0], ["M9", 700.0, 147.0], ["M9", 700.0, 150.0], ["M9", 700.0, 153.0], ["M9", 700.0, 156.0],
    ["M9", 700.0, 194.0], ["M9", 700.0, 197.0], ["M9", 700.0, 200.0], ["M9", 700.0, 203.0], ["M9", 700.0, 206.0],
    ["M9", 700.0, 244.0], ["M9", 700.0, 247.0], ["M9", 700.0, 250.0], ["M9", 700.0, 253.0], ["M9", 700.0, 256.0],
    ["M9", 700.0, 294.0], ["M9", 700.0, 297.0], ["M9", 700.0, 300.0], ["M9", 700.0, 303.0], ["M9", 700.0, 306.0],
]
