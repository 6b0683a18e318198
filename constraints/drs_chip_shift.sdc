# SCAN CLOCK
create_clock -name clk -period 40.0 [get_ports clk]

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
# Scan test: every register on clk, resets from rst_n
set_case_analysis 1 [get_ports test_mode]
# Scan shift selects the chains
set_case_analysis 1 [get_ports scan_en]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# TESTER
# The tester drives inputs 5 to 10 ns after the clock edge at the pad and
# strobes outputs 5 ns before the next one.
set tester_inputs [get_ports {rst_n test_mode scan_en scan_in* adc_sdata* spi_sclk spi_cs_n spi_mosi bist_start}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 5.0 $tester_inputs
set_output_delay -clock clk -max 5.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
