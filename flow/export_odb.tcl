# LIBRARY VIEWS
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# ROUTED LAYOUT
read_def $::env(RESULTS_DIR)/final.def
write_db $::env(RESULTS_DIR)/final.odb
