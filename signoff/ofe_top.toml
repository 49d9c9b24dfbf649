include = "signoff/ofe_top.limits.toml"
design = "designs/ofe_top.json"

# The top holds about 140,000 cells after the tree and repair, so every
# tool gets three times its usual time
patience = 3

# The flow's results; -D results=FOLDER judges a saved copy while the flow
# rebuilds
[vars]
results = "build/ofe_top/results/asap7/ofe_top/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_top.shift.sdc"]

# Port budgets in shift mode, where every flop runs on scan_clk

[[timing.port]]
name = ["lane*_valid", "lane*_iq", "lane*_carrier", "lane*_marker"]
modes = ["shift"]
input_ns = [0.3, 3.3]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Macros

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "ofe_antenna"
lef = "build/ofe_antenna/results/asap7/ofe_antenna/base/ofe_antenna.lef"
gds = "build/ofe_antenna/results/asap7/ofe_antenna/base/6_final.gds"
lib = { slow = "build/ofe_antenna/results/asap7/ofe_antenna/base/ofe_antenna_slow.lib", typical = "build/ofe_antenna/results/asap7/ofe_antenna/base/ofe_antenna_typ.lib", fast = "build/ofe_antenna/results/asap7/ofe_antenna/base/ofe_antenna_fast.lib" }

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after global placement, while the RTL ties scan_out low"

# Crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core reset, asynchronous at the pin, into the two-flop reset synchronizer of the reset pipeline"

[[crossing]]
scheme = "other"
from = ["lane*_rst_n"]
reason = "lane reset, asynchronous at the pin, carried by wire to the two-flop reset synchronizer inside its partition, which the partition's own run checks"
