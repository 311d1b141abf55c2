source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_lib.tcl]

read_routed_timing $::env(RESULTS_DIR)/6_0_eco_in.spef before
set slack_before [dict create]
foreach corner $::env(CORNERS) {
  foreach min_max {max min} {
    dict set slack_before $corner $min_max [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
  }
}

# The Vt swaps below keep every cell's footprint, pins and place, so the nets keep their wires. Edits that add cells
# are chosen at the end of this session and made with routing by eco_apply.tcl.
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

# EARLY REGISTERS
# Registers that arrive more than ECO_CLOCK_SKEW_TARGET before the latest sink slow their own leaf
# (eco_early_registers in eco_lib.tcl).
lassign [eco_early_registers $block $clock_cells $::env(ECO_CLOCK_SKEW_TARGET)] early_slowed early_unmended
puts "eco: $early_slowed leaf steps to a slower Vt for early registers, $early_unmended not mended"
report_corners early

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
set ::clock_cell_names [dict create]
foreach inst $clock_cells {
  dict set ::clock_cell_names [$inst getName] 1
}
lassign [eco_swap_rounds eco] faster_cells slower_cells
puts "eco: $faster_cells swaps to a faster Vt, $slower_cells to a slower one"
report_corners swapped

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


# Slack before the stage, for the check after routing (eco_check.tcl)
set before_file [open $::env(RESULTS_DIR)/6_0_eco_before.txt w]
dict for {corner checks} $slack_before {
  dict for {min_max slack} $checks {
    puts $before_file [list $corner $min_max $slack]
  }
}
close $before_file

# EDITS WITH ROUTING
# Chosen here on the extraction of the swapped database and recorded in 6_0_eco_edits.tcl as calls of the
# procedures in eco_lib.tcl, which eco_apply.tcl makes again on a fresh copy of the routed database before it
# routes the nets that they touched. The new nets carry no parasitics in this session, so the slack that it reports
# after the edits is an estimate; eco_check.tcl reads the routed result on a new extraction.
set edit_log [open $::env(RESULTS_DIR)/6_0_eco_edits.tcl w]
proc eco_record {log args} {
  puts $log $args
  {*}$args
}
proc eco_pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc eco_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Clock pins over the slew target. On route-9 the worst, 104.6 ps at TT against the limit of 60 ps, hung 30 um from
# its leaf buffer on a wire that the router had taken round a detour of about 100 um under an SRAM. Each such pin
# gets a copy of its leaf buffer beside it, fed from the leaf's input net, in place of the leaf's wire.
set count 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $::env(ECO_CLOCK_SLEW_TARGET)} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [eco_driver [$iterm getNet]]
  if {$driver eq "" || ![eco_is_buffer [$driver getInst]]} {
    puts [format "eco: not mended: clock pin %s slew %.1f ps, not driven by a buffer" [get_full_name $pin] $slew]
    continue
  }
  lassign [eco_pin_xy $pin] x y
  # The leaf may be removed by the edit.
  set leaf [[$driver getInst] getName]
  eco_record $edit_log eco_clock_sibling eco_clk_$count [get_full_name $pin] $x $y
  puts [format "eco: clock pin %s slew %.1f ps takes its own copy of %s" [get_full_name $pin] $slew $leaf]
  incr count
}

# Signal pins over the slew target, by net. On route-9 the worst was the net of a port buffer at the bottom edge
# with both its loads 112 to 143 um away and no repeater between. A repeater, a copy of the net's driver where that
# is a buffer and a BUFx4f otherwise, stands half way between the driver and the loads that lie more than half the
# furthest load's distance from it, and drives those loads.
set slow_nets [dict create]
foreach pin [get_pins -filter "direction==input" *] {
  set slew [get_property $pin slew_max]
  if {$slew <= $::env(ECO_SLEW_TARGET)} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  dict set slow_nets [$net getName] [get_nets -of_objects $pin]
  puts [format "eco: pin %s slew %.1f ps" [get_full_name $pin] $slew]
}
set count 0
dict for {name sta_net} $slow_nets {
  set driver [eco_driver [sta::sta_to_db_net $sta_net]]
  if {$driver eq ""} {
    puts "eco: not mended: net $name has no driving cell"
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  set loads {}
  set furthest 0
  foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list [get_full_name $pin] $x $y $distance]
    set furthest [expr {max($furthest, $distance)}]
  }
  set far {}
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign $load pin x y distance
    if {$distance > $furthest / 2.0} {
      lappend far $pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  set x [expr {($dx + $sx / [llength $far]) / 2000.0}]
  set y [expr {($dy + $sy / [llength $far]) / 2000.0}]
  set cell BUFx4f_ASAP7_75t_L
  if {[eco_is_buffer [$driver getInst]]} {
    set cell [[[$driver getInst] getMaster] getName]
  }
  eco_record $edit_log eco_buffer eco_slew_$count $cell [format %.3f $x] [format %.3f $y] $far
  puts [format "eco: net %s (%.0f um to its furthest load) takes repeater %s at (%.1f, %.1f) for %d of %d loads" \
          $name [expr {$furthest / 1000.0}] $cell $x $y [llength $far] [llength $loads]]
  incr count
}

# Hold under eco_hold_target at the fast corner. Each endpoint gets an RVT BUFx2 beside it, in front of its pin,
# where its setup slack at the slow corner is at least eco_setup_guard, in up to three rounds. On route-9 the one
# miss was a scan-input hop whose two buffers were RVT already, so no Vt swap could slow it. Sign-off read that hop
# 1.6 ps worse than this session, hence a target above zero; but the stock margin of 10 ps put 127 endpoints of
# route-9 under target, and the detailed route of their 139 buffers ended its first pass with 1,048 violations and
# stopped twice on DRT-1231 in the untouched nets that it tore up to mend them (below). Only 8 endpoints read under
# 4 ps.
set eco_hold_target 5.0
set count 0
for {set round 1} {$round <= 3} {incr round} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max [expr {$eco_hold_target - 1e-3}]] {
    lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  set added 0
  foreach end $ends {
    lassign $end pin slack
    set name [get_full_name $pin]
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
      puts [format "eco: not mended: hold %.1f ps at port %s" $slack $name]
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $::eco_setup_guard} {
      puts [format "eco: not mended: hold %.1f ps at %s, setup %.1f ps" $slack $name $setup]
      continue
    }
    lassign [eco_pin_xy $pin] x y
    eco_record $edit_log eco_buffer eco_hold_$count BUFx2_ASAP7_75t_R $x $y [list $name]
    puts [format "eco: round %d, hold %.1f ps at %s (setup %.1f ps) takes eco_hold_%d" $round $slack $name $setup \
            $count]
    incr count
    incr added
  }
  if {!$added} {
    break
  }
}
close $edit_log
puts "eco: [llength [dict keys $::eco_touched_nets]] nets to route again"
report_corners edited
