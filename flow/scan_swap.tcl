source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

scan_swap

write_db $::env(RESULTS_DIR)/scan_swap.odb
