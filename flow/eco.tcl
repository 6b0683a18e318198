source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED WIRES
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_before.spef
read_spef $::env(RESULTS_DIR)/eco_before.spef
puts "before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/eco_before_electrical.rpt

# CELLS BEFORE
# Every cell keeps its place, resized ones too, and only new cells move
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental

# SRAM OUTPUTS
# Repair cannot size a macro. An SRAM output whose load comes within the
# margin of its limit drives a buffer at its pin instead, because sign-off's
# slow extraction reads 12% more wire than this one.
set cap_limit [expr {$::env(SRAM_OUTPUT_MAX_CAP) * (1.0 - $::env(ECO_CAP_MARGIN) / 100.0)}]
set sram_buffers 0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set problem [with_output_to_variable report [list report_net -digits 5 [$net getName]]]
        if {$problem ne "" || ![regexp {Total capacitance: (\S+)} $report -> range]} {
            error "eco: no load for [$net getName]: $problem$report"
        }
        set load [lindex [split $range -] end]
        if {$load > $cap_limit} {
            lassign [$iterm getAvgXY] found pin_x pin_y
            insert_buffer -net [$net getName] -buffer_cell $::env(ECO_SRAM_BUFFER) -buffer_name sram_output_buffer \
                -location [list [expr {double($pin_x) / $micron}] [expr {double($pin_y) / $micron}]]
            incr sram_buffers
        }
    }
}
puts "eco: $sram_buffers SRAM outputs buffered at their pins"

# The resizer keeps a resized cell's centre, which moves its origin, so every
# cell that was there before goes back to its own place
proc restore_places {block before} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            set location [lindex [dict get $before $name] 1]
            if {[$inst getLocation] ne $location} {
                $inst setLocation {*}$location
            }
        }
    }
}

# The cells of the start layout that a repair resized and that overlap
# another cell of the start layout at their place; new cells are legalized
# round them later
proc resized_misfits {block before} {
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
            lappend resized $inst
        }
    }
    set misfits {}
    foreach inst $resized {
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            if {$other eq $inst || ![dict exists $before [$other getName]]} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend misfits $inst
                puts "eco: [$inst getName] ([lindex [dict get $before [$inst getName]] 0] to [[$inst getMaster] getName]) overlaps [$other getName] at its place"
                break
            }
        }
    }
    return $misfits
}

set db [ord::get_db]
set held {}
for {set round 1} {1} {incr round} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    restore_places $block $before
    set misfits [resized_misfits $block $before]
    if {[llength $misfits] == 0} {
        break
    }
    if {$round == 3} {
        error "eco: resized cells still overlap after $round rounds of repair"
    }
    foreach inst $misfits {
        set old [lindex [dict get $before [$inst getName]] 0]
        $inst swapMaster [$db findMaster $old]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    restore_places $block $before
    puts "eco: round $round, [llength $misfits] resized cells take their old size back"
}
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# WIRES OF CHANGED CELLS
set changed_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed new, resized or moved cells, [dict size $changed_nets] nets rerouted"
global_route -end_incremental

# FILLERS AND ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64
check_placement -verbose

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
read_spef $::env(RESULTS_DIR)/eco.spef
puts "after the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/eco_electrical.rpt
report_design_area

write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def
write_verilog $::env(RESULTS_DIR)/eco.v
