source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set site_width 0.48
set row_height 3.78

# MACRO ROWS
# Every macro has its pins on the bottom edge in R0. Rows 1 and 3 are mirrored
# so that their pins face up into the channel above them, rows 2 and 4 face
# down into the channel below.
set row_orientation {1 MX 2 R0 3 MX 4 R0}
foreach row {1 2 3 4} {
    set row_width($row) [expr {$halo_x * ([llength $::env(MACRO_ROW_$row)] - 1)}]
    set row_height_max($row) 0.0
    foreach name $::env(MACRO_ROW_$row) {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            error "macro row $row: no macro named $name"
        }
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set row_width($row) [expr {$row_width($row) + $width}]
        set row_height_max($row) [expr {max($row_height_max($row), $height)}]
    }
}

# The south and north rows sit on the core edges, rows 2 and 3 back to back.
# What height is left goes to the two logic channels.
set free [expr {$core_top - $core_bottom - $row_height_max(1) - $row_height_max(2) \
                - $::env(MACRO_ROW_GAP) - $row_height_max(3) - $row_height_max(4)}]
set channel_south [expr {$free * $::env(MACRO_CHANNEL_SHARE)}]
set row_base(1) $core_bottom
set row_base(2) [expr {$core_bottom + $row_height_max(1) + $channel_south}]
set row_base(3) [expr {$row_base(2) + $row_height_max(2) + $::env(MACRO_ROW_GAP)}]
set row_base(4) [expr {$core_top - $row_height_max(4)}]
puts [format "macros: channel 1-2 %.1f um, channel 3-4 %.1f um high" $channel_south \
    [expr {$row_base(4) - $row_base(3) - $row_height_max(3)}]]

foreach row {1 2 3 4} {
    set x [expr {($core_left + $core_right - $row_width($row)) / 2.0}]
    foreach name $::env(MACRO_ROW_$row) {
        set inst [$block findInst $name]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

        # Mirrored rows align their top (pin) edges, the others their bottom edges
        set y $row_base($row)
        if {[dict get $row_orientation $row] eq "MX"} {
            set y [expr {$row_base($row) + $row_height_max($row) - $height}]
        }
        set x_grid [expr {round(($x - $core_left) / $site_width) * $site_width + $core_left}]
        set y_grid [expr {round(($y - $core_bottom) / $row_height) * $row_height + $core_bottom}]
        if {$row == 4} {
            set y_grid [expr {floor(($y - $core_bottom) / $row_height) * $row_height + $core_bottom}]
        }
        place_macro -macro_name $name -location [list $x_grid $y_grid] -orientation [dict get $row_orientation $row] -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + $halo_x}]
    }
}

# HALOS
# Rows are cut a halo's width around every macro, which also keeps the gaps
# between macros of one row and between rows 2 and 3 free of cells.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

write_db $::env(RESULTS_DIR)/macros.odb
