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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches 16 chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through its own two-flop synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test mode takes the reset pins around their synchronizers, and the tester holds them still through the shift"

# POWER
[power]
corner = "SS"
# Bumps on a 40 um pitch for each rail, each fed over the M9 straps under its 16 um pad. The grid
# stage writes these points (reports/power_sources.toml), and make check compares the two.
sources.VDD = [["M9", 24.384, 33.255], ["M9", 30.784, 33.255], ["M9", 37.184, 33.255], ["M9", 24.384, 73.255], ["M9", 30.784, 73.255], ["M9", 37.184, 73.255], ["M9", 24.384, 113.255], ["M9", 30.784, 113.255], ["M9", 37.184, 113.255], ["M9", 24.384, 153.255], ["M9", 30.784, 153.255], ["M9", 37.184, 153.255], ["M9", 24.384, 193.255], ["M9", 30.784, 193.255], ["M9", 37.184, 193.255], ["M9", 24.384, 233.255], ["M9", 30.784, 233.255], ["M9", 37.184, 233.255], ["M9", 62.784, 33.255], ["M9", 69.184, 33.255], ["M9", 75.584, 33.255], ["M9", 62.784, 73.255], ["M9", 69.184, 73.255], ["M9", 75.584, 73.255], ["M9", 62.784, 113.255], ["M9", 69.184, 113.255], ["M9", 75.584, 113.255], ["M9", 62.784, 153.255], ["M9", 69.184, 153.255], ["M9", 75.584, 153.255], ["M9", 62.784, 193.255], ["M9", 69.184, 193.255], ["M9", 75.584, 193.255], ["M9", 62.784, 233.255], ["M9", 69.184, 233.255], ["M9", 75.584, 233.255], ["M9", 107.584, 33.255], ["M9", 113.984, 33.255], ["M9", 107.584, 73.255], ["M9", 113.984, 73.255], ["M9", 107.584, 113.255], ["M9", 113.984, 113.255], ["M9", 107.584, 153.255], ["M9", 113.984, 153.255], ["M9", 107.584, 193.255], ["M9", 113.984, 193.255], ["M9", 107.584, 233.255], ["M9", 113.984, 233.255], ["M9", 145.984, 33.255], ["M9", 152.384, 33.255], ["M9", 145.984, 73.255], ["M9", 152.384, 73.255], ["M9", 145.984, 113.255], ["M9", 152.384, 113.255], ["M9", 145.984, 153.255], ["M9", 152.384, 153.255], ["M9", 145.984, 193.255], ["M9", 152.384, 193.255], ["M9", 145.984, 233.255], ["M9", 152.384, 233.255], ["M9", 184.384, 33.255], ["M9", 190.784, 33.255], ["M9", 197.184, 33.255], ["M9", 184.384, 73.255], ["M9", 190.784, 73.255], ["M9", 197.184, 73.255], ["M9", 184.384, 113.255], ["M9", 190.784, 113.255], ["M9", 197.184, 113.255], ["M9", 184.384, 153.255], ["M9", 190.784, 153.255], ["M9", 197.184, 153.255], ["M9", 184.384, 193.255], ["M9", 190.784, 193.255], ["M9", 197.184, 193.255], ["M9", 184.384, 233.255], ["M9", 190.784, 233.255], ["M9", 197.184, 233.255], ["M9", 222.784, 33.255], ["M9", 229.184, 33.255], ["M9", 235.584, 33.255], ["M9", 222.784, 73.255], ["M9", 229.184, 73.255], ["M9", 235.584, 73.255], ["M9", 222.784, 113.255], ["M9", 229.184, 113.255], ["M9", 235.584, 113.255], ["M9", 222.784, 153.255], ["M9", 229.184, 153.255], ["M9", 235.584, 153.255], ["M9", 222.784, 193.255], ["M9", 229.184, 193.255], ["M9", 235.584, 193.255], ["M9", 222.784, 233.255], ["M9", 229.184, 233.255], ["M9", 235.584, 233.255], ["M9", 267.584, 33.255], ["M9", 273.984, 33.255], ["M9", 267.584, 73.255], ["M9", 273.984, 73.255], ["M9", 267.584, 113.255], ["M9", 273.984, 113.255], ["M9", 267.584, 153.255], ["M9", 273.984, 153.255], ["M9", 267.584, 193.255], ["M9", 273.984, 193.255], ["M9", 267.584, 233.255], ["M9", 273.984, 233.255], ["M9", 305.984, 33.255], ["M9", 312.384, 33.255], ["M9", 305.984, 73.255], ["M9", 312.384, 73.255], ["M9", 305.984, 113.255], ["M9", 312.384, 113.255], ["M9", 305.984, 153.255], ["M9", 312.384, 153.255], ["M9", 305.984, 193.255], ["M9", 312.384, 193.255], ["M9", 305.984, 233.255], ["M9", 312.384, 233.255]]
sources.VSS = [["M9", 8.384, 13.255], ["M9", 14.784, 13.255], ["M9", 8.384, 53.255], ["M9", 14.784, 53.255], ["M9", 8.384, 93.255], ["M9", 14.784, 93.255], ["M9", 8.384, 133.255], ["M9", 14.784, 133.255], ["M9", 8.384, 173.255], ["M9", 14.784, 173.255], ["M9", 8.384, 213.255], ["M9", 14.784, 213.255], ["M9", 46.784, 13.255], ["M9", 53.184, 13.255], ["M9", 46.784, 53.255], ["M9", 53.184, 53.255], ["M9", 46.784, 93.255], ["M9", 53.184, 93.255], ["M9", 46.784, 133.255], ["M9", 53.184, 133.255], ["M9", 46.784, 173.255], ["M9", 53.184, 173.255], ["M9", 46.784, 213.255], ["M9", 53.184, 213.255], ["M9", 85.184, 13.255], ["M9", 91.584, 13.255], ["M9", 97.984, 13.255], ["M9", 85.184, 53.255], ["M9", 91.584, 53.255], ["M9", 97.984, 53.255], ["M9", 85.184, 93.255], ["M9", 91.584, 93.255], ["M9", 97.984, 93.255], ["M9", 85.184, 133.255], ["M9", 91.584, 133.255], ["M9", 97.984, 133.255], ["M9", 85.184, 173.255], ["M9", 91.584, 173.255], ["M9", 97.984, 173.255], ["M9", 85.184, 213.255], ["M9", 91.584, 213.255], ["M9", 97.984, 213.255], ["M9", 123.584, 13.255], ["M9", 129.984, 13.255], ["M9", 136.384, 13.255], ["M9", 123.584, 53.255], ["M9", 129.984, 53.255], ["M9", 136.384, 53.255], ["M9", 123.584, 93.255], ["M9", 129.984, 93.255], ["M9", 136.384, 93.255], ["M9", 123.584, 133.255], ["M9", 129.984, 133.255], ["M9", 136.384, 133.255], ["M9", 123.584, 173.255], ["M9", 129.984, 173.255], ["M9", 136.384, 173.255], ["M9", 123.584, 213.255], ["M9", 129.984, 213.255], ["M9", 136.384, 213.255], ["M9", 168.384, 13.255], ["M9", 174.784, 13.255], ["M9", 168.384, 53.255], ["M9", 174.784, 53.255], ["M9", 168.384, 93.255], ["M9", 174.784, 93.255], ["M9", 168.384, 133.255], ["M9", 174.784, 133.255], ["M9", 168.384, 173.255], ["M9", 174.784, 173.255], ["M9", 168.384, 213.255], ["M9", 174.784, 213.255], ["M9", 206.784, 13.255], ["M9", 213.184, 13.255], ["M9", 206.784, 53.255], ["M9", 213.184, 53.255], ["M9", 206.784, 93.255], ["M9", 213.184, 93.255], ["M9", 206.784, 133.255], ["M9", 213.184, 133.255], ["M9", 206.784, 173.255], ["M9", 213.184, 173.255], ["M9", 206.784, 213.255], ["M9", 213.184, 213.255], ["M9", 245.184, 13.255], ["M9", 251.584, 13.255], ["M9", 257.984, 13.255], ["M9", 245.184, 53.255], ["M9", 251.584, 53.255], ["M9", 257.984, 53.255], ["M9", 245.184, 93.255], ["M9", 251.584, 93.255], ["M9", 257.984, 93.255], ["M9", 245.184, 133.255], ["M9", 251.584, 133.255], ["M9", 257.984, 133.255], ["M9", 245.184, 173.255], ["M9", 251.584, 173.255], ["M9", 257.984, 173.255], ["M9", 245.184, 213.255], ["M9", 251.584, 213.255], ["M9", 257.984, 213.255], ["M9", 283.584, 13.255], ["M9", 289.984, 13.255], ["M9", 296.384, 13.255], ["M9", 283.584, 53.255], ["M9", 289.984, 53.255], ["M9", 296.384, 53.255], ["M9", 283.584, 93.255], ["M9", 289.984, 93.255], ["M9", 296.384, 93.255], ["M9", 283.584, 133.255], ["M9", 289.984, 133.255], ["M9", 296.384, 133.255], ["M9", 283.584, 173.255], ["M9", 289.984, 173.255], ["M9", 296.384, 173.255], ["M9", 283.584, 213.255], ["M9", 289.984, 213.255], ["M9", 296.384, 213.255]]
