source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# UNCONSTRAINED ENDPOINTS
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -no_input_delay]} {
    lappend failures "unconstrained endpoints, ports or registers"
}

# MACROS
# Placed and fixed, inside the core, on the manufacturing grid, apart from
# one another
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 10} {
    lappend failures "[llength $macros] macros, not 10"
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its kind, and each
# core supply net is one connected grid.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/ci_grid_$net.rpt} message]} {
        lappend failures "supply net $net: $message"
    }
}

# PLACEMENT
if {[catch {check_placement} message]} {
    lappend failures "placement: $message"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "ci check failed: $failure"
    }
    exit 1
}
puts "ci checks passed"
