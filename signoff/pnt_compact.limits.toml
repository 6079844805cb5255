# Fersmite-PNT phase-noise tracker, flat level pnt, compact derivative at 1.0625 GHz
kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 cells
cells = 100000

[timing]

# register file
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

# core and forwarded clocks, 1.0625 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# receive lanes: 200 ps setup and hold around each forwarded edge at the pins
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.2, 0.7411]
against = "pin"

# corrected bands to the synthesis stage
[[timing.port]]
name = "out*"
modes = ["func"]
output_ns = [0.0, 0.45]

# APB
[[timing.port]]
name = ["apb_p*", "apb_irq"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
load_ff = 10

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# static IR drop at the slow corner, with the macros' stated power
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram_32x46 = 0.4

# one block per 512 cycles in the sustained workload
[[goal]]
figure = "bench_cycles_per_block"
max = 512

# first corrected bin of block n after the last bin of block n+1
[[goal]]
figure = "bench_latency_cycles"
max = 288

# compact channel slot: about 152 x 197.5 um, 63% utilization at the release 2.2 cell and macro area
[[goal]]
figure = "die_area_um2"
max = 30000

# rectangle 1.3:1, west and east edges long
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.29
max = 1.31
