# Woodchuck-MBED chip limits for the metal-only change on the error-bound revision, the same as the frozen chip's.
kind = "block"
kit = "ihp-sg13g2"
# about 30,000 cells planned; the ceiling is twice that
cells = 60000

# slow for setup with OCV, fast for hold
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5
[routing]
top_layer = "Metal5"

# the chip is filled
[decks]
density = true

# crossings, asynchronous inputs and the slow flags
[timing]
max_delay_ns = 8.0

# core clock, 115 MHz in function, 25 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# scan capture at the shift rate, every tree on core_clk
[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# pixel-input and head clocks, 100 MHz, asynchronous
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "head_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.26]

# forwarded to the head driver with the drop codes
[[timing.clock]]
name = "drop_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.26]

# pixel input: 1.0 to 4.0 ns after the forwarded edge at the pins
[[timing.port]]
name = "pix_d*"
modes = ["func"]
input_ns = [1.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "pix_valid"
modes = ["func"]
input_ns = [1.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

# drop output: 3.5 ns setup and 1.0 ns hold at the head driver's pins
[[timing.port]]
name = "drop_d*"
modes = ["func"]
output_ns = [-1.0, 3.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "drop_valid"
modes = ["func"]
output_ns = [-1.0, 3.5]
load_ff = 10000
against = "pin"

# scan shift through the shared data pads, a quarter period each way
[[timing.port]]
name = "pix_d*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "drop_d*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000
against = "pin"

# scan capture through the same pads
[[timing.port]]
name = "pix_d*"
modes = ["capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "pix_valid"
modes = ["capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "drop_d*"
modes = ["capture"]
output_ns = [0.0, 10.0]
load_ff = 10000
against = "pin"

# every port: board driver and 10 pF board load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# sustained pixel rate of the workload run
[[goal]]
figure = "bench_mpixel_per_s"
min = 99.0

# outline: the 1,814.40 um square core at 53% starting utilization inside
# its 2,540 um die
[[goal]]
figure = "die_area_um2"
max = 6451600

# power recovery: the workload's power at the typical corner, and the
# standard-cell area
[[goal]]
figure = "power_mw"
max = 86.0

[[goal]]
figure = "cell_area_um2"
max = 690000
