# Snowbell-RFA limits from its specification, memory derivative with two 256x64 SRAMs a bank

kind = "block"
kit = "asap7"

# Planned about 50,000 placed instances; a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

# SRAM power assumed for static IR drop, 3 mW per SRAM at 1 GHz (an estimate), for each of the sixteen
[power]
macro_mw.fakeram_256x64 = 3.0

# Signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks in functional mode
[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cli"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clock in scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port environment in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Line port, adjacent DSP
[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# Decoder ports, large neighbour
[[timing.port]]
name = "dec_out_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "dec_in_*"
modes = ["func"]
input_ns = [0.0, 0.450]

# Client port
[[timing.port]]
name = "cli_*"
modes = ["func"]
output_ns = [0.0, 0.550]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained throughput, one word per line cycle on the line and return ports
[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_return_rate_pct"
min = 100.0

# The outline of the base, so that the top level can take either layout: die 261.792 x 163.620 um
[[goal]]
figure = "die_area_um2"
min = 42834.0
max = 42835.0
