source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ASYNCHRONOUS RESETS
# The wires of spi_cs_n, the SPI logic's asynchronous reset, and rst_n, the
# chip's, from each pad to its buffer and on to their loads, keep a free
# track on each side
create_ndr -name select_spacing -spacing {Metal2 *2 Metal3 *2 Metal4 *2 Metal5 *2}
foreach pad $::env(SPACED_INPUT_PADS) {
    set pad_net [[[$block findInst $pad] findITerm p2c] getNet]
    assign_ndr -ndr select_spacing -net [$pad_net getName]
    foreach iterm [$pad_net getITerms] {
        if {[$iterm isInputSignal]} {
            assign_ndr -ndr select_spacing -net [[[[$iterm getInst] findITerm X] getNet] getName]
        }
    }
}

# GLOBAL ROUTE
global_route -congestion_report_file $::env(REPORTS_DIR)/route_congestion.rpt
estimate_parasitics -global_routing
repair_antennas -ratio_margin 30
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# FILLERS
# Fill cells alone: the kit's decap cells break a Metal1 rule beside others
filler_placement $::env(FILL_CELLS)
global_connect

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter 64
check_placement -verbose

# TIMING ON EXTRACTED WIRES
# One extraction serves both corners
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/route.spef
read_spef $::env(RESULTS_DIR)/route.spef
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/route_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_design_area

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
write_verilog $::env(RESULTS_DIR)/route.v
