# LEAF CLOCK GATES
# A clock gate that drives more registers than a leaf cluster holds is copied,
# each copy taking a cluster of its registers by place. The copies then sit at
# the leaves of the tree like registers, instead of a subtree's delay ahead of
# them, which counts as skew between the gates' clock pins and the registers.
proc clock_gate_clusters {sinks size} {
    set entries {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend entries [list $iterm $x $y]
    }
    return [clock_gate_bisect $entries $size]
}

# Halves along the longer side until each part holds at most size sinks,
# each cut on a multiple of size
proc clock_gate_bisect {entries size} {
    set count [llength $entries]
    if {$count <= $size} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
    set cut [expr {(($count + $size - 1) / $size + 1) / 2 * $size}]
    return [concat [clock_gate_bisect [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                [clock_gate_bisect [lrange $sorted $cut end] $size]]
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
    if {[llength $sinks] <= $size} {
        continue
    }
    set clusters [clock_gate_clusters $sinks $size]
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
