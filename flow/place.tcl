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
# the SPI slave with the SPI clock mux in the north strip under the SPI pads.
# The regions only hold these units; other cells may share them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_1_top 0
set row_2_bottom 1e12
foreach name $::env(MACRO_ROW_1) {
    set row_1_top [expr {max($row_1_top, [[[$block findInst $name] getBBox] yMax])}]
}
foreach name $::env(MACRO_ROW_2) {
    set row_2_bottom [expr {min($row_2_bottom, [[[$block findInst $name] getBBox] yMin])}]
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

# NORTH PAD STRIP
# The rows above the north macro row run under the north signal pads. Each
# of these pads gets its first cell in the strip's top row, under its core
# pin and fixed: a buffer behind each input pad, which drives the pad's loads,
# and a buffer before each output pad, which the pad's driver drives. The
# pad nets are then a straight drop of about 50 um.
set row_4_top 0
foreach name $::env(MACRO_ROW_4) {
    set row_4_top [expr {max($row_4_top, [[[$block findInst $name] getBBox] yMax])}]
}

# The site nearest a pad pin, for a cell of the given width, among the rows
# whose bottom lies at or above from_y: the strip's rows for the north pads
proc pad_site {pin_x pin_y width from_y} {
    global block
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $from_y} {
            continue
        }
        set site [[$row getSite] getWidth]
        set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        set y [expr {$pin_y > [$box yMax] ? [$box yMax] : ($pin_y < [$box yMin] ? [$box yMin] : $pin_y)}]
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x [$box yMin] [$row getOrient]]
        }
    }
    if {$best eq ""} {
        error "place: no row at or above [expr {$from_y / 1000.0}] um"
    }
    return [lrange $best 1 end]
}

proc pad_buffer {pad pin cell name from_y} {
    global block dbu
    set iterm [[$block findInst $pad] findITerm $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [pad_site $pin_x $pin_y [[[ord::get_db] findMaster $cell] getWidth] $from_y] x y orient
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$pin eq "p2c"} {
        # After the pad's output: the buffer drives all the pad's loads
        insert_buffer -net [[$iterm getNet] getName] -buffer_cell $cell \
                        -buffer_name $name -net_name ${name}_in -location $location
    } else {
        # Before the pad's input: the buffer drives the pad alone
        insert_buffer -load_pins [list $pad/$pin] -buffer_cell $cell \
                        -buffer_name $name -net_name ${name}_out -location $location
    }
    # The buffer is the other cell on the pad's net
    set inst NULL
    foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] ne [$iterm getInst]} {
            set inst [$other getInst]
        }
    }
    if {$inst eq "NULL" || [llength [[$iterm getNet] getITerms]] != 2} {
        error "place: $pad/$pin is not joined to one buffer"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[$iterm getNet] getName]]
    puts [format "pad buffer: %s at %.2f %.2f under %s/%s (%.2f %.2f)" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pad $pin \
        [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    return $inst
}

foreach pad $::env(STRIP_INPUT_PADS) {
    pad_buffer $pad p2c $::env(STRIP_INPUT_CELL) [string map {u_pad_ {}} $pad]_pad_buffer $row_4_top
}
foreach pad $::env(STRIP_OUTPUT_PADS) {
    pad_buffer $pad c2p $::env(STRIP_OUTPUT_CELL) [string map {u_pad_ {}} $pad]_pad_driver $row_4_top
}

# RESET PAD
# rst_n, the chip's asynchronous reset, gets the same strong buffer at its
# pad on the south edge, in the nearest row
foreach pad $::env(RESET_INPUT_PADS) {
    pad_buffer $pad p2c $::env(STRIP_INPUT_CELL) [string map {u_pad_ {}} $pad]_pad_buffer [$core yMin]
}

# The SPI region spans the strip between the spi_sclk and spi_mosi pads. It
# holds the SPI slave, the SPI clock mux, the spi_cs_n synchronizer and every
# load of the buffered spi_cs_n, which resets the SPI logic.
set spi_left [[[$block findInst u_pad_spi_sclk] getBBox] xMin]
set spi_right [[[$block findInst u_pad_spi_mosi] getBBox] xMax]
set spi_group [unit_region spi {u_core.u_spi_slave.* u_core.u_clock_reset.u_spi_clock_mux u_core.u_registers.u_cs_n_sync.*} \
    $spi_left [expr {$row_4_top + round($::env(MACRO_ROW_4_TOP_HALO) * $dbu)}] $spi_right [$core yMax]]
set select_net [[[$block findInst u_pad_spi_cs_n] findITerm p2c] getNet]
foreach iterm [$select_net getITerms] {
    if {[$iterm isInputSignal]} {
        set select_net [[[$iterm getInst] findITerm X] getNet]
    }
}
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
