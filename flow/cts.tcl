source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRUNK PATH
# From the core side of the clock pad north to the middle of channel 1-2,
# then east to the core's centre line
set pad [[$block findInst u_pad_clk] findITerm p2c]
set source_net [$pad getNet]
set pad_box [[$block findInst u_pad_clk] getBBox]
set start_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
set start_y [expr {[$pad_box yMax] / double($dbu)}]

set row_1_top 0
set row_2_bottom 1e9
foreach name $::env(MACRO_ROW_1) {
    set row_1_top [expr {max($row_1_top, [[[$block findInst $name] getBBox] yMax] / double($dbu))}]
}
foreach name $::env(MACRO_ROW_2) {
    set row_2_bottom [expr {min($row_2_bottom, [[[$block findInst $name] getBBox] yMin] / double($dbu))}]
}
set channel_y [expr {($row_1_top + $row_2_bottom) / 2.0}]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

set spacing $::env(CTS_TRUNK_SPACING)
set points {}
set length_north [expr {$channel_y - $start_y}]
set length_east [expr {$centre_x - $start_x}]
set total [expr {$length_north + $length_east}]
set count [expr {int(ceil($total / $spacing))}]
for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$total * $i / $count}]
    if {$along <= $length_north} {
        lappend points [list $start_x [expr {$start_y + $along}]]
    } else {
        lappend points [list [expr {$start_x + $along - $length_north}] $channel_y]
    }
}

# TRUNK BUFFERS
# The sinks move from the pad's net to the net behind the last trunk buffer
set root_net [odb::dbNet_create $block clk_tree_root]
foreach iterm [$source_net getITerms] {
    if {$iterm ne $pad && [$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $root_net
    }
}
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_CELL)]
set input_net $source_net
set trunk_nets [list $source_net]
set index 0
foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block $trunk_master "clk_trunk_buffer_$index"]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    if {$index == [llength $points] - 1} {
        set output_net $root_net
    } else {
        set output_net [odb::dbNet_create $block "clk_trunk_net_$index"]
        lappend trunk_nets $output_net
    }
    [$buffer findITerm X] connect $output_net
    set input_net $output_net
    incr index
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_trunk_buffer_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# The trunk is routed at twice the width and spacing on Metal3 and Metal4
create_ndr -name clock_trunk -width {Metal3 *2 Metal4 *2} -spacing {Metal3 *2 Metal4 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# CLOCK TREE
# The tree builder starts at the pad and keeps the trunk, so that it balances
# the branches behind the clock gates and the SPI clock mux with the rest.
# Naming the trunk's end and the gated nets instead left every gated branch a
# full gate delay and subtree late. The kit's fanout limit of 8 binds the
# tree, so leaf clusters hold at most 8 sinks. The tree's inner levels are
# built of CTS_TREE_BUF alone: left to choose from CTS_BUF_LIST, the tree
# builder put the weakest buffer on long inner wires, at about 0.2 ns a
# level, and the tree padded every other branch to the latest.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] clock_gates.tcl]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_TRUNK_CELL) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) -tree_buf $::env(CTS_TREE_BUF)

# SPI CLOCK BRANCH
# Behind the SPI clock mux the tree builder pads the branch with chains of
# single-fanout buffers, up to eight levels for about 60 registers in the
# north strip, so that in the test modes, where the mux passes clk, the SPI
# registers come over 1.2 ns after the other registers on port paths. Below
# the first buffer after the mux, each buffer whose output drives one other
# buffer alone is taken out.
proc collapse_chains {net} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL"} {
                continue
            }
            set output_net [$output getNet]
            set loads {}
            foreach load [$output_net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
            if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set load [lindex $loads 0]
                $load disconnect
                $load connect $net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output_net
                incr removed
                set again 1
                break
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"} {
            incr removed [collapse_chains [$output getNet]]
        }
    }
    return $removed
}
set spi_branch [[[$block findInst $::env(SPI_CLOCK_MUX)] findITerm X] getNet]
set spi_removed 0
foreach iterm [$spi_branch getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"} {
        incr spi_removed [collapse_chains [$output getNet]]
    }
}
puts "spi clock branch: $spi_removed chained buffers taken out"
detailed_placement

# TIMING REPAIR, OPERATION AND SHIFT
# Port budgets follow the tree, so the constraints are read again now that
# the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/cts_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 3 > $reports/cts_hold_slow.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_clock_latency -digits 3
report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_design_area

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
