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

# VT SWAPS
# Margins of the swap rounds in ps, the same before and after routing: setup is repaired to eco_setup_margin at the
# slow corner, a cell moves faster only with eco_hold_guard of hold left, and slower only with eco_setup_guard of
# setup left.
set ::eco_setup_margin 5.0
set ::eco_hold_guard 10.0
set ::eco_setup_guard 30.0
# The cells that drive the worst path to each endpoint that find_timing_paths gives with these arguments. They are
# collected before any swap, since a swap frees the paths that the timer found.
proc eco_path_cells {args} {
  set cells {}
  foreach path_end [find_timing_paths {*}$args] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      lappend cells $cell
    }
  }
  return $cells
}
proc eco_cell_slack {cell min_max} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc eco_swap {cell from to} {
  set master [get_property $cell ref_name]
  if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" other] || [get_lib_cells -quiet */$other] eq ""} {
    return 0
  }
  replace_cell [[sta::sta_to_db_inst $cell] getName] $other
  return 1
}
# One pass of a repair over the cells of its paths: each cell not yet seen, outside the clock network, the SRAMs and
# the registers (on route-9's routed ECO database, the post-route rounds with a launching SDFHx1 among their 12 swaps,
# moved to SLVT, read setup at SS -1,212.7 ps with the platform's Liberty; the 11 without it read +5.3 ps),
# not moved the other way before, and with at least guard ps of slack on the other check, moves one Vt the repair's
# way. Returns the number of cells moved.
proc eco_swap_pass {cells check guard steps made other_made} {
  upvar $made moved
  upvar $other_made moved_other
  set seen [dict create]
  set count 0
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[dict exists $::clock_cell_names $name] || [[$inst getMaster] isBlock]
        || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]
        || [dict exists $moved_other $name] || [eco_cell_slack $cell $check] < $guard} {
      continue
    }
    foreach {from to} $steps {
      if {[eco_swap $cell $from $to]} {
        dict set moved $name 1
        incr count
        break
      }
    }
  }
  return $count
}
# Rounds of Vt swaps on the paths under eco_setup_margin at the slow corner and under zero hold at the fast corner,
# until a round changes nothing (at most 20). A cell moves one way only, so that the two repairs cannot undo each
# other. Returns the numbers of cells moved faster and slower. The caller sets clock_cell_names (the clock network,
# which keeps its flavour).
proc eco_swap_rounds {prefix} {
  set faster_cells 0
  set slower_cells 0
  set made_faster [dict create]
  set made_slower [dict create]
  for {set round 1} {$round <= 20} {incr round} {
    set setup_cells [eco_path_cells -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
                       -slack_max $::eco_setup_margin]
    set faster [eco_swap_pass $setup_cells min $::eco_hold_guard {L SL R L} made_faster made_slower]
    set hold_cells [eco_path_cells -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max 0.0]
    set slower [eco_swap_pass $hold_cells max $::eco_setup_guard {SL L L R} made_slower made_faster]
    incr faster_cells $faster
    incr slower_cells $slower
    set changed [expr {$faster + $slower}]
    puts "$prefix: round $round, $changed cells swapped"
    report_corners "round$round"
    if {!$changed} {
      break
    }
  }
  return [list $faster_cells $slower_cells]
}

