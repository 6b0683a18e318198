# Synthesis of the chip for the layout, from the flow's variables.
set design $::env(DESIGN_NAME)
set output [lindex $argv 0]

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The standard cells come first, since the first file sets the units, and the
# SRAM views last.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
flow_source $::env(SETRC_FILE)

set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SYNTH_ONLY_DONT_USE)]
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)
set_layout_estimate -no_port_buffers

# SOURCES
read_rtl -top $design -ignore_assertions {*}$::env(VERILOG_FILES)

# Registers keep their names and polarity, so that the netlist can be proved
# register by register and the constraints find the registers they name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $design

# The scan inputs drive nothing until the chains are stitched in layout, so
# their pads are kept by name.
set_dont_touch [get_cells u_pad_*]
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)

# Synthesis stops once its estimate meets the clock, a few picoseconds to
# spare, so the sliding-DFT multipliers' partial-product stage ended 0.1 ns
# under the slack of release 1.3 after layout. A late cell derate 5% above
# the layout's builds the longest stages faster.
set_timing_derate -late -cell_delay 1.10

# BUILD
synthesize -effort high -stages [file join [file dirname $output] synth_stages]

report_cell_usage > [file join [file dirname $output] synth_cells.rpt]
report_design_area > [file join [file dirname $output] synth_area.rpt]
report_checks -path_count 20 > [file join [file dirname $output] synth_timing.rpt]
report_estimate > [file join [file dirname $output] synth_estimate.rpt]
write_netlist $output
