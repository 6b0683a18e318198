# Views of the finished chip for integration, one corner a session, because
# with several corners loaded a timing model takes the slow clock latency
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(TIMING_CORNER)
set views $::env(HANDOFF_DIR)
file mkdir $views
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_func.sdc

# The model's arcs start at the pads, so the board's driver stays out of them
set_input_transition 0.0 [all_inputs]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN_NAME)_$corner.spef
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    write_sdc -no_timestamp $views/$::env(DESIGN_NAME)_func.sdc
    write_verilog $views/$::env(DESIGN_NAME).v
}
puts "handoff: $corner views written to $views"
