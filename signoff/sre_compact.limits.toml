kind = "block"
kit = "asap7"

# planned 80,000 cells; a ceiling at twice the estimate
cells = 160000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 1.8

[timing]
# crossings between clk_core and clk_fabric: one core period
max_delay_ns = 0.8138

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.0245]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "dmd_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["func"]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# selection pass of the measured workload: 2.5 us at 1228.8 MHz
[[goal]]
figure = "bench_selection_cycles"
max = 3072

# compact outline: die 265.68 x 177.12 um, 11.2% below the base's 53,011.5 um2
[[goal]]
figure = "die_area_um2"
max = 47060

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
