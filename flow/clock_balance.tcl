# GATED BRANCHES
# The tree builder balances the registers, so a clock gate sits where its
# branch leaves the tree and leads its registers by its own delay and one or
# two levels of buffers below it, up to 0.5 ns at the slow corner. The
# gating checks are timed at the gate's pins, so that lead counts as skew.
# Each gate's buffers are therefore moved from below the gate to above it:
# the gate drives its registers directly, and buffers ahead of its clock pin
# bring the registers back to their arrival. Arrivals are read at the slow
# corner, where the skew is bound.
proc clock_arrival {pin_name} {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    set problem [with_output_to_variable text [list report_arrival $pin -scene slow -digits 5]]
    if {$problem ne ""} {
        error "report_arrival on $pin_name: $problem"
    }
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name rise_min rise_max fall_min fall_max]
            && $name eq "clk" && [string is double -strict $rise_max]} {
            return $rise_max
        }
    }
    error "no arrival of clk at $pin_name"
}

proc latest_sink {iterms} {
    set latest -1e9
    foreach iterm $iterms {
        set latest [expr {max($latest, [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]])}]
    }
    return $latest
}

proc branch_sinks {net buffers_name} {
    upvar $buffers_name buffers
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"} {
            lappend buffers $inst
            lappend sinks {*}[branch_sinks [$output getNet] buffers]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set gate_cell $::env(CLOCK_GATE_CELL)
set balance_cell $::env(CLOCK_BALANCE_CELL)
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# BRANCHES BEFORE
set branches {}
set removed 0
set kept 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $gate_cell} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set buffers {}
    set sinks [branch_sinks $gated_net buffers]
    if {[llength $sinks] == 0} {
        continue
    }
    lappend branches [list $gate $sinks [latest_sink $sinks] $buffers]
}

# Registers behind a gate are aimed no earlier than a window below the
# latest of them, so that the gate's pin, a gate delay ahead, stays within
# the skew bound of the latest register
set latest -1e9
foreach branch $branches {
    set latest [expr {max($latest, [lindex $branch 2])}]
}
set floor [expr {$latest - $::env(CLOCK_BALANCE_WINDOW)}]
set branches [lmap branch $branches {lreplace $branch 2 2 [expr {max([lindex $branch 2], $floor)}]}]
puts [format "clock balance: gated registers aimed at %.3f ns or later" $floor]

# The gates take their registers over, and their buffers go
foreach branch $branches {
    lassign $branch gate sinks target buffers
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $gated_net
    }
    foreach buffer $buffers {
        set output_net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if {$output_net ne "NULL" && $output_net ne $gated_net} {
            odb::dbNet_destroy $output_net
        }
        incr removed
    }

    # The gate is weak: past a few registers one buffer below it drives them
    if {[llength $sinks] > $::env(CLOCK_BALANCE_DIRECT)} {
        lassign [$gate getLocation] x y
        insert_buffer -net [$gated_net getName] -buffer_cell $::env(CLOCK_BALANCE_LEAF_CELL) \
            -buffer_name clock_leaf -net_name clock_leaf \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr kept
    }
}
puts "clock balance: [llength $branches] gated branches, $removed buffers below the gates removed, $kept leaf buffers put back"

# BUFFERS AHEAD OF THE GATES
# The first round puts ahead of a gate as many buffers as whole steps by
# which its registers come early, and each later round one more where they
# still come early by half a step
set added 0
set step $::env(CLOCK_BALANCE_STEP)
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set inserted 0
    foreach branch $branches {
        lassign $branch gate sinks target buffers
        set early [expr {$target - [latest_sink $sinks]}]
        set count [expr {$round == 1 ? int($early / $step) : ($early >= $step / 2.0)}]
        lassign [$gate getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -load_pins [list [$gate getName]/CLK] -buffer_cell $balance_cell \
                -buffer_name clock_balance -net_name clock_balance \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr inserted
        }
    }
    incr added $inserted
    puts "clock balance: round $round, $inserted buffers ahead of the gates"
    if {$inserted == 0} {
        break
    }
}
detailed_placement
estimate_parasitics -placement

# BRANCHES AFTER
set worst_early 0.0
set worst_late 0.0
foreach branch $branches {
    lassign $branch gate sinks target buffers
    set change [expr {[latest_sink $sinks] - $target}]
    set worst_early [expr {min($worst_early, $change)}]
    set worst_late [expr {max($worst_late, $change)}]
}
puts [format "clock balance: %d buffers ahead of the gates; registers behind them %.3f to %+.3f ns from their arrival before" \
          $added $worst_early $worst_late]
