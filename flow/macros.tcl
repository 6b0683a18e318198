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

# The south row sits on the core edge. The north row stands under the north
# strip: its top edge lies the strip's height and its own top halo under the
# core edge, on the row grid. Rows 2 and 3 stand back to back, and what height
# is left goes to the two logic channels.
set strip_bottom [expr {$core_top - $::env(MACRO_ROW_4_STRIP)}]
set row_base(4) [expr {$strip_bottom - $::env(MACRO_ROW_4_TOP_HALO) - $row_height_max(4)}]
set row_base(4) [expr {floor(($row_base(4) - $core_bottom) / $row_height + 1e-9) * $row_height + $core_bottom}]
set free [expr {$row_base(4) - $core_bottom - $row_height_max(1) - $row_height_max(2) \
                - $::env(MACRO_ROW_GAP) - $row_height_max(3)}]
set channel_south [expr {$free * $::env(MACRO_CHANNEL_SHARE)}]
set row_base(1) $core_bottom
set row_base(2) [expr {$core_bottom + $row_height_max(1) + $channel_south}]
set row_base(3) [expr {$row_base(2) + $row_height_max(2) + $::env(MACRO_ROW_GAP)}]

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
            set y_grid $y
        }
        place_macro -macro_name $name -location [list $x_grid $y_grid] -orientation [dict get $row_orientation $row] -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + $halo_x}]
    }
}

# The channels and row 4's depth as placed on the grid
foreach row {1 2 3 4} {
    set row_top($row) 0.0
    set row_bottom($row) 1e12
    foreach name $::env(MACRO_ROW_$row) {
        set box [[$block findInst $name] getBBox]
        set row_top($row) [expr {max($row_top($row), [$box yMax] / double($dbu))}]
        set row_bottom($row) [expr {min($row_bottom($row), [$box yMin] / double($dbu))}]
    }
}
puts [format "macros: channel 1-2 %.2f um, channel 3-4 %.2f um high; row 4's top %.2f um under the core edge" \
    [expr {$row_bottom(2) - $row_top(1)}] [expr {$row_bottom(4) - $row_top(3)}] [expr {$core_top - $row_top(4)}]]

# HALOS
# Rows are cut a halo's width around every macro, which also keeps the gaps
# between macros of one row and between rows 2 and 3 free of cells.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# NORTH STRIP
# Row 4's top edge carries no pins. The rows above its top halo, which the
# cut took off over the row and its side halos, run again across the whole
# core width.
set strip_from [expr {round(($row_top(4) + $::env(MACRO_ROW_4_TOP_HALO)) * $dbu)}]
set strip_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $strip_from} {
        dict set strip_rows [$box yMin] [list [$row getSite] [$row getOrient]]
        odb::dbRow_destroy $row
    }
}
set x_left [$core xMin]
set count 0
foreach y [lsort -integer [dict keys $strip_rows]] {
    lassign [dict get $strip_rows $y] site orient
    set sites [expr {([$core xMax] - $x_left) / [$site getWidth]}]
    odb::dbRow_create $block STRIP_ROW_$count $site $x_left $y $orient HORIZONTAL $sites [$site getWidth]
    incr count
}
set strip_height [expr {$count * $row_height}]
puts [format "macros: north strip of %d rows, %.2f um" $count $strip_height]
if {$strip_height < $::env(MACRO_ROW_4_STRIP) - 1e-6} {
    error "macros: the north strip is $strip_height um, under $::env(MACRO_ROW_4_STRIP) um"
}

write_db $::env(RESULTS_DIR)/macros.odb
