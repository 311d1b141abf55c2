foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)/$::env(DESIGN_NAME)

# ABSTRACT
# The grid's pins are on M9 only, so the M8 straps are added as pins of their net in this session (the database is
# not written back). The chip grid may then join the block on either layer.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr straps
      }
    }
  }
  if {$straps == 0} {
    error "views: no M8 strap of $name to make a pin of"
  }
  puts "views: $straps M8 straps of $name added as pins"
}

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

# No signal pin may touch the notch, its two edges included.
set dbu [$block getDbUnitsPerMicron]
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
set notch_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMax] >= $notch_left && [$box yMax] >= $notch_bottom} {
        lappend notch_pins [$bterm getName]
      }
    }
  }
}
if {[llength $notch_pins]} {
  error "views: [llength $notch_pins] pins on the notch edges, first [lindex $notch_pins 0]"
}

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
# ASAP7 has one set of extraction rules, so without sign-off's own files both corners get the same extraction.
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$::env(SIGNOFF_SLOW_SPEF) ne "" && $::env(SIGNOFF_FAST_SPEF) ne ""} {
  puts "views: parasitics copied from $::env(SIGNOFF_SLOW_SPEF) and $::env(SIGNOFF_FAST_SPEF)"
  file copy -force $::env(SIGNOFF_SLOW_SPEF) ${views}_slow.spef
  file copy -force $::env(SIGNOFF_FAST_SPEF) ${views}_fast.spef
} elseif {$routed_nets > 0} {
  puts "views: parasitics extracted from $routed_nets routed nets, one file for both corners"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${views}_slow.spef
  file delete $::env(DESIGN_NAME).totCap
  file link -hard ${views}_fast.spef ${views}_slow.spef
} else {
  # A database from before routing gets wires estimated from placement, with the clock on M5 as in the flow, so its
  # views are estimates.
  puts "WARNING: views: no routed nets in $::env(RESULTS_DIR)/6_final.odb, parasitics estimated from placement"
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file ${views}_slow.spef
  file link -hard ${views}_fast.spef ${views}_slow.spef
}
