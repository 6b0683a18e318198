# Timing of one sign-off mode at one corner on a routed database
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_$mode.sdc

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${mode}_${corner}.spef
read_spef $::env(RESULTS_DIR)/${mode}_${corner}.spef

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/${mode}_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/${mode}_${corner}_electrical.rpt
puts "mode $mode corner $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
