# LIBRARY VIEWS
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# LAYOUT
read_def $::env(EXPORT_DEF)
write_db $::env(EXPORT_ODB)
