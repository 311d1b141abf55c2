source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach min_max {max min} {
      puts [format "eco: %-6s %-4s %s  worst %8s ps  total %10s ps" $stage $corner \
              [expr {$min_max eq "max" ? "setup" : "hold"}] \
              [sta::format_time [sta::worst_slack_scene $scene $min_max] 1] \
              [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]]
    }
  }
}

# Sign-off extracts with the same rules and reads the one SPEF at every corner. Reading it without -corner left
# fast-corner hold 1.4 ps off sign-off's.
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# PARASITICS
define_process_corner -ext_model_index 0 X
read_extraction $::env(RESULTS_DIR)/6_0_eco_in.spef

# Port budgets count from the mean clock arrival, which the saved SDC holds as it stood before routing. The
# constraints are read again on the extracted parasitics, as sign-off reads them.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
report_corners before

# STATE BEFORE THE EDITS
# A Vt swap keeps the cell's footprint and pins, so its wires stay. Any other change of master, and any move, marks
# the cell's nets for rerouting.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} size
  return [list $size {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

remove_fillers

set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [footprint $inst]]
}

# The resizer needs the incremental global router running before it swaps a master (a segmentation fault in
# GlobalRouter::addDirtyNet without it).
global_route -start_incremental

# SETUP BY SIZING
# On a routed database repair_timing takes its parasitics as detailed routing, and any move that rebuilds a net's
# tree (buffer removal, rebuffering, cloning) reads that net's global route, which a routed net does not have
# (RSZ-0074). Sizing, Vt swaps and pin swaps add no net and keep the extracted parasitics. The margin covers the
# rerouting of resized cells' nets.
repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_buffering -skip_gate_cloning -verbose
report_corners sized

# HOLD
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# repair_timing can leave hold endpoints that it does not mend (RSZ-0064). Each such pin whose setup has room gets a
# buffer of its own, so that the other loads of its net keep their timing.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port] && [get_property $pin slack_max] >= 100} {
    lappend hold_pins $pin
  }
}
foreach pin $hold_pins {
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_hold -net_name eco_hold_net
}
puts "eco: [llength $hold_pins] hold endpoints buffered at their pins"
report_corners repaired

# PLACEMENT
# Cells that the repair left alone or swapped in Vt are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 1] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
set added 0
set resized 0
set swapped 0
set moved 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } else {
    lassign [dict get $cells_before $name] master place
    if {$place eq [footprint $inst]} {
      if {$master ne [[$inst getMaster] getName]} {
        incr swapped
      }
      continue
    }
    if {[lindex $place 0] ne [lindex [footprint $inst] 0]} {
      incr resized
    } else {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND}
      && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set changed $name $net
  }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $removed removed, $resized resized, $swapped Vt swaps, $moved moved"

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets rerouted"

# ROUTING
global_route -end_incremental

# Every net keeps its guides from the flow's global route, and with them the router takes on the whole design again
# (18.5 GB and rising in its first pass on four threads). Only the rerouted nets keep theirs.
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]]} {
    $net clearGuides
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router violations"
if {$violations > 0} {
  error "eco: detailed routing left $violations violations, see 6_0_eco_drc.rpt"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

# RESULT
read_extraction $::env(RESULTS_DIR)/6_0_eco_out.spef
report_corners after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
