define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env([string toupper $corner]_SPEF)
}

# CONSTRAINTS
# The functional mode holds scan_en low as sign-off reads it, so the flow's setting that frees it is dropped here.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC_OUTPUT)
