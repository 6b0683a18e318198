proc need_file {path} {
    if {![file readable $path]} {
        error "missing input $path"
    }
    return $path
}

if {[catch {
    # CORNER
    # One corner per session, because two corners in one session mix the
    # forwarded clocks' latencies
    set corner $::env(FILL_COUPLING_CORNER)
    set mode $::env(FILL_COUPLING_MODE)
    set libs $::env([string toupper $corner]_LIB_FILES)
    if {$libs eq ""} {
        error "[string toupper $corner]_LIB_FILES is empty"
    }
    define_corners $corner
    foreach lib $libs {
        read_liberty [need_file $lib]
    }

    # DESIGN AND PARASITICS
    read_db [need_file $::env(FILL_COUPLING_DB)]
    set spef [need_file $::env(FILL_COUPLING_SPEF)]
    read_spef $spef

    # CONSTRAINTS
    # Recovery, removal and clock-gating checks count as setup and hold.
    set ::clock_tree_built 1
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_sdc [need_file constraints/$::env(DESIGN_NAME)_$mode.sdc]

    # The constraints set loads after the first read, so the wires are read
    # again to time those loads right.
    read_spef $spef

    # ANNOTATION
    with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "unparsed annotation report: $text"
    }
    if {$partial > 0} {
        error "$partial drivers are partially annotated by $spef"
    }
    puts "fill_coupling unannotated $unannotated"

    # SLACK AT EVERY ENDPOINT
    set endpoints [open $::env(FILL_COUPLING_ENDPOINTS) w]
    foreach side {max min} {
        set count 0
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
            puts $endpoints [format "%s %.6f %s" $side [expr {[$path_end slack] * 1e9}] [get_full_name [$path_end pin]]]
            incr count
        }
        puts "fill_coupling endpoints $side $count"
        puts [format "fill_coupling worst %s %.6f" $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
    }
    close $endpoints

    # NETS OF THE WORST SETUP PATHS
    # Data nets only, from the launching pin to the endpoint
    if {[info exists ::env(FILL_COUPLING_PATH_NETS)] && $::env(FILL_COUPLING_PATH_NETS) ne ""} {
        set clock_nets {}
        foreach net [sta::find_all_clk_nets] {
            dict set clock_nets [$net getName] 1
        }
        set path_nets {}
        set paths [find_timing_paths -path_delay max -group_path_count $::env(FILL_COUPLING_PATHS) -endpoint_path_count 1 -sort_by_slack]
        foreach path_end [lrange $paths 0 [expr {$::env(FILL_COUPLING_PATHS) - 1}]] {
            foreach point [get_property $path_end points] {
                # A port's net is named again by the pad pin that follows
                set pin [$point pin]
                if {[$pin is_top_level_port]} {
                    continue
                }
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne "" && ![dict exists $clock_nets [get_full_name $net]]} {
                    dict set path_nets [get_full_name $net] 1
                }
            }
        }
        set stream [open $::env(FILL_COUPLING_PATH_NETS) w]
        puts $stream [join [dict keys $path_nets] "\n"]
        close $stream
        puts "fill_coupling path nets [dict size $path_nets]"
    }
} message]} {
    puts "Error: $message"
    exit 1
}
puts "fill_coupling finished"
