source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The patch's lists: eco_disconnect, eco_removed_cells, eco_cells,
# eco_connections, eco_new_flops and eco_clocks
source $::env(ECO_PATCH)

# The database keeps the brackets of a name escaped, as the netlist's
# escaped identifiers bring them, so that extraction and timing see one name
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "patch: no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [odb_name $name]]
    if {$net eq "NULL"} {
        set net [$::block findNet $name]
    }
    return $net
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: no pin $name/$pin"
    }
    return $iterm
}

proc net_named {name} {
    set net [find_net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [odb_name $name]]
    }
    return $net
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

# Every net that carries the same signal as root through the layout's own
# buffers, each with the centre of its driver. New buffers are left out, so
# that no pin is given the output of a buffer that it feeds.
proc buffered_copies {root} {
    set copies [list]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        set driver [driver_of $net]
        set centre [expr {$driver eq "NULL" ? {} : [inst_centre [$driver getInst]]}]
        lappend copies [list $net $centre $depth]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
                && ![dict exists $::new_cells [$inst getName]]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $copies
}

# The copy that comes soonest to a point, among those under the fanout limit
# (else among all). A copy counts COPY_BUFFER_NS for each buffer between it
# and the root and COPY_WIRE_NS_PER_UM for the distance from its driver: a
# signal that the repair stage chained through dozens of buffers, such as a
# synchronous reset, is otherwise taken late from its last buffer.
set COPY_BUFFER_NS 0.05
set COPY_WIRE_NS_PER_UM 0.001
proc nearest_copy {copies point {limit 8}} {
    set micron [$::block getDbUnitsPerMicron]
    set best NULL
    set best_cost 0
    foreach pass {limited any} {
        foreach copy $copies {
            lassign $copy net centre depth
            if {$centre eq "" || ($pass eq "limited" && [load_count $net] >= $limit)} {
                continue
            }
            set distance [expr {double(abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1])) / $micron}]
            set cost [expr {$depth * $::COPY_BUFFER_NS + $distance * $::COPY_WIRE_NS_PER_UM}]
            if {$best eq "NULL" || $cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        if {$best ne "NULL"} {
            return $best
        }
    }
    return [lindex $copies 0 0]
}

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set touched_nets [dict create]

# OLD CONES
# The changed pins leave their nets, and the cells that then drive nothing
# go, as the patch lists them
foreach item $eco_disconnect {
    lassign $item name pin
    set iterm [find_iterm $name $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] 1
    }
    $iterm disconnect
}
set removed 0
foreach name $eco_removed_cells {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal] && [load_count $net] > 0} {
            set loads [list]
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
            error "patch: $name still drives [$net getName] ($loads)"
        }
        dict set touched_nets [$net getName] 1
    }
    # an isolation buffer of an earlier ECO is kept from resizing, and is
    # released here once its loads have gone
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}
puts "patch: [llength $eco_disconnect] pins taken off their cones, $removed cells removed"

# NEW CELLS
foreach item $eco_cells {
    lassign $item name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "patch: no master $master_name"
    }
    odb::dbInst_create $block $master [odb_name $name]
}

# Wires between new cells first; the pins that join existing signals are
# connected once the new cells have their places
set new_cells [dict create]
foreach item $eco_cells {
    dict set new_cells [odb_name [lindex $item 0]] 1
}
set anchors [dict create]
set links [dict create]
proc add_anchor {name point} {
    dict lappend ::anchors $name $point
}
set root_pins [list]
foreach item $eco_connections {
    lassign $item name pin kind value
    if {$kind eq "new"} {
        set net [net_named $value]
        [find_iterm $name $pin] connect $net
        dict set touched_nets [$net getName] 1
    } else {
        lappend root_pins $item
        set root [find_net $value]
        if {$root eq "NULL"} {
            error "patch: no net $value for $name/$pin"
        }
        [find_iterm $name $pin] connect $root
    }
}