# The Vt swaps listed in `file` (cell name and new master a line), made with replace_cell. Returns their number.
proc eco_apply_swaps {block file} {
  set input [open $file]
  set count 0
  foreach line [split [string trim [read $input]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no cell $name in the routed database"
    }
    set before [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $before {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
      error "eco: $name is $before, and $master is not a Vt swap of it"
    }
    replace_cell $name $master
    incr count
  }
  close $input
  return $count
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

# EARLY REGISTERS (eco.tcl)
# Registers whose clock pin arrives more than ECO_CLOCK_SKEW_TARGET before the latest sink of clk (register or SRAM
# clock pin) slow their own leaf, the register-tree cell that drives their clock pins, one Vt step at a time (SLVT to
# LVT to RVT), which keeps its footprint, pins and wires. The tree stage hangs a leaf buffer that lies more than
# CTS_LEAF_REACH from its parent on the parent's input net (cts_post.tcl, FAR LEAF BUFFERS); the leaf then skips a
# buffer stage, and its registers arrive early wherever the routed wire is faster than the stage it replaced. On
# route-14 the own clock table read 84.2 ps of skew at SS only because 18 flops of cache A's line-buffer row 1, on such
# leaves, arrived 80.4 to 84.2 ps before the latest sink; the step before this one had put the whole register tree in
# SLVT. Every sink behind the leaf counts (registers, and SRAM clock pins behind a tap buffer on the leaf's net). A step
# is kept only if the latest of those sinks stays at or before the latest sink of clk, none of their cells is left with
# less than eco_setup_margin of setup slack at an output, and none with a new hold miss at an input, worse than it read
# before; else it is undone and the leaf is named as not mended.
proc eco_pin_slack {pin min_max} {
  set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return 1e9
  }
  return $slack
}
# The tree builder's dummy loads (clkload*) drive nothing.
proc eco_drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && ([llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]])} {
      return 0
    }
  }
  return 1
}
# The clock sinks behind tree cell `inst` (full pin names of `sink_names`), following the tree's buffers, inverters
# and clock gates; a load that is neither, and drives something, is returned as foreign.
proc eco_cone_sinks {inst sink_names} {
  set sinks {}
  set foreign {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [eco_output_net $cell]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name [$load getName]/[[$iterm getMTerm] getName]
      if {[dict exists $sink_names $name]} {
        lappend sinks [dict get $sink_names $name]
      } elseif {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]] && ![dict exists $seen [$load getName]]} {
        dict set seen [$load getName] 1
        lappend queue $load
      } elseif {![dict exists $seen [$load getName]] && ![eco_drives_nothing $load]} {
        lappend foreign $name
      }
    }
  }
  return [list $sinks $foreign]
}
proc eco_cone_state {sinks} {
  set earliest 1e9
  set latest -1e9
  set setup 1e9
  set hold 1e9
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      set direction [get_property $other direction]
      if {$direction eq "output"} {
        set setup [expr {min($setup, [eco_pin_slack $other max])}]
      } elseif {$direction eq "input" && [get_full_name $other] ne [get_full_name $pin]} {
        set hold [expr {min($hold, [eco_pin_slack $other min])}]
      }
    }
  }
  return [list $earliest $latest $setup $hold]
}
# Returns the number of leaf steps made and of leaves not mended. `clock_cells` are the register tree's cells
# (register_tree_cells in clock_tree.tcl).
proc eco_early_registers {block clock_cells target} {
  set clock_cell_set [dict create]
  foreach inst $clock_cells {
    dict set clock_cell_set [$inst getName] 1
  }
  set slowed 0
  set refused [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    # Every sink of clk by its database name, the latest, and each register's leaf.
    set latest_sink -1e9
    set sink_names [dict create]
    set registers {}
    foreach pin [all_registers -clock clk -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      set latest_sink [expr {max($latest_sink, $arrival)}]
      set iterm [sta::sta_to_db_pin $pin]
      dict set sink_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set leaf ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set leaf [[$other getInst] getName]
        }
      }
      lappend registers [list $pin $arrival $leaf]
    }
    set floor [expr {$latest_sink - $target}]
    set leaves [dict create]
    foreach entry $registers {
      lassign $entry pin arrival leaf
      if {$arrival >= $floor || [dict exists $refused $leaf]} {
        continue
      }
      if {![dict exists $clock_cell_set $leaf]} {
        puts [format "eco: not mended: early clock pin %s at %.1f ps, not driven by the register tree" \
                [get_full_name $pin] $arrival]
        dict set refused $leaf 1
        continue
      }
      dict set leaves $leaf 1
    }
    puts [format "eco: early round %d, latest sink %.1f ps, floor %.1f ps, %d leaves with earlier registers" \
            $round $latest_sink $floor [dict size $leaves]]
    set changed 0
    foreach leaf [dict keys $leaves] {
      set inst [$block findInst $leaf]
      lassign [eco_cone_sinks $inst $sink_names] sinks foreign
      if {[llength $foreign]} {
        puts "eco: not mended: leaf $leaf also drives [llength $foreign] pins outside the tree: [lrange $foreign 0 3]"
        dict set refused $leaf 1
        continue
      }
      lassign [eco_cone_state $sinks] earliest latest setup hold
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]
          && ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
        puts [format "eco: not mended: leaf %s (%s), %d sinks at %.1f to %.1f ps, no slower Vt" $leaf $master \
                [llength $sinks] $earliest $latest]
        dict set refused $leaf 1
        continue
      }
      replace_cell $leaf $slower
      lassign [eco_cone_state $sinks] new_earliest new_latest new_setup new_hold
      if {$new_latest > $latest_sink || ($new_setup < $::eco_setup_margin && $new_setup < $setup)
          || ($new_hold < 0 && $new_hold < $hold)} {
        replace_cell $leaf $master
        puts [format "eco: not mended: leaf %s as %s would read %d sinks at %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" \
                $leaf $slower [llength $sinks] $new_earliest $new_latest $new_setup $new_hold]
        dict set refused $leaf 1
        continue
      }
      puts [format "eco: leaf %s takes %s: %d sinks at %.1f to %.1f ps (were %.1f to %.1f), setup %.1f ps, hold %.1f ps" \
              $leaf $slower [llength $sinks] $new_earliest $new_latest $earliest $latest $new_setup $new_hold]
      incr slowed
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  return [list $slowed [dict size $refused]]
}
