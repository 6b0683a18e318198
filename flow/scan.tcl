# Swaps every flip-flop for its scan twin, with SCE on the core side of the
# scan_en pad and SCD on the flop's own output until the chains are stitched.
proc scan_swap {} {
    set block [ord::get_db_block]
    array set twin $::env(SCAN_FLOP_MAP)
    set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
    if {$scan_enable eq "NULL"} {
        error "scan swap: the scan_en pad drives no net"
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![info exists twin($master_name)]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        if {![dict exists $nets Q]} {
            dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
        }

        # odb swaps only masters with the same pins, so the flop is built anew
        # under its own name
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin($master_name)] $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $scan_enable
        [$scan findITerm SCD] connect [dict get $nets Q]
        incr swapped
    }
    global_connect
    puts "scan swap: $swapped flip-flops"
}

# Stitches the scan flops into chains of equal length by place. The core is cut
# into vertical stripes of equal flop count, one per chain; each chain runs up
# the west half of its stripe and down the east half, so that it starts and
# ends near its pads on the south edge. The SPI flops, on a clock of their own
# outside scan test, lead the west chain as one segment, those on the falling
# edge first. No chain ends on the first stage of a synchronizer.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set chains $::env(SCAN_CHAINS)
    set scan_masters [lmap {plain scan} $::env(SCAN_FLOP_MAP) {set scan}]

    # SCAN FLOPS, THEIR PLACES AND CLOCKS
    set flops {}
    set spi_rising {}
    set spi_falling {}
    set first_stage {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} {
            continue
        }
        lassign [scan_clock_source [[$inst findITerm CLK] getNet]] source inverted
        if {$source ne "NULL" && [string match *u_spi_clock_mux [$source getName]]} {
            if {$inverted} {
                lappend spi_falling $inst
            } else {
                lappend spi_rising $inst
            }
        } else {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
        if {[string match {*.stage\\\[*} [$inst getName]]} {
            set prefix [string range [$inst getName] 0 [string last .stage [$inst getName]]]
            set driver [scan_driver [[$inst findITerm D] getNet]]
            if {$driver eq "NULL" || ![string match "${prefix}stage*" [$driver getName]]} {
                lappend first_stage $inst
            }
        }
    }
    set spi [concat $spi_falling $spi_rising]
    set count [expr {[llength $flops] + [llength $spi]}]
    if {$count < $chains} {
        error "scan stitch: $count scan flops for $chains chains"
    }

    # STRIPES AND ORDER
    set by_x [lsort -integer -index 1 $flops]
    # The first count mod chains chains take one flop more than the rest
    set length [expr {$count / $chains}]
    set longer [expr {$count % $chains}]
    set lengths {}
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set lead [expr {$chain == 0 ? $spi : {}}]
        set take [expr {$length + ($chain < $longer ? 1 : 0) - [llength $lead]}]
        set stripe [lrange $by_x $start [expr {$start + $take - 1}]]
        incr start $take
        set half [expr {[llength $stripe] / 2}]
        set west [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
        set order [concat $lead [lmap flop [concat $west $east] {lindex $flop 0}]]
        # The chain ends on the nearest flop with an asynchronous reset that
        # is no synchronizer stage, so that scan_out is known after reset
        set index [expr {[llength $order] - 1}]
        while {$index >= 0 && ![scan_can_end [lindex $order $index] $first_stage]} {
            incr index -1
        }
        if {$index < 0} {
            error "scan stitch: chain $chain has no flop with a reset to end on"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        # CONNECTIONS
        set scan_in [[$block findInst u_pad_scan_in_$chain] findITerm p2c]
        if {[$scan_in getNet] eq "NULL"} {
            $scan_in connect [odb::dbNet_create $block "scan_in_core_$chain"]
        }
        set previous [$scan_in getNet]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        set scan_out [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$old ne "NULL"} {
            scan_remove_undriven_tie $old
        }
        lappend lengths [llength $order]
    }
    puts "scan stitch: chains of $lengths flops, [llength $spi] SPI flops of which [llength $spi_falling] on the falling edge"
}

# The cell at the root of a clock net and whether the clock is inverted on
# the way, looking through buffers, inverters and clock gates
proc scan_clock_source {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return [list NULL $inverted]
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return [list $driver $inverted]
        }
    }
    return [list NULL $inverted]
}

# The cell that drives a net, looking through buffers
proc scan_driver {net} {
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return "NULL"
}

# A flop can end a chain if its reset pin is driven by logic, not a tie
proc scan_can_end {inst first_stage} {
    if {$inst in $first_stage || [string match {*.stage\\\[*} [$inst getName]]} {
        return 0
    }
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL"} {
        return 0
    }
    set driver [scan_driver [$reset getNet]]
    return [expr {$driver ne "NULL" && ![string match sg13g2_tie* [[$driver getMaster] getName]]}]
}

# A tie cell whose net has no load left goes with its net
proc scan_remove_undriven_tie {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}
