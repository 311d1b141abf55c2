foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)/$::env(DESIGN_NAME)

# ABSTRACT
# The writer obstructs the whole bounding box on every layer in use, which would take the notch from the cluster.
# Each of those boxes is replaced by the two rectangles of the L, whose notch is at the upper right.
write_abstract_lef -bloat_occupied_layers $views.lef
lassign $::env(DIE_AREA) - - die_right - - notch_y notch_x - - die_top
set file [open $views.lef]
set lef [read $file]
close $file
set obstructions [string first "\n  OBS\n" $lef]
set boxes [regsub -all {RECT  0 0 [0-9.]+ [0-9.]+ ;} [string range $lef $obstructions end] \
             "RECT  0 0 $die_right $notch_y ;\n     RECT  0 $notch_y $notch_x $die_top ;" outline]
if {[llength $::env(DIE_AREA)] != 12 || $obstructions < 0 || $boxes == 0} {
  error "views: no L outline in DIE_AREA or no bounding-box obstructions in $views.lef"
}
set file [open $views.lef w]
puts -nonewline $file [string range $lef 0 $obstructions-1]$outline
close $file

# NETLISTS
# Fill, tap and decap cells have no Liberty view and stay out of the logical netlist. The netlist with supply pins
# keeps every cell.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views.v
write_verilog -include_pwr_gnd ${views}_power.v

# PARASITICS
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$::env(SIGNOFF_SPEF) ne ""} {
  puts "views: parasitics copied from $::env(SIGNOFF_SPEF)"
  file copy -force $::env(SIGNOFF_SPEF) $views.spef
} elseif {$routed_nets > 0} {
  puts "views: parasitics extracted from $routed_nets routed nets"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views.spef
  file delete $::env(DESIGN_NAME).totCap
} else {
  # A database from before routing gets wires estimated from placement, with the clock on M5 as in the flow, so its
  # views are estimates.
  puts "WARNING: views: no routed nets in $::env(RESULTS_DIR)/6_final.odb, parasitics estimated from placement"
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $views.spef
}
