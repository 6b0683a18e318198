if {[catch {
    foreach lef $::env(SUPPLY_LEFS) {
        read_lef $lef
    }
    read_def $::env(SUPPLY_DEF)

    set block [ord::get_db_block]
    set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set out [open $::env(SUPPLY_SHAPES) w]

    foreach name $::env(SUPPLY_NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "the layout has no net $name"
        }

        # SPECIAL WIRES
        # A via adds its enclosures as metal and its cuts as one group.
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    puts $out [format "metal %s %s %.4f %.4f %.4f %.4f" $name [[$box getTechLayer] getName] \
                        [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
                        [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] x y
                set cuts {}
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    set rect [list [expr {([$shape xMin] + $x) * $scale}] [expr {([$shape yMin] + $y) * $scale}] \
                                   [expr {([$shape xMax] + $x) * $scale}] [expr {([$shape yMax] + $y) * $scale}]]
                    if {[$layer getType] eq "CUT"} {
                        dict lappend cuts [$layer getName] $rect
                    } else {
                        puts $out [format "metal %s %s %.4f %.4f %.4f %.4f" $name [$layer getName] {*}$rect]
                    }
                }
                dict for {layer rects} $cuts {
                    set xs {}
                    set ys {}
                    foreach rect $rects {
                        lappend xs [lindex $rect 0] [lindex $rect 2]
                        lappend ys [lindex $rect 1] [lindex $rect 3]
                    }
                    puts $out [format "via %s %s %.4f %.4f %.4f %.4f %d" $name $layer \
                        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] [llength $rects]]
                }
            }
        }

        # PINS OF CELLS, MACROS AND PADS
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isPlaced]} {
                continue
            }
            set kind [expr {[string match CORE* [[$inst getMaster] getType]] ? "cell" : "metal"}]
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[$layer getType] ne "ROUTING"} {
                    continue
                }
                puts $out [format "%s %s %s %.4f %.4f %.4f %.4f" $kind $name [$layer getName] \
                    [expr {[$rect xMin] * $scale}] [expr {[$rect yMin] * $scale}] \
                    [expr {[$rect xMax] * $scale}] [expr {[$rect yMax] * $scale}]]
            }
        }

        # BLOCK PINS
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box isVia]} {
                        continue
                    }
                    puts $out [format "metal %s %s %.4f %.4f %.4f %.4f" $name [[$box getTechLayer] getName] \
                        [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
                        [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
                }
            }
        }
    }
    close $out
} message]} {
    puts "supply_shapes: ERROR $message"
    exit 1
}
