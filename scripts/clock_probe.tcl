# Clock-arrival probe: the arrival at SS of every clock pin of clk that all_registers gives (registers and SRAMs)
# on a tree-stage database, on the global-route estimate (a global route of its own with the stage's layer settings
# and no repair), as a histogram in 10 ps bins with the latest 60 pins, their leaf buffer and its distance, and the
# SRAM clock pins. It is a reading for judging a tree-stage change before detailed routing, not a check: it passes or
# fails nothing.
# Run through the flow's environment, for example from the project's root:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<dir> FLOW_VARIANT=<v> NUM_CORES=3 \
#     run RUN_SCRIPT=$PWD/scripts/clock_probe.tcl RUN_LOG_NAME_STEM=probe PROBE_ODB=4_cts.odb PROBE_SDC=4_cts.sdc
# with the database and its SDC in that variant's results folder. PROBE_PLACEMENT=1 reads the placement estimate
# (with the platform's clock wire) instead of routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_ODB) $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_PLACEMENT)]} {
  estimate_parasitics -placement
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
set rows {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    puts "probe: no arrival at [get_full_name $pin]"
    continue
  }
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set driver $inst
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] dx dy
  lappend rows [list $arrival [get_full_name $pin] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$driver getName] \
                  [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}] [llength [$net getITerms]]]
}
set rows [lsort -real -index 0 $rows]
puts [format "probe: %d clock pins, earliest %.1f ps, latest %.1f ps" [llength $rows] [lindex $rows 0 0] \
        [lindex $rows end 0]]
set bins [dict create]
foreach row $rows {
  dict incr bins [expr {int([lindex $row 0] / 10) * 10}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "probe: bin %4d ps %6d" $bin [dict get $bins $bin]]
}
foreach row [lrange $rows end-59 end] {
  puts [format "probe: %7.1f %-60s (%6.1f, %6.1f) leaf %-50s %6.1f um, %d pins" {*}$row]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/clk] {
    puts [format "probe: macro %-50s %7.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
