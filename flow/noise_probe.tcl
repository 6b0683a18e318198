# The router's noise estimate on the routed layout, as the ECO stage makes
# it: wires extracted at slow, then the electrical repair, which reports the
# nets ahead of set or reset pins that switching neighbours could flip and
# names the worst. The estimate counts each port's bond pad and passes that
# share through the input pad to the pad net. With NOISE_CUT_PADS, the pads'
# inputs are taken off their ports once the wires are extracted, so that the
# estimate reads the layout's own share behind those pads. Nothing is written.
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(NOISE_SPEF)
read_spef $::env(NOISE_SPEF)

set cut [expr {[info exists ::env(NOISE_CUT_PADS)] ? $::env(NOISE_CUT_PADS) : {}}]
foreach pad $cut {
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
        error "noise_probe: no pad $pad"
    }
    set iterm [$inst findITerm pad]
    puts "noise_probe: $pad taken off port net [[$iterm getNet] getName]"
    $iterm disconnect
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
puts "noise_probe: done, pads cut: [expr {$cut eq {} ? {none} : $cut}]"
