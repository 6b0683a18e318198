# Layout closes operation and scan shift at once: scan_en is left free, so
# that the shift paths get hold repair on the operating clock tree.
source [file join [file dirname [info script]] drs_chip_func.sdc]

# SCAN SHIFT IN LAYOUT
unset_case_analysis [get_ports scan_en]
# scan_en changes only in scan test, where the SPI flops run on clk
set_false_path -from [get_ports scan_en] -to [get_clocks spi_sclk]
# In scan test scan_en is timed at the scan clock's period, more than four
# core periods
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# FORWARDED CLOCKS IN LAYOUT
# With both corners in one session a forwarded clock takes the slow corner's
# latency at the fast one, so hold against it reads far worse than it is and
# repair would pad these paths by nanoseconds. Their hold is judged a corner
# at a time after routing.
set_false_path -hold -to [get_ports {out_data* out_valid out_sync lock adc_fsync}]
