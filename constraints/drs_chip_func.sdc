# CORE CLOCK
create_clock -name clk -period 8.6806 [get_ports clk]

# SPI CLOCK
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# FORWARDED CLOCKS
create_generated_clock -name adc_bclk -source [get_ports clk] -divide_by 16 [get_ports adc_bclk]
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 4 [get_ports out_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MARGINS
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Operation: scan test off
set_case_analysis 0 [get_ports test_mode]
# Operation: scan shift off
set_case_analysis 0 [get_ports scan_en]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# ADC LANES
set_input_delay -clock adc_bclk -clock_fall -max 3.5 [get_ports adc_sdata*]
set_input_delay -clock adc_bclk -clock_fall -min 0.0 [get_ports adc_sdata*]

# The bit-clock pad, the ADC's 3.5 ns and the input pad take about 8.5 ns at
# the slow corner, so the lane registers load only in the second core cycle
# after the edge that drives adc_bclk low. A bench assertion checks that phase.
set_multicycle_path -setup 2 -from [get_clocks adc_bclk] -to [get_cells u_core.u_capture.lane_shift*]
# Hold stays at the launching edge, as for a single-cycle path
set_multicycle_path -hold 1 -from [get_clocks adc_bclk] -to [get_cells u_core.u_capture.lane_shift*]

# The ADC samples the frame sync at a rising edge of the bit clock, and is
# given the output bus budget.
set_output_delay -clock adc_bclk -max 4.3 [get_ports adc_fsync]
set_output_delay -clock adc_bclk -min 0.0 [get_ports adc_fsync]
# adc_fsync changes with the edge that takes adc_bclk low, so it has eight
# core cycles to the next rising edge and holds for eight after it. An
# assertion in u_timebase checks that phase.
set_multicycle_path -setup -start 8 -from [get_clocks clk] -to [get_ports adc_fsync]
# Hold counts from the launch sixteen core cycles on, the next falling edge
set_multicycle_path -hold -start 15 -from [get_clocks clk] -to [get_ports adc_fsync]

# OUTPUT BUS
set_output_delay -clock out_clk -max 4.3 [get_ports {out_data* out_valid out_sync}]
set_output_delay -clock out_clk -min 0.0 [get_ports {out_data* out_valid out_sync}]
set_output_delay -clock out_clk -max 4.8 [get_ports lock]
set_output_delay -clock out_clk -min 0.0 [get_ports lock]
# The bus and lock change with the edge that takes out_clk low, so they have
# two core cycles to the next rising edge and hold for two after it. An
# assertion in u_output checks that phase.
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to [get_ports {out_data* out_valid out_sync lock}]
# Hold counts from the launch four core cycles on, the next change
set_multicycle_path -hold -start 3 -from [get_clocks clk] -to [get_ports {out_data* out_valid out_sync lock}]

# SPI PORT
# Mode 0: the host drives after a falling edge and samples at a rising edge.
set spi_budget [expr {0.4 * 100.0}]
set_input_delay -clock spi_sclk -clock_fall -max $spi_budget [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max $spi_budget [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# CORE-CLOCK PORTS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
# With both corners in one session the slow corner's mean bounds the wires
if {[catch {mean_clock_arrival clk} core_latency]} {
    set core_latency [mean_clock_arrival clk slow]
}
set_output_delay {*}$core_clock -max 2.0 [get_ports {irq bist_done bist_fail scan_out*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {irq bist_done bist_fail scan_out*}]
# The forwarded clocks' own pads are bounded against the core clock alike
set_output_delay {*}$core_clock -max 2.0 [get_ports {adc_bclk out_clk}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {adc_bclk out_clk}]

# TEST PORTS
set_input_delay {*}$core_clock -max 2.0 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {test_mode scan_en scan_in*}]

# ASYNCHRONOUS INPUTS
set_input_delay {*}$core_clock -max 2.0 [get_ports {rst_n bist_start}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {rst_n bist_start}]
# rst_n and bist_start are asynchronous: rst_n clears the reset synchronizer,
# which releases the core, and bist_start enters its own synchronizer. Their
# wires are bounded to one period and hold has no meaning. The input delay
# counts from the mean clock arrival, so the bound does too.
set_max_delay [expr {8.6806 + $core_latency}] -ignore_clock_latency -from [get_ports {rst_n bist_start}]
set_false_path -hold -from [get_ports {rst_n bist_start}]

# SPI TO CORE
# The request toggle is synchronized. Address, direction and write data are
# stable from before the toggle until the next request, so they need only a
# bounded wire.
set spi_requests [get_cells {u_core.u_spi_slave.spi_request* u_core.u_spi_slave.spi_write* u_core.u_spi_slave.spi_address*}]
set_max_delay 8.6806 -ignore_clock_latency -from $spi_requests -to [get_clocks clk]
set_false_path -hold -from $spi_requests -to [get_clocks clk]
# spi_cs_n is synchronized into the core to arm the SPI logic after reset.
# The bound counts from the host's budget, which the input delay holds.
set_max_delay [expr {$spi_budget + 8.6806}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_cells {u_core.u_registers.u_cs_n_sync.stage[0]*}]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_cells {u_core.u_registers.u_cs_n_sync.stage[0]*}]

# SCAN PATHS ACROSS THE DOMAINS
# One scan chain runs from the SPI flops into the core's, and the timer keeps
# the scan input's checks whatever scan_en holds. Outside scan test that input
# is never selected; the scan modes time these paths on one clock.
# They end at the scan data pins, and keep a bound of one core period.
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins]} {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to $scan_data_pins
    set_false_path -hold -from [get_clocks spi_sclk] -to $scan_data_pins
}
set spi_scan_data_pins [get_pins -quiet u_core.u_spi_slave.*/SCD]
if {[llength $spi_scan_data_pins]} {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $spi_scan_data_pins
    set_false_path -hold -from [get_clocks clk] -to $spi_scan_data_pins
    # The chain's scan input counts from the mean clock arrival, as its budget
    set_max_delay [expr {8.0 + $core_latency}] -ignore_clock_latency -from [get_ports scan_in*] -to $spi_scan_data_pins
}

# CORE TO SPI
# The acknowledge toggle is synchronized in the SPI domain
set_max_delay 8.6806 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_core.u_spi_slave.u_acknowledge_sync.stage[0]*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_core.u_spi_slave.u_acknowledge_sync.stage[0]*}]
# Read data is stable before the acknowledge toggles and is loaded eight SPI
# periods later
set_max_delay 8.6806 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_core.u_spi_slave.shift_out*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_core.u_spi_slave.shift_out*]
# The armed flag changes only while spi_cs_n is high, when the frame valid
# flag is held in reset
set_max_delay 8.6806 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_core.u_spi_slave.frame_valid*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_core.u_spi_slave.frame_valid*]
# The core reset releases the SPI request registers while the frame valid
# flag holds them, and the acknowledge synchronizer while its input is low
set_max_delay 8.6806 -ignore_clock_latency -from [get_cells {u_core.u_clock_reset.u_core_reset.stage[1]*}] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_cells {u_core.u_clock_reset.u_core_reset.stage[1]*}] -to [get_clocks spi_sclk]
