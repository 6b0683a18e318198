include = "signoff/drs_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/drs_chip/synth.v"
odb = "build/drs_chip/final.odb"
gds = "build/drs_chip/final.gds"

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
