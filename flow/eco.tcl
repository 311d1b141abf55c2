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
set slack_before [dict create]
foreach corner $::env(CORNERS) {
  foreach min_max {max min} {
    dict set slack_before $corner $min_max [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
  }
}

# Detailed routing on the routed database did not work here: on route-6 its first pass read 1.2 million violations at
# 30% and 38 GB, with every net's guides and with only the edited nets' guides. So the stage makes only edits that
# keep every cell's footprint, pins and place, and the routing stays as it is. Moves, new cells and sizing belong to
# the stages before detailed routing.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} size
  return [list $size {*}[$inst getLocation] [$inst getOrient]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [footprint $inst]]
}

# The incremental global router is not started here: at its end it destroys the wires of every net that the edits
# touched (seen on route-6, where a swapped clock buffer's nets lost their wires and arrived 14 ps early once
# extracted).

# CLOCK TREE FLAVOUR
# The tree stage moves the register tree to SLVT before it plans the SRAM clock chains (cts_post.tcl), so this step
# only finds the tree's cells that came later in LVT, such as the repeaters for far registers. Every cell of the
# register tree of port clk, its buffers and clock gates down to the registers, takes SLVT, which keeps its footprint
# and pins. The SRAM clock chains
# (clkbuf_macro_*) keep their flavour, so the offset step below can still slow those that arrive early. On route-6's
# routed database (1,265 cells moved, 4 SRAM clock buffers then slowed), the own clock table on sign-off's extraction
# of that layout read insertion 305.7 ps and skew 77.1 ps at SS (353.2 and 94.7 after the ECO without this step) and
# 220.7 and 72.0 ps at FF (236.1 and 81.2); the stage read setup at SS +7.4 ps (+3.9 before it) and hold at FF +4.5 ps
# (+2.2). With the SRAM chains moved as well, they arrived 96 ps before the latest register at SS, and none could be
# slowed back.
source [file join [file dirname [info script]] clock_tree.tcl]
set clock_cells [register_tree_cells $block]
set faster 0
foreach inst $clock_cells {
  if {[regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} fast]} {
    replace_cell [$inst getName] $fast
    incr faster
  }
}
puts "eco: [llength $clock_cells] cells in the register tree of clk, $faster of them moved to SLVT"
report_corners slvt

# MACRO CLOCK OFFSET
# The SRAM clock pins that arrive more than the skew target before the latest register take the slower Vt on their
# own clock buffer (12 ps at SS on route-6's BUFx12).
set latest 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set offset_floor [expr {$latest - $::env(ECO_CLOCK_SKEW_TARGET)}]
set slowed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  foreach lib_pin [get_lib_pins "[get_property $cell ref_name]/*"] {
    set iterm [$inst findITerm [get_name $lib_pin]]
    if {![get_property $lib_pin is_clock] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[get_full_name $cell]/[get_name $lib_pin]"]
    set arrival [get_property $pin arrival_max_rise]
    set net [$iterm getNet]
    set buffer ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    if {$arrival >= $offset_floor || $buffer eq "" || [llength [$net getITerms]] != 2} {
      continue
    }
    set master [[$buffer getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
      replace_cell [$buffer getName] $slower
      incr slowed
      puts [format "eco: %s arrives at %.1f ps, its buffer %s takes %s" [get_full_name $pin] $arrival \
              [$buffer getName] $slower]
    }
  }
}
puts [format "eco: latest register %.1f ps, %d SRAM clock buffers slowed" $latest $slowed]
report_corners offset

# SETUP AND HOLD BY VT SWAPS
# repair_timing on the routed database crashed at its first swap on route-7 and route-9 (segmentation fault in
# GlobalRouter::addDirtyNet, called from dbInst::swapMaster), so the swaps are chosen here and made with replace_cell,
# which the register-tree step above has used on route-6's routed database without a fault. Each round takes the
# worst path to every endpoint under the margin at the slow corner and moves its cells one Vt faster (RVT to LVT to
# SLVT), leaving out the clock network, the SRAMs and any cell whose pins read less than eco_hold_guard of hold slack;
# then the worst path to every hold endpoint under zero at the fast corner has its cells moved one Vt slower where their
# pins keep eco_setup_guard of setup slack. A round that changes nothing ends the loop. The check at the end of the
# stage still refuses a result that misses a check that it met before, or misses it by more.
set eco_setup_margin 5.0
set eco_hold_guard 10.0
set eco_setup_guard 30.0
set ::clock_cell_names [dict create]
foreach inst $clock_cells {
  dict set ::clock_cell_names [$inst getName] 1
}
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
# One pass of a repair over the cells of its paths: each cell not yet seen, outside the clock network and the SRAMs,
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
set faster_cells 0
set slower_cells 0
# A cell moves one way only, so that the two repairs cannot undo each other.
set made_faster [dict create]
set made_slower [dict create]
for {set round 1} {$round <= 20} {incr round} {
  set setup_cells [eco_path_cells -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
                     -slack_max $eco_setup_margin]
  set faster [eco_swap_pass $setup_cells min $eco_hold_guard {L SL R L} made_faster made_slower]
  set hold_cells [eco_path_cells -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 \
                    -slack_max 0.0]
  set slower [eco_swap_pass $hold_cells max $eco_setup_guard {SL L L R} made_slower made_faster]
  incr faster_cells $faster
  incr slower_cells $slower
  set changed [expr {$faster + $slower}]
  puts "eco: round $round, $changed cells swapped"
  report_corners "round$round"
  if {!$changed} {
    break
  }
}
puts "eco: $faster_cells swaps to a faster Vt, $slower_cells to a slower one"
report_corners swapped

# LEFT FOR THE STAGES BEFORE ROUTING
# Clock pins over the slew target and signal pins over 85% of the limit are listed, since mending them moves cells.
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW_TARGET)} {
    puts [format "eco: not mended: clock pin %s slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
  }
}
foreach pin [get_pins -filter "direction==input" *] {
  if {[get_property $pin slew_max] > $::env(ECO_SLEW_TARGET)} {
    puts [format "eco: not mended: pin %s slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
  }
}

# CHANGES
# The extraction reorders the database's wires, and its DEF then lost nine short M2 segments in the GDS (sign-off's
# lvs check on route-6's first ECO database). So this session only writes the swaps, and eco_apply.tcl makes them
# on a fresh copy of the routed database.
set swapped 0
set swaps [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "eco: cell $name was added"
  }
  lassign [dict get $cells_before $name] master place
  if {$place ne [footprint $inst]} {
    error "eco: cell $name changed its footprint or place"
  }
  if {$master ne [[$inst getMaster] getName]} {
    puts $swaps [list $name [[$inst getMaster] getName]]
    incr swapped
  }
}
close $swaps
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco: cells were removed"
}
puts "eco: $swapped Vt swaps, no cell added, moved or resized"

# RESULT
read_extraction $::env(RESULTS_DIR)/6_0_eco_out.spef
report_corners after
# The edits may not make a check miss, nor make a missed one worse: a database that misses before the stage keeps the
# stage's gain, and sign-off judges what remains.
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach min_max {max min} {
    set after [sta::worst_slack_scene $scene $min_max]
    set before [dict get $slack_before $corner $min_max]
    if {$after < 0 && $after < $before} {
      error [format "eco: %s is missed at %s after the edits (%s ps, %s ps before)" \
               [expr {$min_max eq "max" ? "setup" : "hold"}] $corner [sta::format_time $after 1] \
               [sta::format_time $before 1]]
    }
  }
}

