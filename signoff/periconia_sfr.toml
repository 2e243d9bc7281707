include = "signoff/periconia_sfr.limits.toml"
design = "design.json"

patience = 2

# The routed DEF can be replaced with -D final_def=PATH to judge another layout.
[vars]
final_def = "build/flow/8_final.def"

[files]
synth = "build/flow/1_synth.v"
def = "$final_def"
gds = "build/flow/8_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# FORWARDED CLOCK
# axi_clk_out is generated on its port from clk with the divider's edges, so it runs at the
# control clock's period rather than its master's.
[[timing.clock]]
name = "axi_clk_out"
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.021]

# PORTS
# Budgets that the specification leaves to the block: the scan ports in functional mode, every
# port in shift mode, and the driver and load of every port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.354]
output_ns = [0.0, 0.354]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# HAND-OFF VIEWS
# The abstract and the timing models kept in views/ must equal those that make handoff writes
# from the final layout, so it runs before sign-off.
[[rebuilt]]
committed = "views/periconia_sfr.lef"
built = "build/handoff/periconia_sfr.lef"

[[rebuilt]]
committed = "views/periconia_sfr_*.lib"
built = "build/handoff/periconia_sfr_*.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches 16 chains after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset of an AXI address is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every writable field (port enables, retry timeout) lies in bits 15:0, so the upper half of a write and its strobes are not stored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through its own two-flop synchronizer on clk"

