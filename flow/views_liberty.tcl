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
# cell of a port into that port's arcs (about 25 ps on the clock, up to 88 ps at SS on a heavily loaded input), which the chip's own
# timing of its driver would count again and which hides hold at the top. The constraints are therefore read without
# any driving cell, and the setup and hold arcs are taken at an ideal input slew.
proc ::sta::set_drive_cell_cmd {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
