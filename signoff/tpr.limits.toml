kind = "block"
kit = "asap7"
cells = 96000

[timing]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["cl_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["ord_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.06]
output_ns = [0.0, 1.06]

[[timing.port]]
name = ["rst_n", "axi_phase"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

[limits]
ir_drop_pct = 3

[[goal]]
figure = "bench_unsplit_patches_per_kcycle"
min = 2000

[[goal]]
figure = "bench_intake_to_port_cycles"
max = 14

# outline frozen before the pins were fixed: die 161.568 x 210.060 um
[[goal]]
figure = "die_area_um2"
max = 33939
