include = "signoff/periconia_sfr.limits.toml"
design = "design.json"

patience = 2

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/8_final.def"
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
# In the layout netlist the test-mode bypass of the control reset is folded into the divider's
# and the stretch counter's logic, so the structural search reaches these flops from axi_rst_n
# even with test_mode held at 0. make equiv-final proves the layout netlist equal to the RTL with
# test_mode at 0, where they see axi_rst_n only through its synchronizer.
[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_clock_reset.both_reset_delay[0]", "u_clock_reset.divider", "u_clock_reset.stretch_count"]
modes = ["func"]
reason = "test-mode reset bypass, held off by test_mode = 0; equivalence with test_mode at 0 shows these flops take axi_rst_n only through u_control_reset_sync"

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
# Sign-off's power gave each fakeram_256x64 1.27 to 1.35 mW and each fakeregfile_128x64 0.35 to
# 0.45 mW on the workload, below the requirements' 1.6 and 1.0 mW. The shortfall of the lowest
# instance is added to every instance, so that the drop is judged at the requirements' figure.
macro_mw.fakeram_256x64 = 0.34
macro_mw.fakeregfile_128x64 = 0.66
sources.VDD = [["M9", 24.384, 33.390], ["M9", 30.784, 33.390], ["M9", 37.184, 33.390], ["M9", 24.384, 73.390], ["M9", 30.784, 73.390], ["M9", 37.184, 73.390], ["M9", 24.384, 113.390], ["M9", 30.784, 113.390], ["M9", 37.184, 113.390], ["M9", 24.384, 153.390], ["M9", 30.784, 153.390], ["M9", 37.184, 153.390], ["M9", 24.384, 193.390], ["M9", 30.784, 193.390], ["M9", 37.184, 193.390], ["M9", 24.384, 233.390], ["M9", 30.784, 233.390], ["M9", 37.184, 233.390], ["M9", 62.784, 33.390], ["M9", 69.184, 33.390], ["M9", 75.584, 33.390], ["M9", 62.784, 73.390], ["M9", 69.184, 73.390], ["M9", 75.584, 73.390], ["M9", 62.784, 113.390], ["M9", 69.184, 113.390], ["M9", 75.584, 113.390], ["M9", 62.784, 153.390], ["M9", 69.184, 153.390], ["M9", 75.584, 153.390], ["M9", 62.784, 193.390], ["M9", 69.184, 193.390], ["M9", 75.584, 193.390], ["M9", 62.784, 233.390], ["M9", 69.184, 233.390], ["M9", 75.584, 233.390], ["M9", 107.584, 33.390], ["M9", 113.984, 33.390], ["M9", 107.584, 73.390], ["M9", 113.984, 73.390], ["M9", 107.584, 113.390], ["M9", 113.984, 113.390], ["M9", 107.584, 153.390], ["M9", 113.984, 153.390], ["M9", 107.584, 193.390], ["M9", 113.984, 193.390], ["M9", 107.584, 233.390], ["M9", 113.984, 233.390], ["M9", 145.984, 33.390], ["M9", 152.384, 33.390], ["M9", 145.984, 73.390], ["M9", 152.384, 73.390], ["M9", 145.984, 113.390], ["M9", 152.384, 113.390], ["M9", 145.984, 153.390], ["M9", 152.384, 153.390], ["M9", 145.984, 193.390], ["M9", 152.384, 193.390], ["M9", 145.984, 233.390], ["M9", 152.384, 233.390], ["M9", 184.384, 33.390], ["M9", 190.784, 33.390], ["M9", 197.184, 33.390], ["M9", 184.384, 73.390], ["M9", 190.784, 73.390], ["M9", 197.184, 73.390], ["M9", 184.384, 113.390], ["M9", 190.784, 113.390], ["M9", 197.184, 113.390], ["M9", 184.384, 153.390], ["M9", 190.784, 153.390], ["M9", 197.184, 153.390], ["M9", 184.384, 193.390], ["M9", 190.784, 193.390], ["M9", 197.184, 193.390], ["M9", 184.384, 233.390], ["M9", 190.784, 233.390], ["M9", 197.184, 233.390], ["M9", 222.784, 33.390], ["M9", 229.184, 33.390], ["M9", 235.584, 33.390], ["M9", 222.784, 73.390], ["M9", 229.184, 73.390], ["M9", 235.584, 73.390], ["M9", 222.784, 113.390], ["M9", 229.184, 113.390], ["M9", 235.584, 113.390], ["M9", 222.784, 153.390], ["M9", 229.184, 153.390], ["M9", 235.584, 153.390], ["M9", 222.784, 193.390], ["M9", 229.184, 193.390], ["M9", 235.584, 193.390], ["M9", 222.784, 233.390], ["M9", 229.184, 233.390], ["M9", 235.584, 233.390], ["M9", 267.584, 33.390], ["M9", 273.984, 33.390], ["M9", 267.584, 73.390], ["M9", 273.984, 73.390], ["M9", 267.584, 113.390], ["M9", 273.984, 113.390], ["M9", 267.584, 153.390], ["M9", 273.984, 153.390], ["M9", 267.584, 193.390], ["M9", 273.984, 193.390], ["M9", 267.584, 233.390], ["M9", 273.984, 233.390], ["M9", 305.984, 33.390], ["M9", 312.384, 33.390], ["M9", 305.984, 73.390], ["M9", 312.384, 73.390], ["M9", 305.984, 113.390], ["M9", 312.384, 113.390], ["M9", 305.984, 153.390], ["M9", 312.384, 153.390], ["M9", 305.984, 193.390], ["M9", 312.384, 193.390], ["M9", 305.984, 233.390], ["M9", 312.384, 233.390]]
sources.VSS = [["M9", 8.384, 13.390], ["M9", 14.784, 13.390], ["M9", 8.384, 53.390], ["M9", 14.784, 53.390], ["M9", 8.384, 93.390], ["M9", 14.784, 93.390], ["M9", 8.384, 133.390], ["M9", 14.784, 133.390], ["M9", 8.384, 173.390], ["M9", 14.784, 173.390], ["M9", 8.384, 213.390], ["M9", 14.784, 213.390], ["M9", 46.784, 13.390], ["M9", 53.184, 13.390], ["M9", 46.784, 53.390], ["M9", 53.184, 53.390], ["M9", 46.784, 93.390], ["M9", 53.184, 93.390], ["M9", 46.784, 133.390], ["M9", 53.184, 133.390], ["M9", 46.784, 173.390], ["M9", 53.184, 173.390], ["M9", 46.784, 213.390], ["M9", 53.184, 213.390], ["M9", 85.184, 13.390], ["M9", 91.584, 13.390], ["M9", 97.984, 13.390], ["M9", 85.184, 53.390], ["M9", 91.584, 53.390], ["M9", 97.984, 53.390], ["M9", 85.184, 93.390], ["M9", 91.584, 93.390], ["M9", 97.984, 93.390], ["M9", 85.184, 133.390], ["M9", 91.584, 133.390], ["M9", 97.984, 133.390], ["M9", 85.184, 173.390], ["M9", 91.584, 173.390], ["M9", 97.984, 173.390], ["M9", 85.184, 213.390], ["M9", 91.584, 213.390], ["M9", 97.984, 213.390], ["M9", 123.584, 13.390], ["M9", 129.984, 13.390], ["M9", 136.384, 13.390], ["M9", 123.584, 53.390], ["M9", 129.984, 53.390], ["M9", 136.384, 53.390], ["M9", 123.584, 93.390], ["M9", 129.984, 93.390], ["M9", 136.384, 93.390], ["M9", 123.584, 133.390], ["M9", 129.984, 133.390], ["M9", 136.384, 133.390], ["M9", 123.584, 173.390], ["M9", 129.984, 173.390], ["M9", 136.384, 173.390], ["M9", 123.584, 213.390], ["M9", 129.984, 213.390], ["M9", 136.384, 213.390], ["M9", 168.384, 13.390], ["M9", 174.784, 13.390], ["M9", 168.384, 53.390], ["M9", 174.784, 53.390], ["M9", 168.384, 93.390], ["M9", 174.784, 93.390], ["M9", 168.384, 133.390], ["M9", 174.784, 133.390], ["M9", 168.384, 173.390], ["M9", 174.784, 173.390], ["M9", 168.384, 213.390], ["M9", 174.784, 213.390], ["M9", 206.784, 13.390], ["M9", 213.184, 13.390], ["M9", 206.784, 53.390], ["M9", 213.184, 53.390], ["M9", 206.784, 93.390], ["M9", 213.184, 93.390], ["M9", 206.784, 133.390], ["M9", 213.184, 133.390], ["M9", 206.784, 173.390], ["M9", 213.184, 173.390], ["M9", 206.784, 213.390], ["M9", 213.184, 213.390], ["M9", 245.184, 13.390], ["M9", 251.584, 13.390], ["M9", 257.984, 13.390], ["M9", 245.184, 53.390], ["M9", 251.584, 53.390], ["M9", 257.984, 53.390], ["M9", 245.184, 93.390], ["M9", 251.584, 93.390], ["M9", 257.984, 93.390], ["M9", 245.184, 133.390], ["M9", 251.584, 133.390], ["M9", 257.984, 133.390], ["M9", 245.184, 173.390], ["M9", 251.584, 173.390], ["M9", 257.984, 173.390], ["M9", 245.184, 213.390], ["M9", 251.584, 213.390], ["M9", 257.984, 213.390], ["M9", 283.584, 13.390], ["M9", 289.984, 13.390], ["M9", 296.384, 13.390], ["M9", 283.584, 53.390], ["M9", 289.984, 53.390], ["M9", 296.384, 53.390], ["M9", 283.584, 93.390], ["M9", 289.984, 93.390], ["M9", 296.384, 93.390], ["M9", 283.584, 133.390], ["M9", 289.984, 133.390], ["M9", 296.384, 133.390], ["M9", 283.584, 173.390], ["M9", 289.984, 173.390], ["M9", 296.384, 173.390], ["M9", 283.584, 213.390], ["M9", 289.984, 213.390], ["M9", 296.384, 213.390]]
