# LIBRARIES
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# Both corners unless a stage asks for one; a forwarded clock's latency is
# only right with one corner loaded
set corners [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
if {[info exists ::env(STAGE_INPUT)] && [file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    read_verilog $::env(RESULTS_DIR)/synth.v
    link_design $::env(DESIGN_NAME)
}

source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
