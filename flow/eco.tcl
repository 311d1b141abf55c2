# Timing repair on a routed database. The result is written as 6_1_fill.odb of its own variant, so that the stock
# final report and GDS steps follow it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_in.spef
read_spef $::env(RESULTS_DIR)/6_0_eco_in.spef
report_worst_slack -max
report_worst_slack -min

# STATE BEFORE THE EDITS
# Wires are destroyed later only on the nets whose pins changed or moved, so each net's pins and each cell's place are
# recorded first.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc placement_signature {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set nets_before [$net getName] [net_signature $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [placement_signature $inst]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold

# LEFTOVER HOLD
# repair_timing can leave a few hold endpoints that it cannot mend (RSZ-0064). Each such pin whose setup slack has room
# gets a buffer of its own in front of it, so that the other loads of its net keep their timing.
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_fixes 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] || [get_property $pin slack_max] < 100} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set buffer [odb::dbInst_create $block $hold_buffer eco_hold_$hold_fixes]
  set net [odb::dbNet_create $block eco_hold_net_$hold_fixes]
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set driven_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $driven_net
  [$buffer findITerm Y] connect $net
  incr hold_fixes
}
puts "eco: $hold_fixes hold endpoints buffered at their pins"
detailed_placement
check_placement -verbose

# CHANGED NETS
set changed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
    dict set changed $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [placement_signature $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets rerouted"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
