source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_connect

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set width $::env(PDN_STRAP_WIDTH)
set feed_width $::env(PDN_FEED_STRAP_WIDTH)
set pitch $::env(PDN_STRAP_PITCH)

# Centres of the supply pads along their edge, VDD and VSS of each pair
proc pad_centres {names axis} {
    set centres {}
    foreach name $names {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        if {$axis eq "x"} {
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } else {
            lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    return $centres
}

# Strap pairs as {VDD centre, VSS centre, width}: a wide one on each pair of
# supply pads, then narrower ones in every gap between straps and the core
# edges, the feed pairs' own gaps included, no further apart than the pitch
proc strap_pairs {feeds low high feed_width width pitch spacing} {
    set all [lmap pair $feeds {concat $pair $feed_width}]
    set taken [list [list $low $low]]
    foreach pair $feeds {
        foreach centre $pair {
            lappend taken [list [expr {$centre - $feed_width / 2.0}] [expr {$centre + $feed_width / 2.0}]]
        }
    }
    lappend taken [list $high $high]
    set taken [lsort -real -index 0 $taken]
    for {set i 0} {$i < [llength $taken] - 1} {incr i} {
        set from [lindex $taken $i 1]
        set to [lindex $taken [expr {$i + 1}] 0]
        set extra [expr {int(ceil(($to - $from) / $pitch)) - 1}]
        for {set k 1} {$k <= $extra} {incr k} {
            set vdd [expr {$from + $k * ($to - $from) / ($extra + 1) - ($spacing + $width) / 2.0}]
            lappend all [list $vdd [expr {$vdd + $spacing + $width}] $width]
        }
    }
    return [lsort -real -index 0 $all]
}

# Where pads on opposite edges stand nearly in line, only the first pair of
# the list gets straps; the other joins the ring alone.
proc feed_pairs {names axis width spacing} {
    set pairs {}
    foreach {vdd vss} [pad_centres $names $axis] {
        set clear 1
        foreach pair $pairs {
            foreach centre [list $vdd $vss] {
                foreach kept $pair {
                    if {abs($centre - $kept) < $width + $spacing} {
                        set clear 0
                    }
                }
            }
        }
        if {$clear} {
            lappend pairs [list $vdd $vss]
        }
    }
    return $pairs
}
set feeds_ns [feed_pairs $::env(PDN_FEED_PADS_NS) x $feed_width $::env(PDN_STRAP_SPACING)]
set feeds_ew [feed_pairs $::env(PDN_FEED_PADS_EW) y $feed_width $::env(PDN_STRAP_SPACING)]
set pairs_ns [strap_pairs $feeds_ns $core_left $core_right $feed_width $width $pitch $::env(PDN_STRAP_SPACING)]
set pairs_ew [strap_pairs $feeds_ew $core_bottom $core_top $feed_width $width $pitch $::env(PDN_STRAP_SPACING)]

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE

# VSS is the inner ring, VDD the outer one
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -starts_with GROUND \
    -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
    -core_offsets $::env(PDN_RING_OFFSET)

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# TopMetal1 runs north-south on the lines of the south and north supply pads.
# pdngen takes a strap's offset at its centre line.
foreach pair $pairs_ns {
    lassign $pair vdd vss strap
    add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap -number_of_straps 1 -starts_with POWER \
        -offset [format %.2f [expr {$vdd - $core_left}]] -spacing [format %.2f [expr {$vss - $vdd - $strap}]] \
        -pitch [expr {$core_right - $core_left}] -extend_to_core_ring
}

# TopMetal2 runs east-west on the lines of the west and east supply pads
foreach pair $pairs_ew {
    lassign $pair vdd vss strap
    add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap -number_of_straps 1 -starts_with POWER \
        -offset [format %.2f [expr {$vdd - $core_bottom}]] -spacing [format %.2f [expr {$vss - $vdd - $strap}]] \
        -pitch [expr {$core_top - $core_bottom}] -extend_to_core_ring
}

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $::env(PDN_RAIL_VIA_COLUMNS)
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps cross every SRAM and reach its Metal4 supply pins, and the
# TopMetal1 straps above feed them.
set sram_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -macro -name sram_grid -cells [lsort -unique $sram_masters] -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(PDN_SRAM_STRAP_WIDTH) \
    -pitch $::env(PDN_SRAM_STRAP_PITCH) -offset [expr {$::env(PDN_SRAM_STRAP_PITCH) / 2.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# PAD FEEDS
# The ring is joined to the supply pads alone, by wires as wide as a strap on
# the pad's centre line. pdngen would join it to the
# supply rails of every pad cell, and on the south and north edges not at all.
# VDD, the outer ring, is reached on TopMetal2 from the TopMetal2 rail that
# only the VDD pad has. VSS, the inner ring, is reached from the pad's
# TopMetal1 rail, crossing the VDD ring on the other layer.
set tech [[ord::get_db] getTech]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set cut [$tech findLayer TopVia2]
set ring_width $::env(PDN_RING_WIDTH)
set ring_inner [expr {$::env(PDN_RING_OFFSET)}]
set ring_outer [expr {$::env(PDN_RING_OFFSET) + $ring_width + $::env(PDN_RING_SPACING)}]
set via_count 0

# A TopMetal1 to TopMetal2 via array filling a box, in microns, with every
# edge on the manufacturing grid
proc feed_via {net x1 y1 x2 y2} {
    global block dbu topmetal1 topmetal2 cut via_count
    set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
    set size [expr {round(0.9 * $dbu)}]
    set step [expr {round((0.9 + 1.06) * $dbu)}]
    set enclosure [expr {round(0.5 * $dbu)}]
    set half_x [expr {round(($x2 - $x1) * $dbu / 2 / $grid) * $grid}]
    set half_y [expr {round(($y2 - $y1) * $dbu / 2 / $grid) * $grid}]
    set columns [expr {(2 * $half_x - 2 * $enclosure - $size) / $step + 1}]
    set rows [expr {(2 * $half_y - 2 * $enclosure - $size) / $step + 1}]
    set via [odb::dbVia_create $block "feed_via_[incr via_count]"]
    odb::dbBox_create $via $topmetal1 -$half_x -$half_y $half_x $half_y
    odb::dbBox_create $via $topmetal2 -$half_x -$half_y $half_x $half_y
    set start_x [expr {-(($columns - 1) * $step + $size) / 2 / $grid * $grid}]
    set start_y [expr {-(($rows - 1) * $step + $size) / 2 / $grid * $grid}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set cx [expr {$start_x + $column * $step}]
            set cy [expr {$start_y + $row * $step}]
            odb::dbBox_create $via $cut $cx $cy [expr {$cx + $size}] [expr {$cy + $size}]
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    set x [expr {round(($x1 + $x2) * $dbu / 2 / $grid) * $grid}]
    set y [expr {round(($y1 + $y2) * $dbu / 2 / $grid) * $grid}]
    odb::dbSBox_create $wire $via $x $y STRIPE
}

# What is left of the span from low to high outside the taken spans, in
# pieces wide enough for a via array
proc free_spans {low high taken} {
    set spans [list [list $low $high]]
    foreach cut $taken {
        lassign $cut from to
        set next {}
        foreach span $spans {
            lassign $span a b
            if {$to <= $a || $from >= $b} {
                lappend next $span
                continue
            }
            if {$from > $a} {
                lappend next [list $a $from]
            }
            if {$to < $b} {
                lappend next [list $to $b]
            }
        }
        set spans $next
    }
    return [lmap span $spans {expr {[lindex $span 1] - [lindex $span 0] >= 4.0 ? $span : [continue]}}]
}

proc feed_wire {net layer x1 y1 x2 y2} {
    global dbu
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
}

foreach name [concat $::env(PDN_FEED_PADS_NS) $::env(PDN_FEED_PADS_EW)] {
    set pad [$block findInst $name]
    set box [$pad getBBox]
    set px1 [expr {[$box xMin] / double($dbu)}]
    set py1 [expr {[$box yMin] / double($dbu)}]
    set px2 [expr {[$box xMax] / double($dbu)}]
    set py2 [expr {[$box yMax] / double($dbu)}]
    set is_vdd [string match *IOPadVdd [[$pad getMaster] getName]]
    set net [$block findNet [expr {$is_vdd ? "VDD" : "VSS"}]]

    # The pad's supply rail, 22 to 40 um (VDD) or 2 to 20 um (VSS) in from its
    # core side, and the ring segment of the same net beside it
    set rail_from [expr {$is_vdd ? 22.0 : 2.0}]
    set rail_to [expr {$is_vdd ? 38.5 : 20.0}]
    set ring_from [expr {$is_vdd ? $ring_outer : $ring_inner}]
    set ring_to [expr {$ring_from + $ring_width}]
    if {$py2 <= $core_bottom} {
        set edge south
    } elseif {$py1 >= $core_top} {
        set edge north
    } elseif {$px2 <= $core_left} {
        set edge west
    } else {
        set edge east
    }
    switch $edge {
        south {
            set x1 [expr {($px1 + $px2 - $feed_width) / 2}]; set x2 [expr {$x1 + $feed_width}]
            set rail [list [expr {$py2 - $rail_to}] [expr {$py2 - $rail_from}]]
            set ring [list [expr {$core_bottom - $ring_to}] [expr {$core_bottom - $ring_from}]]
        }
        north {
            set x1 [expr {($px1 + $px2 - $feed_width) / 2}]; set x2 [expr {$x1 + $feed_width}]
            set rail [list [expr {$py1 + $rail_from}] [expr {$py1 + $rail_to}]]
            set ring [list [expr {$core_top + $ring_from}] [expr {$core_top + $ring_to}]]
        }
        west {
            set y1 [expr {($py1 + $py2 - $feed_width) / 2}]; set y2 [expr {$y1 + $feed_width}]
            set rail [list [expr {$px2 - $rail_to}] [expr {$px2 - $rail_from}]]
            set ring [list [expr {$core_left - $ring_to}] [expr {$core_left - $ring_from}]]
        }
        east {
            set y1 [expr {($py1 + $py2 - $feed_width) / 2}]; set y2 [expr {$y1 + $feed_width}]
            set rail [list [expr {$px1 + $rail_from}] [expr {$px1 + $rail_to}]]
            set ring [list [expr {$core_right + $ring_from}] [expr {$core_right + $ring_to}]]
        }
    }
    set low [tcl::mathfunc::min {*}$rail {*}$ring]
    set high [tcl::mathfunc::max {*}$rail {*}$ring]

    # pdngen has its own vias where a strap of the same net crosses the ring,
    # so the feed's vias at the ring fill only the rest of its width
    set straps [expr {$edge in {south north} ? $pairs_ns : $pairs_ew}]
    set index [expr {$is_vdd ? 0 : 1}]
    set taken [lmap pair $straps {list [expr {[lindex $pair $index] - [lindex $pair 2] / 2.0 - 2.0}] \
                                       [expr {[lindex $pair $index] + [lindex $pair 2] / 2.0 + 2.0}]}]
    if {$edge in {south north}} {
        if {$is_vdd} {
            feed_wire $net $topmetal2 $x1 $low $x2 $high
        } else {
            feed_wire $net $topmetal1 $x1 $low $x2 $high
            foreach span [free_spans $x1 $x2 $taken] {
                feed_via $net [lindex $span 0] [lindex $ring 0] [lindex $span 1] [lindex $ring 1]
            }
        }
    } else {
        feed_wire $net $topmetal2 $low $y1 $high $y2
        foreach span [free_spans $y1 $y2 $taken] {
            feed_via $net [lindex $ring 0] [lindex $span 0] [lindex $ring 1] [lindex $span 1]
        }
        if {!$is_vdd} {
            feed_via $net [lindex $rail 0] $y1 [lindex $rail 1] $y2
        }
    }
}

# SUPPLY PINS
# Each supply net gets a pin on the bond side of each of its pads, where the
# supply enters the chip.
foreach {pattern net_name type} {*IOPadVdd VDD POWER *IOPadVss VSS GROUND
                                 *IOPadIOVdd IOVDD POWER *IOPadIOVss IOVSS GROUND} {
    set net [$block findNet $net_name]
    $net setSpecial
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    foreach pad [$block getInsts] {
        if {![string match $pattern [[$pad getMaster] getName]]} {
            continue
        }
        set box [$pad getBBox]
        set pin [odb::dbBPin_create $bterm]
        set depth [expr {round(3.0 * $dbu)}]
        set inset [expr {round(5.0 * $dbu)}]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$y2 <= [$core yMin]} {
            odb::dbBox_create $pin $topmetal2 [expr {$x1 + $inset}] $y1 [expr {$x2 - $inset}] [expr {$y1 + $depth}]
        } elseif {$y1 >= [$core yMax]} {
            odb::dbBox_create $pin $topmetal2 [expr {$x1 + $inset}] [expr {$y2 - $depth}] [expr {$x2 - $inset}] $y2
        } elseif {$x2 <= [$core xMin]} {
            odb::dbBox_create $pin $topmetal2 $x1 [expr {$y1 + $inset}] [expr {$x1 + $depth}] [expr {$y2 - $inset}]
        } else {
            odb::dbBox_create $pin $topmetal2 [expr {$x2 - $depth}] [expr {$y1 + $inset}] $x2 [expr {$y2 - $inset}]
        }
        $pin setPlacementStatus FIRM
    }
}

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/pdn_$net.rpt
}

puts "pdn: feeds $feeds_ns / $feeds_ew"
puts "pdn: [llength $pairs_ns] north-south and [llength $pairs_ew] east-west strap pairs"
write_db $::env(RESULTS_DIR)/pdn.odb
