set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $::env([string toupper $corner]_SPEF)
puts "views: $corner corner parasitics from $spef"
read_spef $spef

# CONSTRAINTS
# The flow's constraints leave scan_en free, so the model keeps the scan arcs. write_timing_model counts a driving
# cell on the clock port into every arc (about 25 ps), which would hide hold at the top, so the clock ports get none.
rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_all
proc ::sta::set_drive_cell_cmd {library cell port args} {
  if {![is_clock_src [get_port_pin $port]]} {
    set_drive_cell_all $library $cell $port {*}$args
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
