# Views of the finished chip for integration. The timing views are written one
# corner and mode a session, because with several corners loaded the fast
# model took the slow corner's least clock period (8.02 ns for 3.40).
source [file join [file dirname [info script]] setup.tcl]
set views $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views
set ::clock_tree_built 1

# PARASITICS
# The open timer extracts them in a session of its own, on the database that
# sign-off reads, with sign-off's rules and command. The layout tool's
# extraction of the same layout and rules gave each pad net 1.6 pF of bond-pad
# metal and the other nets 3% more capacitance, and the timer read 0.34 ns
# less setup slack on it than sign-off.
if {$::env(HANDOFF_STEP) eq "parasitics"} {
    # setRC lowers the cuts' resistance for the estimates. Extraction takes
    # the technology LEF's values, as sign-off does.
    set tech_lef [open $::env(TECH_LEF)]
    set tech_text [read $tech_lef]
    close $tech_lef
    foreach {block layer body} [regexp -all -inline {\nLAYER (\w+)\s+TYPE\s+CUT ;(.*?)\nEND \1} $tech_text] {
        if {[regexp {\n\s*RESISTANCE ([0-9.]+) ;} $body -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/${design}_nominal.spef

    # The rules hold one nominal model. Max RC at slow and min RC at fast are
    # that model with 12% more and less capacitance, the scaling that
    # sign-off applies, so each SPEF carries its factor in the capacitance
    # unit.
    foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
        set nominal [open $views/${design}_nominal.spef]
        set scaled [open $views/${design}_$corner.spef w]
        while {[gets $nominal line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                puts $scaled "*C_UNIT $scale PF"
                break
            }
            puts $scaled $line
        }
        if {[eof $nominal]} {
            error "handoff: no C_UNIT line in the extracted SPEF"
        }
        fcopy $nominal $scaled
        close $nominal
        close $scaled
    }
    file delete $views/${design}_nominal.spef
    puts "handoff: parasitics of slow, typ and fast written to $views"
    exit
}

# CONSTRAINTS
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set spef $views/${design}_$corner.spef
# The wires go in first, since the constraints measure the clock tree for
# their port budgets, and again after them, because a load set later is
# timed wrongly until the SPEF is read again
read_spef $spef
read_sdc constraints/${design}_$mode.sdc
read_spef $spef

# Each mode as the timer reads it, with the clock-arrival reference pins
# resolved, so that the file stands without the sign-off helper
if {$corner eq "slow"} {
    write_sdc -no_timestamp $views/${design}_$mode.sdc
}

# TIMING MODEL
if {$mode eq "func"} {
    write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
}

if {$mode eq "func" && $corner eq "slow"} {
    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # NETLISTS
    # Fill, decap, antenna, tap, I/O filler, corner and bond-pad cells carry no
    # logic, so the logical netlist leaves them out; the physical one keeps
    # every instance with its supplies.
    set physical_only {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|PAD_SPACER|COVER|ENDCAP)} [$master getType]]} {
            dict set physical_only [$master getName] 1
        }
    }
    puts "handoff: physical-only cells [lsort [dict keys $physical_only]]"
    write_verilog -remove_cells [dict keys $physical_only] $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_physical.v
}
puts "handoff: $mode $corner views written to $views"
