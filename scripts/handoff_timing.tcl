# LIBRARIES
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

# HAND-OFF VIEWS
set views $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
read_verilog $views/$design.v
link_design $design

# The constraints measure the clock tree for their port budgets, so the wires
# go in first, and again after them for the loads that they set
read_spef $views/${design}_slow.spef
set ::clock_tree_built 1
source $::env(HANDOFF_CHECK_SDC)
read_spef $views/${design}_slow.spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACK
# Both against the sign-off run's figures of mode func at slow
package require json
set report [open $::env(SIGNOFF_REPORT)]
set figures [dict get [json::json2dict [read $report]] figures]
close $report
set status 0
foreach {delay check figure} {max setup setup_slack_func_slow_1p08V_125C_ns min hold hold_slack_func_slow_1p08V_125C_ns} {
    set reference [dict get $figures $figure]
    set end [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    set slack [get_property $end slack]
    set difference [expr {abs($slack - $reference)}]
    puts [format "handoff_timing: %s %.4f ns, sign-off %.4f ns, difference %.1f ps, %s to %s" $check $slack $reference \
        [expr {$difference * 1000}] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    if {$difference > $::env(HANDOFF_SLACK_TOLERANCE)} {
        set status 1
    }
}
puts "handoff_timing: [expr {$status ? "FAIL" : "PASS"}]"
exit $status
