# Hold repair in one sign-off mode at one corner, after the clock tree. With
# one corner loaded the forwarded clocks take their own corner's latency, so
# the hold of the ports against them is seen as sign-off sees it.
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_$::env(TIMING_MODE).sdc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "mode $::env(TIMING_MODE) corner $::env(TIMING_CORNER)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(STAGE_OUTPUT)
