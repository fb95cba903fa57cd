include = "signoff/agu_group.limits.toml"
design = "designs/agu_group.json"

[files]
synth = "build/agu_group/synth.v"
def = "build/agu_group/final.def"
gds = "build/agu_group/final.gds"

# MACROS
[[macro]]
name = "agu_tile"
lef = "build/agu_group/tile_views/agu_tile.lef"
gds = "build/agu_tile/final.gds"
lib = { slow = "build/agu_group/tile_views/agu_tile_SS.lib", typical = "build/agu_group/tile_views/agu_tile_TT.lib", fast = "build/agu_group/tile_views/agu_tile_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/agu_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agu_group_shift.sdc"]

# PORT BUDGETS
# Scan ports are free in func, where scan_en holds them still; the flow
# times them at the read ports' budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset input, synchronized in the core_clk domain by a synchronizer that it clears, and sampled in the core_clk domain for the divider hold"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset input, synchronized in the cfg_clk domain by a synchronizer that it clears, and sampled in the core_clk domain for the divider hold and the release stretch"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset bits of both AXI4-Lite addresses are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
# The workload's re-armed exchange is pure full-rate traffic; the rest of the
# run is configuration and read-back.
[power]
workload = "test=workload"
from_ns = "exchange_start_ns"
to_ns = "exchange_end_ns"
