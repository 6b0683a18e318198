# TIMING MODEL
# One corner a session, as the model was written
set views $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(MODEL_CORNER)
read_liberty $views/${design}_$corner.lib

# BOARD NETLIST
# One instance of the model, each of its pins on a board port of the same name
set ports {}
set connections {}
set bits 0
foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    if {[$pin is_bus_bit] || [$pin is_pwr_gnd]} {
        continue
    }
    set name [get_full_name $pin]
    set width [expr {[$pin is_bus] ? [llength [get_lib_pins ${design}_$corner/$design/$name\[*\]]] : 1}]
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend ports "  [get_property $pin direction] $range$name;"
    lappend connections ".$name\($name\)"
    incr bits $width
}
file mkdir $::env(CHECK_DIR)
set board_file $::env(CHECK_DIR)/${design}_board_$corner.v
set board [open $board_file w]
puts $board "module ${design}_board ([join [lmap connection $connections { regsub {^\.(\w+)\(.*$} $connection {\1} }] {, }]);"
puts $board [join $ports \n]
puts $board "  $design u_chip ([join $connections {, }]);"
puts $board "endmodule"
close $board
read_verilog $board_file
link_design ${design}_board

# The model's clock pin carries the tree's delay, which counts only with a
# propagated clock
set period 8.6806
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_load 5.0 [all_outputs]
set_output_delay 0.0 -clock clk [all_outputs]

# CLOCK TO OUTPUT AND LEAST PERIOD
set delays {}
foreach port {out_clk out_data[0] lock} {
    set end [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
    dict set delays "clk to $port" [expr {$period - [get_property $end slack]}]
}
with_output_to_variable report { report_check_types -min_period -verbose -digits 4 }
if {![regexp {Pin: u_chip/clk\n[^\n]*\n\s*(-?[0-9.]+)\s+min period} $report -> least_period]} {
    error "handoff_model: no least period of clk in the model"
}
dict set delays "least clk period" [expr {abs($least_period)}]

# A model written with several corners loaded gives the fast corner the slow
# corner's figures, so each must fall below that of every slower corner
set status 0
set figures_file $::env(CHECK_DIR)/model_figures.tsv
set slower {}
if {[file exists $figures_file]} {
    set figures [open $figures_file]
    foreach line [split [string trim [read $figures]] \n] {
        lassign [split $line \t] other figure value
        dict set slower $figure $other $value
    }
    close $figures
}
set figures [open $figures_file a]
dict for {figure value} $delays {
    puts $figures "$corner\t$figure\t$value"
    set text [format "handoff_model: %s %s %.3f ns" $corner $figure $value]
    if {[dict exists $slower $figure]} {
        dict for {other other_value} [dict get $slower $figure] {
            append text [format ", %s %.3f ns" $other $other_value]
            if {$value >= $other_value} {
                set status 1
            }
        }
    }
    puts $text
}
close $figures

# The model's signal pins against the LEF abstract's
set lef [open $views/$design.lef]
set lef_signals [regexp -all {USE SIGNAL ;} [read $lef]]
close $lef
puts "handoff_model: $corner $bits signal pins in the model, $lef_signals in the LEF"
if {$bits != $lef_signals} {
    set status 1
}
puts "handoff_model: [expr {$status ? "FAIL" : "PASS"}]"
exit $status
