# LEAF CLOCK GATES
# A clock gate that drives more registers than a leaf cluster holds, or
# registers further apart than a leaf cluster spans, is copied, each copy
# taking a cluster of its registers by place. The copies then sit at the
# leaves of the tree like registers, instead of a subtree's delay ahead of
# them, which counts as skew between the gates' clock pins and the registers.
# A gate whose registers span more than a cluster gets two levels of tree
# below it, and leads them by about 0.5 ns at the slow corner.
proc clock_gate_clusters {sinks size span} {
    set entries {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend entries [list $iterm $x $y]
    }
    return [clock_gate_bisect $entries $size $span]
}

# Halves along the longer side until each part holds at most size sinks
# within span on either side, each cut on a multiple of size where the count
# decides it
proc clock_gate_bisect {entries size span} {
    set count [llength $entries]
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $size && max($width, $height) <= $span)} {
        return [list $entries]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
    if {$count > $size} {
        set cut [expr {(($count + $size - 1) / $size + 1) / 2 * $size}]
    } else {
        set cut [expr {$count / 2}]
    }
    return [concat [clock_gate_bisect [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
                [clock_gate_bisect [lrange $sorted $cut end] $size $span]]
}

proc clock_gate_move {inst cluster} {
    set sum_x 0
    set sum_y 0
    foreach entry $cluster {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
    }
    $inst setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $inst setPlacementStatus PLACED
}

set size $::env(CLOCK_GATE_FANOUT)
set span [expr {round($::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron])}]
set copies 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set clusters [clock_gate_clusters $sinks $size $span]
    if {[llength $clusters] == 1} {
        continue
    }
    clock_gate_move $gate [lindex $clusters 0]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf_$index"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_leaf_$index"]
        [$copy findITerm GCLK] connect $net
        foreach entry $cluster {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $net
        }
        clock_gate_move $copy $cluster
        incr copies
    }
}
global_connect
detailed_placement

# The enables and scan_en now reach many more gates
estimate_parasitics -placement
repair_design
detailed_placement
puts "clock gates: $copies leaf copies"
