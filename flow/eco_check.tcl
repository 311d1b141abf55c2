# The ECO stage's result, read on a new extraction of the database that eco_apply.tcl wrote. Like the analysis
# session, this one extracts in a copy that it never writes. A check that the stage's result misses, and that it met
# before the stage or missed by less, stops the stage, and sign-off then judges the base variant.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_lib.tcl]

read_routed_timing $::env(RESULTS_DIR)/6_1_check.spef routed
set block [ord::get_db_block]

# VT SWAPS AFTER ROUTING
# The routed edits change the wires of the nets that they touch, and with them the slack that the analysis session
# repaired: on route-9 a copy of a D-stage leaf buffer loaded the tree's root net of cache A's D stage, the launch
# clock of its slice selects came later, and setup at SS fell from +5.3 ps to -1.3 ps. The same rounds of Vt swaps as
# in the analysis session run again here on the routed extraction; a swap keeps every wire, so this extraction stays
# valid for them, and eco_final.tcl makes them on the routed database.
source [file join [file dirname [info script]] clock_tree.tcl]
set ::clock_cell_names [dict create]
foreach inst [register_tree_cells $block] {
  dict set ::clock_cell_names [$inst getName] 1
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
lassign [eco_swap_rounds eco_check] faster slower
set swaps [open $::env(RESULTS_DIR)/6_1_eco_swaps.txt w]
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $swaps [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $swaps
puts "eco_check: $faster swaps to a faster Vt, $slower to a slower one"
report_corners final

# Clock pins and signal pins that still read over the stage's targets
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $::env(ECO_CLOCK_SLEW_TARGET)} {
    puts [format "eco_check: clock pin %s slew %.1f ps" [get_full_name $pin] $slew]
  }
}
foreach pin [get_pins -filter "direction==input" *] {
  set slew [get_property $pin slew_max]
  if {$slew > $::env(ECO_SLEW_TARGET)} {
    puts [format "eco_check: pin %s slew %.1f ps" [get_full_name $pin] $slew]
  }
}

set input [open $::env(RESULTS_DIR)/6_0_eco_before.txt]
set lines [split [string trim [read $input]] "\n"]
close $input
if {[llength $lines] != 2 * [llength $::env(CORNERS)]} {
  error "eco_check: 6_0_eco_before.txt holds [llength $lines] lines"
}
foreach line $lines {
  lassign $line corner min_max before
  set after [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
  set check [expr {$min_max eq "max" ? "setup" : "hold"}]
  puts [format "eco_check: %s at %s %s ps, %s ps before the stage" $check $corner [sta::format_time $after 1] \
          [sta::format_time $before 1]]
  if {$after < 0 && $after < $before} {
    error [format "eco_check: %s is missed at %s after the stage (%s ps, %s ps before)" $check $corner \
             [sta::format_time $after 1] [sta::format_time $before 1]]
  }
}
