source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Flip-flops count as their scan twins, so the utilization holds for the
# scan-inserted netlist.
array set scan_twin $::env(SCAN_FLOP_MAP)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover]} {
        continue
    }
    if {[info exists scan_twin([$master getName])]} {
        set master [[ord::get_db] findMaster $scan_twin([$master getName])]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# CORE AND DIE
# The core and die are the figures fixed at RTL freeze, which the
# specification derives from the netlist's area at 53% utilization. The flow
# no longer derives them on each run, since a small move of the cell area
# moved the core by a site column. The core corner lies on the site and row
# grid at the depth of the pad ring.
set site_width 0.48
set row_height 3.78
lassign $::env(CORE_AREA) core_x core_y core_x2 core_y2
lassign $::env(DIE_AREA) die_x die_y die_width die_height
set core_width [expr {$core_x2 - $core_x}]
set core_height [expr {$core_y2 - $core_y}]
set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + $::env(IO_CORE_MARGIN)}]
foreach {value step what} [list $core_x $site_width "core x" $core_y $row_height "core y" \
                               $core_width $site_width "core width" $core_height $row_height "core height"] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "floorplan: $what $value um is off the $step um grid"
    }
}
if {$core_x < $ring_depth || $core_y < $ring_depth || $die_width - $core_x2 < $ring_depth
    || $die_height - $core_y2 < $ring_depth || $die_x != 0 || $die_y != 0} {
    error "floorplan: the core leaves less than the pad ring's $ring_depth um to the die edge"
}
if {$core_width < $::env(MACRO_ROW_WIDTH_MIN)} {
    error "floorplan: core $core_width um is narrower than the widest macro row"
}

initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ROUTING TRACKS
# Metal1 to Metal5 on the cells' grid in both directions
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SUPPLY NETS
# The pads join their ring segments to these nets by abutment
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# PAD RING
set io_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

place_pads -row IO_SOUTH $::env(IO_SOUTH_PINS)
place_pads -row IO_EAST $::env(IO_EAST_PINS)
place_pads -row IO_NORTH $::env(IO_NORTH_PINS)
place_pads -row IO_WEST $::env(IO_WEST_PINS)
place_corners sg13g2_Corner

# Supply pads may not abut one another, so every gap gets a filler
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
    place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
set signal_and_supply_pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend signal_and_supply_pads [$inst getName]
    }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] $signal_and_supply_pads

# Signal ports go on Metal5 of their bond pads, which carry every metal from
# Metal2 up, so that no signal terminal lies above the top signal layer.
# Supply ports stay on TopMetal2 with the grid.
set top_signal_layer [[$block getTech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $top_signal_layer {*}$rect
        }
    }
}
remove_io_rows

write_db $::env(RESULTS_DIR)/floorplan.odb
