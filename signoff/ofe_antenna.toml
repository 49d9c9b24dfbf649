include = "signoff/ofe_antenna.limits.toml"
design = "designs/ofe_antenna.json"

[files]
synth = "build/ofe_antenna/results/asap7/ofe_antenna/base/1_2_yosys.v"
odb = "build/ofe_antenna/results/asap7/ofe_antenna/base/6_final.odb"
gds = "build/ofe_antenna/results/asap7/ofe_antenna/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofe_antenna.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_antenna.shift.sdc"]

# Port budgets, from the top

[[timing.port]]
name = ["lane_valid", "lane_iq", "lane_carrier", "lane_marker"]
input_ns = [0.2, 3.4]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "align_*", "sym_*", "ring_*", "status_*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Macros of the rest of the RTL, which the top's bench simulates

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

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after global placement, while the RTL ties scan_out low"

# Crossings

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
reason = "lane reset, asynchronous at the pin, into its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.write_gray", "u_elastic_buffer.write_binary[3]"]
gated_by = ["u_elastic_buffer.lane_clear", "u_elastic_buffer.u_lane_to_core.q[1]"]
reason = "Gray write pointer into the core side's two-flop synchronizer, which the synchronized hold clears. Synthesis shares the pointer's top bit with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.read_gray", "u_elastic_buffer.read_binary[3]"]
gated_by = ["u_elastic_buffer.lane_hold"]
reason = "Gray read pointer into the lane side's two-flop synchronizer, cleared while the lane side holds the buffer"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.lane_hold", "u_elastic_buffer.request"]
reason = "hold and request toggle of the lane side into the core side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.core_reset", "u_elastic_buffer.acknowledge"]
reason = "core reset and acknowledge toggle of the core side into the lane side's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.entry"]
reason = "buffer words, read through a clock gate that the comparison of the synchronized write pointer enables"
