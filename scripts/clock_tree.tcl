proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {path} {
    if {![file readable $path]} {
        error "missing input $path"
    }
    return $path
}

proc sink_insertion {pin clock} {
    set problem [with_output_to_variable text [list report_arrival $pin -digits 5]]
    if {$problem ne ""} {
        error "report_arrival on [get_full_name $pin]: $problem"
    }
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name rise_min rise_max fall_min fall_max]
            && $name eq $clock} {
            foreach value [list $rise_max $fall_max] {
                if {[string is double -strict $value]} {
                    return $value
                }
            }
        }
    }
    return ""
}

if {[catch {
    # CORNER
    # One corner per session, because a session with both corners mixes the
    # forwarded clocks' latencies between them.
    set corner [setting CLOCK_TREE_CORNER slow]
    set libs [setting [string toupper $corner]_LIB_FILES ""]
    if {$libs eq ""} {
        error "[string toupper $corner]_LIB_FILES is not set"
    }
    define_corners $corner
    foreach lib $libs {
        read_liberty [need_file $lib]
    }

    # DATABASE
    set database [setting CLOCK_TREE_DB [setting STAGE_INPUT ""]]
    if {$database ne "" && [file extension $database] eq ".odb"} {
        read_db [need_file $database]
    } else {
        foreach lef [concat [setting TECH_LEF ""] [setting SC_LEF ""] [setting ADDITIONAL_LEFS ""]] {
            read_lef [need_file $lef]
        }
        read_def [need_file [setting CLOCK_TREE_DEF build/drs_chip/final.def]]
    }

    # CONSTRAINTS
    # The timing derates of the sign-off constraints are taken out, because
    # the limits bound the tree itself, not a timing check.
    set clock [setting CLOCK_TREE_CLOCK clk]
    set ::clock_tree_built 1
    read_sdc [need_file [setting CLOCK_TREE_SDC constraints/drs_chip_func.sdc]]
    set_propagated_clock [all_clocks]
    unset_timing_derate
    if {[get_clocks -quiet $clock] eq ""} {
        error "the constraints define no clock $clock"
    }

    # PARASITICS
    set out_dir [setting CLOCK_TREE_OUT build/scripts/clock_tree]
    file mkdir $out_dir
    set spef [setting CLOCK_TREE_SPEF ""]
    if {$spef ne ""} {
        read_spef [need_file $spef]
        set parasitics "SPEF $spef"
    } elseif {[[ord::get_db_block] designIsRouted 0]} {
        error "the layout is routed, but no SPEF of corner $corner is given (CLOCK_TREE_SPEF)"
    } else {
        source [need_file [setting SETRC_FILE ""]]
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }

    # A SPEF that misses clock nets would leave their wires out of the figures.
    # The port's own net is left out, because on the chip it ends at the pad.
    if {$parasitics ne "estimated from placement"} {
        with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
        set clock_nets {}
        foreach net [sta::find_all_clk_nets] {
            dict set clock_nets [$net getName] 1
        }
        set bare {}
        foreach line [split $listing "\n"] {
            if {![regexp {^ (\S+)$} $line -> driver]} {
                continue
            }
            set pin [get_pins -quiet $driver]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
                set net [expr {$net in {"" NULL} ? "" : [get_full_name $net]}]
            } elseif {[get_ports -quiet $driver] ne ""} {
                continue
            } else {
                error "unparsed line of the annotation report: $line"
            }
            if {[dict exists $clock_nets $net]} {
                lappend bare $net
            }
        }
        if {[llength $bare] > 0} {
            error "[llength $bare] clock nets have no parasitics, such as [lrange $bare 0 2]"
        }
    }

    # SINKS
    # Flip-flops and clock gates clock on CLK, the SRAM macros on their port
    # and BIST clock pins.
    set sinks {}
    foreach pattern {*/CLK */A_CLK */B_CLK */A_BIST_CLK */B_BIST_CLK} {
        foreach pin [get_pins -quiet -hierarchical $pattern] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {![string match */CLK [get_full_name $pin]]} {
                set kind "SRAM clock pins"
            } elseif {[get_pins -quiet $cell/GCLK] ne ""} {
                set kind "clock gates"
            } else {
                set kind "flip-flops"
            }
            lappend sinks [list $pin $kind]
        }
    }
    if {[llength $sinks] == 0} {
        error "no clock pins found"
    }

    # PAD
    # Insertion counts from the input of the clock pad. The port's net holds
    # the bond pad, which the board model's driving cell charges, and that
    # delay is not part of the tree.
    set pads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock]]] {
        if {[get_property $pin direction] eq "input"
            && [get_property [get_cells -of_objects $pin] liberty_cell] ne "NULL"} {
            lappend pads $pin
        }
    }
    if {[llength $pads] != 1} {
        error "the port $clock reaches [llength $pads] timed pad pins, not one"
    }
    set pad [get_full_name [lindex $pads 0]]
    set pad_arrival [sink_insertion [lindex $pads 0] $clock]
    if {$pad_arrival eq ""} {
        error "no arrival of $clock at $pad"
    }

    # INSERTION AND SKEW
    set max_insertion [setting CLOCK_TREE_MAX_INSERTION_NS 3.5]
    set max_skew [setting CLOCK_TREE_MAX_SKEW_NS 0.6]
    puts [format "clock_tree: %s from the pad input %s (%.3f ns after the port) at corner %s, parasitics %s" \
              $clock $pad $pad_arrival $corner $parasitics]
    set table [open $out_dir/sinks_$corner.txt w]
    set measured {}
    set other 0
    foreach sink $sinks {
        lassign $sink pin kind
        set arrival [sink_insertion $pin $clock]
        if {$arrival eq ""} {
            incr other
            continue
        }
        set insertion [expr {$arrival - $pad_arrival}]
        lappend measured [list $insertion [get_full_name $pin] $kind]
        puts $table [format "%.4f %s" $insertion [get_full_name $pin]]
    }
    close $table
    if {[llength $measured] == 0} {
        error "no sink of $clock has an arrival at $corner"
    }

    set measured [lsort -real -index 0 $measured]
    foreach kind {"flip-flops" "clock gates" "SRAM clock pins"} {
        set group [lsearch -all -inline -exact -index 2 $measured $kind]
        if {[llength $group] > 0} {
            puts [format "clock_tree %s %s: %d, %.3f to %.3f ns" $corner $kind [llength $group] \
                      [lindex $group 0 0] [lindex $group end 0]]
        }
    }
    lassign [lindex $measured 0] earliest earliest_pin
    lassign [lindex $measured end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set failed 0

    set verdict [expr {$latest <= $max_insertion ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "clock_tree %s insertion: %.3f to %.3f ns over %d sinks (%d clock pins on other clocks), latest at %s, limit %.3f ns: %s" \
              $corner $earliest $latest [llength $measured] $other $latest_pin $max_insertion $verdict]

    set verdict [expr {$skew <= $max_skew ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "clock_tree %s skew: %.3f ns, earliest at %s, limit %.3f ns: %s" \
              $corner $skew $earliest_pin $max_skew $verdict]
    if {$failed} {
        exit 1
    }
} message]} {
    puts "clock_tree: ERROR $message"
    exit 1
}
