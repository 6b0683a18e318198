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

proc sink_insertion {pin clock corner} {
    set problem [with_output_to_variable text [list report_arrival $pin -scene $corner -digits 5]]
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
    # DATABASE
    if {[setting CLOCK_TREE_DB ""] ne ""} {
        read_db [need_file $::env(CLOCK_TREE_DB)]
    } else {
        foreach lef [concat [setting TECH_LEF ""] [setting SC_LEF ""] [setting ADDITIONAL_LEFS ""]] {
            read_lef [need_file $lef]
        }
        read_def [need_file [setting CLOCK_TREE_DEF build/drs_chip/final.def]]
    }

    # CORNERS
    set corners {slow fast}
    define_corners {*}$corners
    foreach corner $corners {
        set libs [setting [string toupper $corner]_LIB_FILES ""]
        if {$libs eq ""} {
            error "[string toupper $corner]_LIB_FILES is not set"
        }
        foreach lib $libs {
            read_liberty -corner $corner [need_file $lib]
        }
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
        foreach corner $corners {
            read_spef -corner $corner [need_file [setting CLOCK_TREE_SPEF_[string toupper $corner] $spef]]
        }
        set parasitics "SPEF $spef"
    } elseif {[setting RCX_RULES ""] ne "" && [[ord::get_db_block] designIsRouted 0]} {
        extract_parasitics -ext_model_file [need_file $::env(RCX_RULES)]
        write_spef $out_dir/extracted.spef
        foreach corner $corners {
            read_spef -corner $corner $out_dir/extracted.spef
        }
        set parasitics "extracted from the routing"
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
            if {[get_property $pin direction] eq "input"} {
                lappend sinks $pin
            }
        }
    }
    if {[llength $sinks] == 0} {
        error "no clock pins found"
    }

    # INSERTION AND SKEW
    set max_insertion [setting CLOCK_TREE_MAX_INSERTION_NS 3.5]
    set max_skew [setting CLOCK_TREE_MAX_SKEW_NS 0.6]
    set failed 0
    puts "clock_tree: $clock from its port, parasitics $parasitics"
    foreach corner $corners {
        set table [open $out_dir/sinks_$corner.txt w]
        set measured {}
        set other 0
        foreach pin $sinks {
            set insertion [sink_insertion $pin $clock $corner]
            if {$insertion eq ""} {
                incr other
                continue
            }
            lappend measured [list $insertion [get_full_name $pin]]
            puts $table [format "%.4f %s" $insertion [get_full_name $pin]]
        }
        close $table
        if {[llength $measured] == 0} {
            error "no sink of $clock has an arrival at $corner"
        }

        set measured [lsort -real -index 0 $measured]
        lassign [lindex $measured 0] earliest earliest_pin
        lassign [lindex $measured end] latest latest_pin
        set skew [expr {$latest - $earliest}]
        set count [llength $measured]

        set verdict [expr {$latest <= $max_insertion ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        puts [format "clock_tree %s insertion: %.3f ns at %s over %d sinks (%d clock pins on other clocks), limit %.3f ns: %s" \
                  $corner $latest $latest_pin $count $other $max_insertion $verdict]

        set verdict [expr {$skew <= $max_skew ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        puts [format "clock_tree %s skew: %.3f ns (%.3f ns at %s to %.3f ns), limit %.3f ns: %s" \
                  $corner $skew $earliest $earliest_pin $latest $max_skew $verdict]
    }
    if {$failed} {
        exit 1
    }
} message]} {
    puts "clock_tree: ERROR $message"
    exit 1
}