# Each new cell sits at the mean of the existing cells that it joins and of
# its new neighbours, found by a few rounds of averaging
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set members [list]
    set fixed [list]
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[dict exists $new_cells $inst_name]} {
            lappend members $inst_name
        } else {
            lappend fixed [inst_centre [$iterm getInst]]
        }
    }
    foreach member $members {
        foreach point $fixed {
            add_anchor $member $point
        }
        foreach other $members {
            if {$other ne $member} {
                dict lappend links $member $other
            }
        }
    }
}
set all_x 0
set all_y 0
set all_count 0
dict for {name points} $anchors {
    foreach point $points {
        incr all_x [lindex $point 0]
        incr all_y [lindex $point 1]
        incr all_count
    }
}
set centre [list [expr {$all_x / max($all_count, 1)}] [expr {$all_y / max($all_count, 1)}]]
set place [dict create]
foreach name [dict keys $new_cells] {
    dict set place $name $centre
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach name [dict keys $new_cells] {
        set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
        if {[dict exists $links $name]} {
            foreach other [dict get $links $name] {
                lappend points [dict get $place $other]
            }
        }
        if {[llength $points] == 0} {
            dict set next $name [dict get $place $name]
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set next $name [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
    set place $next
}

# PLACEMENT
# Every start cell is locked. The placer spreads the new cells from their
# mean places over the free sites, pulled by their own nets, and the
# legaliser puts them on rows.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name]} {
        lassign [dict get $place $name] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_placement -density $::env(PLACE_DENSITY) -skip_initial_place -skip_io
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# EXISTING SIGNALS
# A pin that reads an existing signal takes its nearest buffered copy that
# has room under the fanout limit, where every new pin of that signal lies
# within ECO_ISOLATION_DISTANCE of its copy's driver. Otherwise all of them
# hang on an isolation buffer of their own, placed at the signal's root and
# fed from it, so that the existing nets see one more input pin and not the
# new wires, and the new pins get the signal at its earliest. Taking far pins
# from the nearest copy had loaded a weak gate of the base with new wires
# across the core and put the new logic at the end of a chain of repair
# buffers, over a nanosecond late.
set isolation_master [$db findMaster $::env(ECO_ISOLATION_BUFFER)]
set isolation_reach [expr {$::env(ECO_ISOLATION_DISTANCE) * $micron}]
set loads_of [dict create]
foreach item $root_pins {
    lassign $item name pin kind value
    set iterm [find_iterm $name $pin]
    $iterm disconnect
    dict lappend loads_of $value $iterm
}
set isolated 0
dict for {value iterms} $loads_of {
    set root [find_net $value]
    if {$root eq "NULL"} {
        error "patch: no net $value"
    }
    set copies [buffered_copies $root]
    set nearest [list]
    set reach 0
    foreach iterm $iterms {
        set point [inst_centre [$iterm getInst]]
        set net [nearest_copy $copies $point]
        lappend nearest $net
        lassign [inst_centre [[driver_of $net] getInst]] driver_x driver_y
        set reach [expr {max($reach, abs([lindex $point 0] - $driver_x) + abs([lindex $point 1] - $driver_y))}]
    }
    if {$reach <= $isolation_reach} {
        foreach iterm $iterms net $nearest {
            $iterm connect $net
            dict set touched_nets [$net getName] 1
        }
        continue
    }
    set buffer_name $::env(ECO_PREFIX)isolation_$isolated
    set buffer [odb::dbInst_create $block $isolation_master $buffer_name]
    dict set new_cells $buffer_name 1
    set output [odb::dbNet_create $block ${buffer_name}_net]
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $output
    foreach iterm $iterms {
        $iterm connect $output
    }
    lassign [inst_centre [[driver_of $root] getInst]] x y
    $buffer setLocation [expr {$x - [$isolation_master getWidth] / 2}] [expr {$y - [$isolation_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    # the timing ECO stage's repair would size it down to the least buffer
    # that meets the slew limit, which is a nanosecond slower here
    $buffer setDoNotTouch 1
    dict set touched_nets [$root getName] 1
    dict set touched_nets [$output getName] 1
    incr isolated
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "patch: $isolated isolation buffers"

# CLOCKS OF THE NEW REGISTERS
# Each joins the nearest leaf net of its own clock with room under the
# fanout limit
foreach item $eco_clocks {
    lassign $item name source nets
    set copies [list]
    foreach net_name $nets {
        set net [find_net $net_name]
        lappend copies [list $net [inst_centre [[driver_of $net] getInst]] 0]
    }
    set net [nearest_copy $copies [inst_centre [find_inst $name]]]
    [find_iterm $name CLK] connect $net
    dict set touched_nets [$net getName] 1
    puts "patch: $name clocked by [$net getName] ([load_count $net] sinks)"
}

# SCAN CHAINS
# Chains run from scan_in pads through SCD pins, with buffers and delay cells
# between. Each new register goes after the nearest register of the same clock
# in a chain that has room, so the chains stay within one register of each
# other.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL" || [regexp {^u_pad_scan_in_} [$inst getName]]} {
            return $inst
        }
        set next NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return NULL
}

proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [$inst getName]
        }
    }
    return NULL
}

set next_in_chain [dict create]
set scan_flops [list]
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [dict exists $new_cells [$inst getName]]} {
        continue
    }
    lappend scan_flops $inst
    set source [scan_source $scd]
    if {$source eq "NULL"} {
        error "patch: no scan source for [$inst getName]"
    }
    dict set next_in_chain [$source getName] $inst
}
set chain_of [dict create]
set chain_length [dict create]
foreach chain {0 1 2 3} {
    set name u_pad_scan_in_$chain
    set length 0
    while {[dict exists $next_in_chain $name]} {
        set name [[dict get $next_in_chain $name] getName]
        dict set chain_of $name $chain
        incr length
    }
    dict set chain_length $chain $length
}
if {[dict size $chain_of] != [llength $scan_flops]} {
    error "patch: [dict size $chain_of] of [llength $scan_flops] scan registers are on the four chains"
}
set total [expr {[tcl::mathop::+ {*}[dict values $chain_length]] + [llength $eco_new_flops]}]
set quota [dict create]
foreach chain {0 1 2 3} {
    set target [expr {$total / 4 + ($chain < $total % 4 ? 1 : 0)}]
    dict set quota $chain [expr {$target - [dict get $chain_length $chain]}]
}
puts "patch: chain lengths [dict values $chain_length], new registers a chain [dict values $quota]"