# POWER
[power]
corner = "SS"
# Bumps on a 40 um pitch for each rail, each fed over the M9 straps under its 16 um pad. The grid
# stage writes these points (reports/power_sources.toml), and make check compares the two.
# Sign-off's power on the workload gave each fakeram_256x64 1.262 to 1.341 mW and each
# fakeregfile_128x64 0.329 to 0.392 mW with the RTL of the port repairs (signoff run --only power
# on a trial layout of that RTL, run port_defects), below the requirements' 1.6 and 1.0 mW. The
# shortfall of the lowest instance, rounded up, is added to every instance, so that power and drop
# are judged at the requirements' figure.
macro_mw.fakeram_256x64 = 0.34
macro_mw.fakeregfile_128x64 = 0.68
sources.VDD = [["M9", 30.784, 39.195], ["M9", 37.184, 39.195], ["M9", 43.584, 39.195], ["M9", 30.784, 79.195], ["M9", 37.184, 79.195], ["M9", 43.584, 79.195], ["M9", 30.784, 119.195], ["M9", 37.184, 119.195], ["M9", 43.584, 119.195], ["M9", 30.784, 159.195], ["M9", 37.184, 159.195], ["M9", 43.584, 159.195], ["M9", 30.784, 199.195], ["M9", 37.184, 199.195], ["M9", 43.584, 199.195], ["M9", 30.784, 239.195], ["M9", 37.184, 239.195], ["M9", 43.584, 239.195], ["M9", 75.584, 39.195], ["M9", 81.984, 39.195], ["M9", 75.584, 79.195], ["M9", 81.984, 79.195], ["M9", 75.584, 119.195], ["M9", 81.984, 119.195], ["M9", 75.584, 159.195], ["M9", 81.984, 159.195], ["M9", 75.584, 199.195], ["M9", 81.984, 199.195], ["M9", 75.584, 239.195], ["M9", 81.984, 239.195], ["M9", 113.984, 39.195], ["M9", 120.384, 39.195], ["M9", 113.984, 79.195], ["M9", 120.384, 79.195], ["M9", 113.984, 119.195], ["M9", 120.384, 119.195], ["M9", 113.984, 159.195], ["M9", 120.384, 159.195], ["M9", 113.984, 199.195], ["M9", 120.384, 199.195], ["M9", 113.984, 239.195], ["M9", 120.384, 239.195], ["M9", 152.384, 39.195], ["M9", 158.784, 39.195], ["M9", 165.184, 39.195], ["M9", 152.384, 79.195], ["M9", 158.784, 79.195], ["M9", 165.184, 79.195], ["M9", 152.384, 119.195], ["M9", 158.784, 119.195], ["M9", 165.184, 119.195], ["M9", 152.384, 159.195], ["M9", 158.784, 159.195], ["M9", 165.184, 159.195], ["M9", 152.384, 199.195], ["M9", 158.784, 199.195], ["M9", 165.184, 199.195], ["M9", 152.384, 239.195], ["M9", 158.784, 239.195], ["M9", 165.184, 239.195], ["M9", 190.784, 39.195], ["M9", 197.184, 39.195], ["M9", 203.584, 39.195], ["M9", 190.784, 79.195], ["M9", 197.184, 79.195], ["M9", 203.584, 79.195], ["M9", 190.784, 119.195], ["M9", 197.184, 119.195], ["M9", 203.584, 119.195], ["M9", 190.784, 159.195], ["M9", 197.184, 159.195], ["M9", 203.584, 159.195], ["M9", 190.784, 199.195], ["M9", 197.184, 199.195], ["M9", 203.584, 199.195], ["M9", 190.784, 239.195], ["M9", 197.184, 239.195], ["M9", 203.584, 239.195], ["M9", 235.584, 39.195], ["M9", 241.984, 39.195], ["M9", 235.584, 79.195], ["M9", 241.984, 79.195], ["M9", 235.584, 119.195], ["M9", 241.984, 119.195], ["M9", 235.584, 159.195], ["M9", 241.984, 159.195], ["M9", 235.584, 199.195], ["M9", 241.984, 199.195], ["M9", 235.584, 239.195], ["M9", 241.984, 239.195], ["M9", 273.984, 39.195], ["M9", 280.384, 39.195], ["M9", 273.984, 79.195], ["M9", 280.384, 79.195], ["M9", 273.984, 119.195], ["M9", 280.384, 119.195], ["M9", 273.984, 159.195], ["M9", 280.384, 159.195], ["M9", 273.984, 199.195], ["M9", 280.384, 199.195], ["M9", 273.984, 239.195], ["M9", 280.384, 239.195], ["M9", 312.384, 39.195], ["M9", 318.784, 39.195], ["M9", 325.184, 39.195], ["M9", 312.384, 79.195], ["M9", 318.784, 79.195], ["M9", 325.184, 79.195], ["M9", 312.384, 119.195], ["M9", 318.784, 119.195], ["M9", 325.184, 119.195], ["M9", 312.384, 159.195], ["M9", 318.784, 159.195], ["M9", 325.184, 159.195], ["M9", 312.384, 199.195], ["M9", 318.784, 199.195], ["M9", 325.184, 199.195], ["M9", 312.384, 239.195], ["M9", 318.784, 239.195], ["M9", 325.184, 239.195]]
sources.VSS = [["M9", 14.784, 19.195], ["M9", 21.184, 19.195], ["M9", 14.784, 59.195], ["M9", 21.184, 59.195], ["M9", 14.784, 99.195], ["M9", 21.184, 99.195], ["M9", 14.784, 139.195], ["M9", 21.184, 139.195], ["M9", 14.784, 179.195], ["M9", 21.184, 179.195], ["M9", 14.784, 219.195], ["M9", 21.184, 219.195], ["M9", 53.184, 19.195], ["M9", 59.584, 19.195], ["M9", 65.984, 19.195], ["M9", 53.184, 59.195], ["M9", 59.584, 59.195], ["M9", 65.984, 59.195], ["M9", 53.184, 99.195], ["M9", 59.584, 99.195], ["M9", 65.984, 99.195], ["M9", 53.184, 139.195], ["M9", 59.584, 139.195], ["M9", 65.984, 139.195], ["M9", 53.184, 179.195], ["M9", 59.584, 179.195], ["M9", 65.984, 179.195], ["M9", 53.184, 219.195], ["M9", 59.584, 219.195], ["M9", 65.984, 219.195], ["M9", 91.584, 19.195], ["M9", 97.984, 19.195], ["M9", 104.384, 19.195], ["M9", 91.584, 59.195], ["M9", 97.984, 59.195], ["M9", 104.384, 59.195], ["M9", 91.584, 99.195], ["M9", 97.984, 99.195], ["M9", 104.384, 99.195], ["M9", 91.584, 139.195], ["M9", 97.984, 139.195], ["M9", 104.384, 139.195], ["M9", 91.584, 179.195], ["M9", 97.984, 179.195], ["M9", 104.384, 179.195], ["M9", 91.584, 219.195], ["M9", 97.984, 219.195], ["M9", 104.384, 219.195], ["M9", 136.384, 19.195], ["M9", 142.784, 19.195], ["M9", 136.384, 59.195], ["M9", 142.784, 59.195], ["M9", 136.384, 99.195], ["M9", 142.784, 99.195], ["M9", 136.384, 139.195], ["M9", 142.784, 139.195], ["M9", 136.384, 179.195], ["M9", 142.784, 179.195], ["M9", 136.384, 219.195], ["M9", 142.784, 219.195], ["M9", 174.784, 19.195], ["M9", 181.184, 19.195], ["M9", 174.784, 59.195], ["M9", 181.184, 59.195], ["M9", 174.784, 99.195], ["M9", 181.184, 99.195], ["M9", 174.784, 139.195], ["M9", 181.184, 139.195], ["M9", 174.784, 179.195], ["M9", 181.184, 179.195], ["M9", 174.784, 219.195], ["M9", 181.184, 219.195], ["M9", 213.184, 19.195], ["M9", 219.584, 19.195], ["M9", 225.984, 19.195], ["M9", 213.184, 59.195], ["M9", 219.584, 59.195], ["M9", 225.984, 59.195], ["M9", 213.184, 99.195], ["M9", 219.584, 99.195], ["M9", 225.984, 99.195], ["M9", 213.184, 139.195], ["M9", 219.584, 139.195], ["M9", 225.984, 139.195], ["M9", 213.184, 179.195], ["M9", 219.584, 179.195], ["M9", 225.984, 179.195], ["M9", 213.184, 219.195], ["M9", 219.584, 219.195], ["M9", 225.984, 219.195], ["M9", 251.584, 19.195], ["M9", 257.984, 19.195], ["M9", 264.384, 19.195], ["M9", 251.584, 59.195], ["M9", 257.984, 59.195], ["M9", 264.384, 59.195], ["M9", 251.584, 99.195], ["M9", 257.984, 99.195], ["M9", 264.384, 99.195], ["M9", 251.584, 139.195], ["M9", 257.984, 139.195], ["M9", 264.384, 139.195], ["M9", 251.584, 179.195], ["M9", 257.984, 179.195], ["M9", 264.384, 179.195], ["M9", 251.584, 219.195], ["M9", 257.984, 219.195], ["M9", 264.384, 219.195], ["M9", 296.384, 19.195], ["M9", 302.784, 19.195], ["M9", 296.384, 59.195], ["M9", 302.784, 59.195], ["M9", 296.384, 99.195], ["M9", 302.784, 99.195], ["M9", 296.384, 139.195], ["M9", 302.784, 139.195], ["M9", 296.384, 179.195], ["M9", 302.784, 179.195], ["M9", 296.384, 219.195], ["M9", 302.784, 219.195]]

# GOALS
# Release 1.2 must not draw more than release 1.0 did on the same workload at SS.
[[goal]]
figure = "power_mw"
max = 140.5
