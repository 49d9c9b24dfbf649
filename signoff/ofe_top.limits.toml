kind = "block"
kit = "asap7"
cells = 38000

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "lane*_clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.25]

[[timing.port]]
name = ["lane*_valid", "lane*_iq", "lane*_carrier", "lane*_marker"]
modes = ["func"]
input_ns = [0.3, 3.3]
against = "pin"

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_256x256 = 1.5
fakeram_256x64 = 0.8
fakeram7_128x64 = 0.4
fakeregfile_64x64 = 0.4
fakeregfile_32x46 = 0.4

[[goal]]
figure = "bench_symbol_cycles"
max = 32800
