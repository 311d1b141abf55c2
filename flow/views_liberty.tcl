set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $::env([string toupper $corner]_SPEF)
puts "views: $corner corner parasitics from $spef"
read_spef $spef

# CONSTRAINTS
# The flow's constraints leave scan_en free, so the model keeps the scan arcs. write_timing_model counts the driving
# cell of the clock port into every arc (about 25 ps), which would hide hold at the top, so the constraints are read
# without any driving cell. The model's arcs are indexed by input slew, so the chip's own drivers set it.
proc ::sta::set_drive_cell_cmd {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