set root_of [dict create]
foreach inst $scan_flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_name [$clock_net getName]
    if {![dict exists $root_of $clock_name]} {
        dict set root_of $clock_name [clock_root $clock_net]
    }
}
set scan_enable_copies [buffered_copies [[[find_inst u_pad_scan_en] findITerm p2c] getNet]]
foreach new_flop $eco_new_flops {
    set inst [find_inst $new_flop]
    set name [$inst getName]
    set point [inst_centre $inst]
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set best NULL
    set best_distance 0
    foreach candidate $scan_flops {
        set chain [dict get $chain_of [$candidate getName]]
        if {[dict get $quota $chain] <= 0 || ![dict exists $next_in_chain [$candidate getName]]
            || [dict get $root_of [[[$candidate findITerm CLK] getNet] getName]] ne $root} {
            continue
        }
        set centre [inst_centre $candidate]
        set distance [expr {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1])}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "patch: no chain has room for $name"
    }
    set chain [dict get $chain_of [$best getName]]
    dict set quota $chain [expr {[dict get $quota $chain] - 1}]
    set successor_scd NULL
    if {[dict exists $next_in_chain [$best getName]]} {
        set successor_scd [[dict get $next_in_chain [$best getName]] findITerm SCD]
    }
    set output [[$inst findITerm Q] getNet]
    if {$successor_scd ne "NULL"} {
        set link [$successor_scd getNet]
        $successor_scd disconnect
        $successor_scd connect $output
        [$inst findITerm SCD] connect $link
        dict set next_in_chain $name [dict get $next_in_chain [$best getName]]
    } else {
        # the chain's last register drives the scan_out pad through buffers
        error "patch: $name would end chain $chain"
    }
    dict set next_in_chain [$best getName] $inst
    dict set touched_nets [$link getName] 1
    dict set touched_nets [$output getName] 1
    dict set chain_of $name $chain
    lappend scan_flops $inst
    dict set root_of [[[$inst findITerm CLK] getNet] getName] $root
    set enable [nearest_copy $scan_enable_copies $point]
    [$inst findITerm SCE] connect $enable
    dict set touched_nets [$enable getName] 1
    puts "patch: $name on chain $chain after [$best getName]"
}

# WIRES OF CHANGED NETS
global_connect
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr moved
        puts "patch: start cell $name moved"
    }
}
puts "patch: [dict size $new_cells] new cells, $moved start cells moved, $rerouted nets rerouted"
if {$moved} {
    error "patch: start cells moved"
}
global_route -end_incremental -congestion_report_file $reports/patch_congestion.rpt
repair_antennas -ratio_margin 30

# FILLERS AND ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $reports/patch_drc.rpt -droute_end_iter 64
check_placement -verbose
check_antennas

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/route.spef
read_spef $::env(RESULTS_DIR)/route.spef
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/patch_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/patch_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
write_verilog $::env(RESULTS_DIR)/route.v
