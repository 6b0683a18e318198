include = "signoff/drs_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/drs_chip/synth.v"
odb = "build/drs_chip/final.odb"
gds = "build/drs_chip/final.gds"

# ECO ON THE ROUTED LAYOUT
[frozen]
start = "build/drs_chip/route_start.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "outline"]

# PAD LIBRARIES
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/drs_chip_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/drs_chip_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drs_chip_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/drs_chip_bist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

# BOARD LOAD ON OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_adc_bclk/pad", "u_pad_adc_fsync/pad", "u_pad_spi_miso/pad", "u_pad_lock/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "the board's 5 pF load is above the output pads' Liberty max_capacitance of 2.1 pF; the pad tables reach 15 pF, and the specification keeps 5 pF"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_core_reset.stage"]
modes = ["func", "bist"]
reason = "the reset pad, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
to = ["u_core.u_memory_bist.u_start_sync.stage"]
reason = "an outside pin asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_registers.u_cs_n_sync.stage"]
reason = "the SPI select pad, asynchronous to clk; the core sees it high to set the armed flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.spi_request", "u_core.u_registers.register_acknowledge"]
reason = "the request and acknowledge toggles of the SPI register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.spi_address", "u_core.u_spi_slave.spi_write", "u_core.u_spi_slave.spi_write_data"]
reason = "held by the SPI side from before the request toggle until the next frame; the core takes them only on a change of the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_registers.register_read_data"]
to = ["u_core.u_spi_slave.shift_out"]
reason = "held by the core from before the acknowledge toggle; the SPI side loads them only once the synchronized acknowledge has arrived"

[[crossing]]
scheme = "other"
from = ["u_core.u_registers.spi_armed"]
to = ["u_core.u_spi_slave.frame_valid"]
reason = "the armed flag rises once after reset and is sampled once per frame, at its first spi_sclk rising edge; frame_valid is first used at the eighth edge, so a late sample has most of a microsecond to settle and the frame is taken or ignored whole"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.u_core_reset.stage"]
to = ["u_core.u_spi_slave.frame_valid", "u_core.u_spi_slave.spi_request", "u_core.u_spi_slave.u_acknowledge_sync.stage"]
reason = "the core reset clears the SPI side's frame flag, request toggle and acknowledge synchronizer; the toggle loads only at the eighth and 32nd edges of a frame that frame_valid admits, and a frame running across the release is ignored, so a release near an spi_sclk edge leaves them at their reset value"

# SETUP OF THE OPERATING MODES
# Worst setup of func and bist at the slow corner: at least +0.547 ns, the
# figure that releases 1.3 and 2.0 held
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.547

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min = 0.547

# PEAK WORKLOAD
# The BIST run draws the most: 101.5 mW between its start and its end,
# against 73.2 mW over the tracked frames of the workload run (make
# power-workloads on flow run 38). This table stays last, since that target
# replaces it.
[power]
workload = "test=bist,seed=1"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
mode = "bist"
