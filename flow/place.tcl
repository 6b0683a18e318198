source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] scan.tcl]
set block [ord::get_db_block]

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# UNIT REGIONS
# The units that talk to the pads stay near them: capture at the west end of
# channel 1-2 beside the ADC lanes, output at its east end beside the bus, and
# the SPI slave with the SPI clock mux at the north-west end of channel 3-4
# under the SPI pads. The regions only hold these units; other cells may share
# them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_1_top 0
set row_2_bottom 1e12
set row_4_bottom 1e12
foreach name $::env(MACRO_ROW_1) {
    set row_1_top [expr {max($row_1_top, [[[$block findInst $name] getBBox] yMax])}]
}
foreach name $::env(MACRO_ROW_2) {
    set row_2_bottom [expr {min($row_2_bottom, [[[$block findInst $name] getBBox] yMin])}]
}
foreach name $::env(MACRO_ROW_4) {
    set row_4_bottom [expr {min($row_4_bottom, [[[$block findInst $name] getBBox] yMin])}]
}
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
set depth [expr {round($::env(PLACE_REGION_DEPTH) * $dbu)}]

proc unit_region {name patterns x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "region $name: $count cells"
    return $group
}

unit_region capture {u_core.u_capture.*} \
    [$core xMin] [expr {$row_1_top + $halo}] [expr {[$core xMin] + $depth}] [expr {$row_2_bottom - $halo}]
unit_region output {u_core.u_output.*} \
    [expr {[$core xMax] - $depth}] [expr {$row_1_top + $halo}] [$core xMax] [expr {$row_2_bottom - $halo}]

# SPI CHIP SELECT
# spi_cs_n resets the SPI logic asynchronously. Its pad stands over the north
# row, whose macros close Metal1 to Metal4 while Metal5 runs east and west
# only, so its wire reaches the core through the channel west of the row. The
# pad's weak output drives one large buffer at the top of that channel, and
# the buffer drives the SPI logic and the synchronizer at the channel's foot,
# on Metal4 and Metal5.
set select_pad [[$block findInst u_pad_spi_cs_n] findITerm p2c]
lassign [$select_pad getAvgXY] found pin_x pin_y
set buffer_width [[[ord::get_db] findMaster sg13g2_buf_16] getWidth]

# The buffer takes the site nearest the pad's pin among the rows beside the
# north row, since no wire crosses the row from north to south
set best {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $row_4_bottom} {
        continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {min(max($pin_x - $buffer_width / 2, [$box xMin]), [$box xMax] - $buffer_width)}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    set distance [expr {abs($x + $buffer_width / 2 - $pin_x) + abs([$box yMax] - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x [$box yMin] [$row getOrient]]
    }
}
lassign $best distance x y orient
set select_net [$select_pad getNet]
insert_buffer -net [$select_net getName] -buffer_cell sg13g2_buf_16 \
    -buffer_name spi_cs_n_pad_buffer -net_name spi_cs_n_pad \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
foreach iterm [[$select_pad getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set select_buffer [$iterm getInst]
    }
}
$select_buffer setOrient $orient
$select_buffer setLocation $x $y
$select_buffer setPlacementStatus FIRM
puts "spi_cs_n: [$select_buffer getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
set_dont_touch [get_cells [$select_buffer getName]]
foreach net [list [[$select_pad getNet] getName] [$select_net getName]] {
    set_dont_touch [get_nets $net]
    set_net_routing -layers Metal4-Metal5 $net
}

# The SPI region lies under the north row's west end, from the channel's
# foot eastwards. It also holds the synchronizer and every load of the
# buffered select.
set spi_depth [expr {round($::env(PLACE_SPI_DEPTH) * $dbu)}]
set spi_group [unit_region spi {u_core.u_spi_slave.* u_core.u_clock_reset.u_spi_clock_mux u_core.u_registers.u_cs_n_sync.*} \
    [$core xMin] [expr {$row_4_bottom - $halo - $spi_depth}] [expr {[$core xMin] + $depth}] [expr {$row_4_bottom - $halo}]]
foreach iterm [$select_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] eq "NULL"} {
        $spi_group addInst [$iterm getInst]
    }
}

# FIRST GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -skip_io

# SCAN CHAINS
scan_stitch

# TIMING-DRIVEN GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -skip_io -timing_driven -routability_driven \
    -skip_initial_place
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_tie_fanout -separation 20 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]
repair_tie_fanout -separation 20 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/place_hold.rpt
report_tns -digits 3 > $reports/place_summary.rpt
report_wns -digits 3 >> $reports/place_summary.rpt
report_worst_slack -max -digits 3 >> $reports/place_summary.rpt
report_worst_slack -min -digits 3 >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
write_verilog $::env(RESULTS_DIR)/place.v
