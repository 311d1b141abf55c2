# Procedures of the ECO stage.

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

# Timing as sign-off reads it: a new extraction written to `spef` and read at every corner, and the constraints read
# again on it with the tree marked as built. The port budgets count from the mean clock arrival, which the saved SDC
# holds as it stood before routing.
proc read_routed_timing {spef stage} {
  define_process_corner -ext_model_index 0 X
  read_extraction $spef
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(FLOW_SDC)]
  report_corners $stage
}

# EDITS THAT ADD CELLS
# Shared by the ECO stage's analysis session (flow/eco.tcl), which chooses them on the routed
# extraction and records each as a call of these procedures in 6_0_eco_edits.tcl, and by flow/eco_apply.tcl, which
# makes the same calls on a fresh copy of the routed database and routes the nets that they touched. Each procedure
# names its cells and nets itself, so both sessions get the same names. Locations are in um.

# Nets whose pins the edits changed; eco_apply.tcl destroys their wires before it routes them again.
set ::eco_touched_nets [dict create]

# Cells that the edits removed
set ::eco_removed_cells [dict create]

proc eco_touch {net} {
  dict set ::eco_touched_nets [$net getName] $net
}

# The output net of an instance in the database.
proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: $inst has no output"
}

# A buffer of master `cell`, named `name`, at x y, drives the load pins `loads` (full pin names on one net), which
# leave that net for the buffer's output net name_net.
proc eco_buffer {name cell x y loads} {
  set pins [get_pins $loads]
  if {[llength $pins] != [llength $loads]} {
    error "eco: $name: not every load pin of $loads was found"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
  eco_touch $net
  set inst [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net [get_nets [$net getName]] -load_pins $pins \
              -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set db_inst [sta::sta_to_db_inst $inst]
  # insert_buffer appends a number to both names
  $db_inst rename $name
  set out [eco_output_net $db_inst]
  $out rename ${name}_net
  eco_touch $out
  return $db_inst
}

# A copy of the leaf buffer that clocks the register pin `sink`, named `name`, at x y, takes the pin from the leaf's
# net and is fed from the leaf's own input net, so the pin no longer hangs on the leaf's wire.
proc eco_clock_sibling {name sink x y} {
  set iterm [sta::sta_to_db_pin [get_pins $sink]]
  set leaf_net [$iterm getNet]
  set leaf ""
  foreach other [$leaf_net getITerms] {
    if {[$other isOutputSignal]} {
      set leaf [$other getInst]
    }
  }
  set parent_net ""
  foreach other [$leaf getITerms] {
    if {[$other isInputSignal]} {
      set parent_net [$other getNet]
    }
  }
  if {$parent_net eq "" || $parent_net eq "NULL"} {
    error "eco: $name: the leaf buffer of $sink has no input net"
  }
  eco_touch $leaf_net
  $iterm disconnect
  $iterm connect $parent_net
  set buffer [eco_buffer $name [[$leaf getMaster] getName] $x $y [list $sink]]
  [eco_output_net $buffer] setSigType CLOCK
  # A leaf left with no load goes, with its output net.
  set loads [llength [$leaf_net getBTerms]]
  foreach other [$leaf_net getITerms] {
    if {[$other getInst] ne $leaf} {
      incr loads
    }
  }
  if {!$loads} {
    dict unset ::eco_touched_nets [$leaf_net getName]
    dict set ::eco_removed_cells [$leaf getName] 1
    puts "eco: leaf [$leaf getName] has no load left and is removed"
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  return $buffer
}
