kind = "block"
kit = "ihp-sg13g2"
cells = 60000

# CORNERS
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

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# POWER AND LAYERS
# 2% per rail at 1.25 times the peak workload, so 1.6% at the workload itself
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.6806
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "adc_bclk"
modes = ["func", "bist"]
period_ns = 138.89
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "out_clk"
modes = ["func", "bist"]
period_ns = 34.723
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

# ADC LANES
[[timing.port]]
name = "adc_sdata*"
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
against = "pin"

# OUTPUT BUS AND LOCK
[[timing.port]]
name = "out_data*"
modes = ["func", "bist"]
output_ns = [0.0, 4.3]
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func", "bist"]
output_ns = [0.0, 4.3]
against = "pin"

[[timing.port]]
name = "out_sync"
modes = ["func", "bist"]
output_ns = [0.0, 4.3]
against = "pin"

[[timing.port]]
name = "lock"
modes = ["func", "bist"]
output_ns = [0.0, 4.8]
against = "pin"

# SPI
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_pct = [0.0, 40.0]
against = "pin"

# STATUS AND TEST PORTS ON THE CORE CLOCK
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
against = "mean"

# TESTER
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [12.5, 25.0]
output_pct = [0.0, 12.5]
against = "pin"

# BOARD
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_latency_cycles"
max = 20

[[goal]]
figure = "bench_frame_cycles"
max = 1200

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 7461600
