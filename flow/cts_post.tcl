# CLOCK TREE NETS
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK TREE FLAVOUR
# The tree is built from LVT buffers (CTS_ARGS), and every cell of the register tree of port clk, its buffers and clock
# gates down to the registers, takes SLVT here, which keeps its footprint and pins. The SRAM clock chains below are
# planned on the faster tree and stay in LVT, so that the ECO stage can still slow one that arrives early. On route-6
# the same swap made by the ECO stage on the routed database took the own clock table from 94.7 to 77.1 ps of skew and
# from 353.2 to 305.7 ps of insertion at SS. On route-7 that ECO swap cost 30 ps of setup at SS, since the SRAM clock
# chains had been planned against the slower tree and the SRAM read paths lost what the registers gained, and fast-corner
# hold fell to -3.8 ps with no repair after it; here the chains, the repair after the tree and the repair at global
# route all see the faster tree.
source [file join [file dirname [info script]] clock_tree.tcl]
set tree [register_tree_cells $block]
set tree_fast 0
foreach inst $tree {
  if {[regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} fast]} {
    replace_cell [$inst getName] $fast
    incr tree_fast
  }
}
puts "cts_post: [llength $tree] cells in the register tree of clk, $tree_fast of them moved to SLVT"

# FAR LEAF BUFFERS
# The builder balances the tree on the placement estimate, which reads long clock wires short. On route-8's tree
# database the global route read the ten registered slice selects of cache A's D stage 30 ps after every other
# register (337.6 to 346.9 ps, the rest 251.7 to 317.0 ps), which alone took the skew from about 65 to 95 ps: their
# two leaf buffers hang 74 and 105 um from their parent buffer, which drives nine other leaves within 47 um, and the
# wire to them read 54 ps and 166 ps of slew at global route, where the estimate had put those registers within 4 ps
# of the latest. So a leaf buffer more than CTS_LEAF_REACH um from its parent buffer takes the parent's own input net:
# the long wire then stands in place of a buffer stage instead of following it, and the parent's net loses its far
# loads.
set leaf_reach [expr {$::env(CTS_LEAF_REACH) * $micron}]
set tree_names [dict create]
foreach inst $tree {
  dict set tree_names [$inst getName] 1
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set lifted 0
foreach inst $tree {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  set in [[$inst findITerm A] getNet]
  if {$out eq "NULL" || $in eq "NULL"} {
    continue
  }
  # A leaf drives no tree cell that drives anything (the builder's dummy loads drive nothing).
  set leaf 1
  foreach iterm [$out getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $tree_names [$load getName]]} {
      foreach other [$load getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [[$other getNet] getITerms]] > 1} {
          set leaf 0
        }
      }
    }
  }
  set parent [net_driver $in]
  if {!$leaf || $parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
    continue
  }
  set upper [[$parent findITerm A] getNet]
  if {$upper eq "NULL" || [net_driver $upper] eq "" || [llength [$upper getBTerms]] > 0} {
    continue
  }
  lassign [inst_centre $inst] x y
  lassign [inst_centre $parent] px py
  set distance [expr {abs($x - $px) + abs($y - $py)}]
  if {$distance <= $leaf_reach} {
    continue
  }
  lassign [inst_centre [net_driver $upper]] ux uy
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $upper
  incr lifted
  puts [format "cts_post: leaf buffer %s %.1f um from its parent %s now hangs on %s, %.1f um away" [$inst getName] \
          [expr {$distance / $micron}] [$parent getName] [$upper getName] \
          [expr {(abs($x - $ux) + abs($y - $uy)) / $micron}]]
}
puts "cts_post: $lifted far leaf buffers moved up a level"
estimate_parasitics -placement

# Taps are the nets of the core clock tree ahead of any clock gate, found by following buffers from the port.
proc clock_taps {block} {
  set taps {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL" || [dict exists $taps [$next getName]]} {
        continue
      }
      dict set taps [$next getName] $next
      lappend queue $next
    }
  }
  return $taps
}

# A new load joins a net's wire wherever that is nearest, so every pin of a tap is a place to join it, with the
# pin's own arrival.
proc tap_points {net} {
  set points {}
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                      $arrival]
  }
  return $points
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# MACRO CLOCK TAPS
# Each SRAM clock pin gets a buffer of its own beside the macro, fed from the ungated net of the register tree whose
# arrival lands the pin closest to its target. The macro pin is 25 fF, so hanging it on a tree net directly would
# slow every flop on that net.
set macro_clock_pins {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macro_boxes [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock] && [$iterm getNet] eq "NULL"} {
      lappend macro_clock_pins $iterm
    }
  }
}

set taps [clock_taps $block]

# Each macro aims macro_lead earlier than the earliest flop within neighbour_distance (um) of its clock pin, so that
# its input hold of 55 ps is mostly met without buffers. The target never falls below the latest flop less
# skew_budget, so that the macros stay inside the registers' spread once routed. On route-8's tree database (register
# tree in SLVT) the flops spread over 44.5 ps on the placement estimate and over 76.6 ps at global route (262.5 to
# 339.1 ps, the latest 41 ps later), while the macros planned 70 ps before the latest flop arrived 5 to 45 ps later
# than planned, so the cache A data macros came 27 ps before the earliest flop and the skew read 104 ps. With 45 ps
# the target lies at about the earliest flop of the estimate. The targets are set again in every round below, because
# the added stages also move the flops.
set macro_lead 40.0
set neighbour_distance 50.0
set skew_budget 45.0
proc macro_targets {} {
  foreach name {micron macro_clock_pins macro_lead neighbour_distance skew_budget} {
    upvar 1 $name $name
  }
  set arrivals {}
  set places {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ![[$inst getMaster] isBlock]} {
      lappend arrivals $arrival
      lappend places [list {*}[$inst getLocation] $arrival]
    }
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "cts_post: flop arrivals %.1f to %.1f ps" $earliest $latest]
  set targets {}
  foreach iterm $macro_clock_pins {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest $earliest
    foreach place $places {
      lassign $place x y arrival
      if {$arrival < $nearest + $macro_lead && (abs($x - $pin_x) + abs($y - $pin_y)) / $micron < $neighbour_distance} {
        set nearest [expr {min($nearest, $arrival)}]
      }
    }
    dict set targets $iterm [expr {max($nearest - $macro_lead, $latest - $skew_budget)}]
  }
  return $targets
}
puts [format "cts_post: %d macro clock pins, %d taps" [llength $macro_clock_pins] [dict size $taps]]
set targets [macro_targets]

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffers {}
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Buffer outside the macro's halo on its pin edge
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - int(3 * $micron) - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + int(3 * $micron)}]
  }
  set name [$inst getName]_[[$iterm getMTerm] getName]
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  dict set buffers $iterm $buffer
}

# TAP BUFFERS AND REPEATERS
# Each macro buffer is driven from a BUFx4 placed at a pin of its tap, so that the tap net only gains 0.5 fF and a
# short stub, and through BUFx16f repeaters every repeater_step along the way. Hanging the macro buffers' wires of up
# to 190 um on the taps themselves had slowed the flops of those nets by up to 35 ps, and a BUFx16f at the tap (2.3 fF)
# still slowed the whole tree by 29 ps when it sat on the lightly loaded nets near the root. A repeater that lands on
# a macro moves past it toward the tap. Repeaters every 80 um brought B's data macros 25 ps earlier than every 50 um,
# with a third fewer cells.
# The tap buffers, repeaters and delay stages are SLVT, like the register tree: in LVT on route-8's tree database the
# chains to cache B's data macros (227 to 274 um) arrived 23 to 68 ps after their target and up to the latest
# register, and in SLVT 0 to 50 ps after it. With repeaters every 60 um they arrived 5 to 7 ps later again. The macro
# buffers stay LVT, so that the ECO stage can slow one that arrives early.
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set repeater_step 80.0
set repeater_margin [expr {int(2 * $micron)}]

proc clear_chain {buffer} {
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_macro_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    set net $next
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
}

proc build_chain {buffer tap point_x point_y extra} {
  foreach name {block micron tap_master repeater_master repeater_step repeater_margin macro_boxes} {
    upvar 1 $name $name
  }
  lassign [$buffer getLocation] x y
  set stage $buffer
  for {set i 1} {$i <= $extra} {incr i} {
    set stage [add_stage $block $buffer $stage $tap_master d$i $x $y]
  }
  set count 0
  while {abs($point_x - $x) + abs($point_y - $y) > $repeater_step * $micron && $count < 6} {
    set step [expr {int($repeater_step * $micron)}]
    set vertical [expr {min(abs($point_y - $y), $step)}]
    set y [expr {$y + ($point_y < $y ? -$vertical : $vertical)}]
    set horizontal [expr {min(abs($point_x - $x), $step - $vertical)}]
    set x [expr {$x + ($point_x < $x ? -$horizontal : $horizontal)}]
    foreach box $macro_boxes {
      if {$x > [$box xMin] - $repeater_margin - [$repeater_master getWidth] && $x < [$box xMax] + $repeater_margin &&
          $y > [$box yMin] - $repeater_margin - [$repeater_master getHeight] && $y < [$box yMax] + $repeater_margin} {
        if {$point_y < $y} {
          set y [expr {[$box yMin] - $repeater_margin - [$repeater_master getHeight]}]
        } elseif {$point_y > $y} {
          set y [expr {[$box yMax] + $repeater_margin}]
        } elseif {$point_x < $x} {
          set x [expr {[$box xMin] - $repeater_margin - [$repeater_master getWidth]}]
        } else {
          set x [expr {[$box xMax] + $repeater_margin}]
        }
      }
    }
    set stage [add_stage $block $buffer $stage $repeater_master [incr count] $x $y]
  }
  set stage [add_stage $block $buffer $stage $tap_master tap $point_x $point_y]
  [$stage findITerm A] connect $tap
  return $stage
}

proc add_stage {block buffer stage master suffix x y} {
  set inst [odb::dbInst_create $block $master [$buffer getName]_$suffix]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$inst getName]_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  [$stage findITerm A] connect $net
  return $inst
}

# A pin's arrival is predicted as the arrival at the tap pin plus chain_fixed and chain_per_micron for each um to the
# macro buffer, plus the pin's own error of the round before. The line is fitted again to the chains of every round,
# and each pin keeps the best tap pin it has had. A tap already used by other macros costs sharing_cost more, to spread
# the added loads over the tree, and distance_cost keeps the chains short, because their delay is not shared with the
# flops' and takes its own share of the derate.
# On route-7 the chains that the estimate had sent to taps 152 to 155 um away, for their wire delay, reached cache A's
# data macros 2 and 3 49 and 100 ps later at global route than planned, and the chain of 65 um 12 ps later. So a chain
# that needs delay takes it from up to max_delay_stages BUFx4 stages beside its macro buffer (stage_delay each,
# measured again in every round), and distance_cost is the largest lateness per um that route-7 read on a chain
# (0.32 ps/um, cache A's data macro 3), so that a far tap no longer serves as a delay line.
set chain_fixed 60.0
set chain_per_micron 0.5
set distance_cost 0.32
set sharing_cost 3.0
set stage_delay 15.0
set max_delay_stages 4
set best_taps {}
set residuals {}
foreach round {1 2 3 4} {
  set points {}
  dict for {name net} $taps {
    dict set points $name [tap_points $net]
  }
  set users {}
  set chains {}
  dict for {iterm buffer} $buffers {
    clear_chain $buffer
  }
  dict for {iterm buffer} $buffers {
    lassign [$buffer getLocation] x y
    set residual [expr {[dict exists $residuals $iterm] ? [dict get $residuals $iterm] : 0.0}]
    set best ""
    set best_cost 1e9
    dict for {name tap_pins} $points {
      set shared [expr {[dict exists $users $name] ? [dict get $users $name] : 0}]
      foreach point $tap_pins {
        lassign $point inst tap_x tap_y arrival
        if {[string match clkbuf_macro_* [$inst getName]]} {
          continue
        }
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / $micron}]
        set predicted [expr {$arrival + $chain_fixed + $chain_per_micron * $distance + $residual}]
        set extra [expr {max(0, min($max_delay_stages,
                                    int(round(([dict get $targets $iterm] - $predicted) / $stage_delay))))}]
        set predicted [expr {$predicted + $extra * $stage_delay}]
        set cost [expr {abs($predicted - [dict get $targets $iterm]) + $distance_cost * $distance \
                          + $sharing_cost * $shared}]
        if {$cost < $best_cost} {
          set best [list $name $tap_x $tap_y $distance $arrival $extra]
          set best_cost $cost
        }
      }
    }
    lassign $best name tap_x tap_y distance arrival extra
    dict incr users $name
    set first [build_chain $buffer [dict get $taps $name] $tap_x $tap_y $extra]
    dict set chains $iterm [list $first $best]
  }
  estimate_parasitics -placement
  set targets [macro_targets]

  # Delay of the stages beside the macro buffers
  set stage_sum 0.0
  set stage_count 0
  dict for {iterm chain} $chains {
    set extra [lindex $chain 1 5]
    if {$extra > 0} {
      set buffer [dict get $buffers $iterm]
      set outer [$block findInst [$buffer getName]_d$extra]
      set stage_sum [expr {$stage_sum + [pin_arrival [$buffer findITerm A]] - [pin_arrival [$outer findITerm A]]}]
      incr stage_count $extra
    }
  }
  if {$stage_count} {
    set stage_delay [expr {$stage_sum / $stage_count}]
  }

  # Fit of chain delay against length
  set n 0
  set sum_d 0.0
  set sum_t 0.0
  set sum_dd 0.0
  set sum_dt 0.0
  dict for {iterm chain} $chains {
    lassign $chain first choice
    set distance [lindex $choice 3]
    set pin_arrival [pin_arrival $iterm]
    set delay [expr {$pin_arrival - [pin_arrival [$first findITerm A]] - [lindex $choice 5] * $stage_delay}]
    incr n
    set sum_d [expr {$sum_d + $distance}]
    set sum_t [expr {$sum_t + $delay}]
    set sum_dd [expr {$sum_dd + $distance * $distance}]
    set sum_dt [expr {$sum_dt + $distance * $delay}]
    set error [expr {abs($pin_arrival - [dict get $targets $iterm])}]
    if {![dict exists $best_taps $iterm] || $error < [lindex [dict get $best_taps $iterm] 1]} {
      dict set best_taps $iterm [list $choice $error]
    }
  }
  set spread [expr {$n * $sum_dd - $sum_d * $sum_d}]
  if {$spread > 1e-6} {
    set chain_per_micron [expr {max(0.0, ($n * $sum_dt - $sum_d * $sum_t) / $spread)}]
  }
  set chain_fixed [expr {($sum_t - $chain_per_micron * $sum_d) / $n}]
  dict for {iterm chain} $chains {
    lassign $chain first choice
    lassign $choice name tap_x tap_y distance arrival extra
    dict set residuals $iterm [expr {[pin_arrival $iterm] - $arrival - $chain_fixed - $chain_per_micron * $distance
                                     - $extra * $stage_delay}]
  }
  puts [format "cts_post: round %d, chain delay %.1f ps + %.3f ps/um, %.1f ps a delay stage (%d stages)" $round \
          $chain_fixed $chain_per_micron $stage_delay $stage_count]
}
dict for {iterm entry} $best_taps {
  set buffer [dict get $buffers $iterm]
  clear_chain $buffer
  lassign [lindex $entry 0] name tap_x tap_y distance arrival extra
  dict set chains $iterm [list [build_chain $buffer [dict get $taps $name] $tap_x $tap_y $extra] [lindex $entry 0]]
}
estimate_parasitics -placement
set targets [macro_targets]

set stages 0
dict for {iterm chain} $chains {
  lassign $chain first choice
  lassign $choice name tap_x tap_y distance arrival extra
  set input_arrival [pin_arrival [$first findITerm A]]
  set pin_arrival [pin_arrival $iterm]
  set count 0
  set stage $first
  while {$stage ne [dict get $buffers $iterm] && $count < 16} {
    incr count
    foreach load [[[$stage findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set stage [$load getInst]
      }
    }
  }
  incr stages $count
  puts [format "cts_post: %-45s tap %-28s at %6.1f, %5.1f um, %d stages (%d delay), target %6.1f, arrival %6.1f" \
          [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name $input_arrival $distance $count $extra \
          [dict get $targets $iterm] $pin_arrival]
}
puts "cts_post: $stages tap buffers and repeaters"

# FAR REGISTERS
source [file join [file dirname [info script]] clock_sinks.tcl]

# WIDE NETS
# On route-6 the extraction read 335 ps of slew at FF, over the 320 ps limit, on 18 pins of one net: 94 loads of a
# BUFx10 within 25 um, routed on M2, which the global-route estimate had read under 65% of the limit. Each signal net
# of more than wide_net_loads loads that a buffer drives is split here between the buffer and clones of it placed
# beside it, each clone taking one part of the loads, cut along the longer side of their bounding box; the part whose
# centre lies nearest the buffer stays on it. The clones share the buffer's input net, so no stage is added. On
# route-6's tree database the split made 48 clones and cost 1.4 ps of estimated setup before repair. After global
# routing it cost 8.2 ps (the input nets were routed again), and with each clone at the centre of its loads 20.6 ps,
# so it runs here, ahead of the repair below and of the global route.
set wide_net_loads 64
set split_nets 0
set split_clones 0
set wide_unsplit {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= $wide_net_loads} { continue }
  set clock_loads 0
  foreach l $loads {
    set lib_pin [lindex [get_lib_pins -quiet */[[[$l getInst] getMaster] getName]/[[$l getMTerm] getName]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} { incr clock_loads }
  }
  if {$clock_loads} { lappend wide_unsplit "[$net getName] ([llength $loads], clock net)"; continue }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} { lappend wide_unsplit "[$net getName] ([llength $loads], no cell driver)"; continue }
  set dinst [$driver getInst]
  set master [$dinst getMaster]
  if {![regexp {^BUFx} [$master getName]]} { lappend wide_unsplit "[$net getName] ([llength $loads], [$master getName])"; continue }
  set innet [[$dinst findITerm A] getNet]
  # sort loads along the longer side of their bounding box and cut them into groups of at most wide_net_loads
  set pts {}
  foreach l $loads { lassign [$l getAvgXY] - x y; lappend pts [list $l $x $y] }
  set xs [lmap p $pts {lindex $p 1}]
  set ys [lmap p $pts {lindex $p 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set pts [lsort -integer -index $axis $pts]
  set groups [expr {([llength $pts] + $wide_net_loads - 1) / $wide_net_loads}]
  set size [expr {([llength $pts] + $groups - 1) / $groups}]
  lassign [$dinst getLocation] dx dy
  set best -1; set bestd 0
  set cents {}
  for {set g 0} {$g < $groups} {incr g} {
    set grp [lrange $pts [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $grp {lindex $p 1}]]] / [llength $grp])}]
    set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $grp {lindex $p 2}]]] / [llength $grp])}]
    lappend cents [list $cx $cy]
    set d [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$best < 0 || $d < $bestd} { set best $g; set bestd $d }
  }
  for {set g 0} {$g < $groups} {incr g} {
    if {$g == $best} { continue }
    set name "[$dinst getName]_split$g"
    set clone [odb::dbInst_create $block $master $name]
    set cnet [odb::dbNet_create $block "[$net getName]_split$g"]
    [$clone findITerm A] connect $innet
    [$clone findITerm Y] connect $cnet
    foreach p [lrange $pts [expr {$g * $size}] [expr {($g + 1) * $size - 1}]] {
      set l [lindex $p 0]
      $l disconnect
      $l connect $cnet
    }
    $clone setLocation $dx $dy
    $clone setPlacementStatus PLACED
    incr split_clones
  }
  incr split_nets
}
puts "cts_post: $split_nets nets over $wide_net_loads loads split over $split_clones cloned buffers"
foreach w $wide_unsplit { puts "cts_post: wide net not split: $w" }

# PORT BUFFERS
# Sign-off on route-7 read the worst signal slew, 437.6 ps at SS against the 320 ps limit, at the input of a port buffer:
# the placer had put it between its pin and loads far away, so the port's driving cell (a BUFx2 in the constraints)
# drove a long wire that no repair may buffer, since it is the port's own net. On route-6 the worst was the far end
# of a 130 um wire from a BUFx2 port buffer, which the global-route estimate had read under 65% of the limit. So every
# port buffer more than CTS_PORT_REACH um from its pin moves to the pin, inside the core, or where a macro lies at the
# pin to the nearest place beside or beyond that macro if that is nearer than its own, and an
# input port buffer whose loads span more than CTS_PORT_WIRE_LENGTH um takes BUFx6f (route-6: 278 ps on that 130 um
# wire, against 339 ps with BUFx2). The repair below then buffers the buffers' other nets, which are its own to mend.
set port_reach [expr {$::env(CTS_PORT_REACH) * $micron}]
set core [$block getCoreArea]
set port_moved 0
set port_sized 0
set port_blocked 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set buffer [$iterm getInst]
  if {![regexp {^BUFx(\w+)_ASAP7_75t_(L|R|SL)$} [[$buffer getMaster] getName] - size flavour]} {
    continue
  }
  set pin_box [$port getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$buffer getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set now [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  if {$now > $port_reach} {
    set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $pin_y - $height / 2))}]
    # Where a macro lies at the pin, the nearest place beside or beyond it
    set candidates [list [list $x $y]]
    foreach macro $macro_boxes {
      if {$x + $width > [$macro xMin] - $micron && $x < [$macro xMax] + $micron &&
          $y + $height > [$macro yMin] - $micron && $y < [$macro yMax] + $micron} {
        set candidates [list [list [expr {[$macro xMin] - 2 * $micron - $width}] $y] \
                          [list [expr {[$macro xMax] + 2 * $micron}] $y] \
                          [list $x [expr {[$macro yMin] - 2 * $micron - $height}]] \
                          [list $x [expr {[$macro yMax] + 2 * $micron}]]]
        break
      }
    }
    set best ""
    foreach candidate $candidates {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cx + $width > [$core xMax] || $cy < [$core yMin] || $cy + $height > [$core yMax]} {
        continue
      }
      set free 1
      foreach macro $macro_boxes {
        if {$cx + $width > [$macro xMin] - $micron && $cx < [$macro xMax] + $micron &&
            $cy + $height > [$macro yMin] - $micron && $cy < [$macro yMax] + $micron} {
          set free 0
        }
      }
      set distance [expr {abs($cx + $width / 2 - $pin_x) + abs($cy + $height / 2 - $pin_y)}]
      if {$free && $distance < $now && ($best eq "" || $distance < [lindex $best 2])} {
        set best [list $cx $cy $distance]
      }
    }
    if {$best ne ""} {
      $buffer setLocation [expr {round([lindex $best 0])}] [expr {round([lindex $best 1])}]
      incr port_moved
      if {[llength $candidates] > 1} {
        incr port_blocked
        puts [format "cts_post: port buffer %s of %s moved beside the macro at its pin, %.1f um from the pin (%.1f before)" \
                [$buffer getName] [$port getName] [expr {[lindex $best 2] / $micron}] [expr {$now / $micron}]]
      }
    } else {
      puts [format "cts_post: port buffer %s of %s kept %.1f um from its pin: no nearer free place" \
              [$buffer getName] [$port getName] [expr {$now / $micron}]]
    }
  }
  if {[$port getIoType] eq "INPUT" && [lsearch {2 3 4f} $size] >= 0} {
    set xs {}
    set ys {}
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      lassign [$load getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                     - [tcl::mathfunc::min {*}$ys]) / $micron}]
    if {$span > $::env(CTS_PORT_WIRE_LENGTH)} {
      replace_cell [$buffer getName] BUFx6f_ASAP7_75t_$flavour
      incr port_sized
    }
  }
}
puts "cts_post: $port_moved port buffers moved to their pins ($port_blocked of them beside a macro), $port_sized sized up to BUFx6f"

# TIMING REPAIR
# Port budgets count from the mean clock arrival once the tree exists, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# The stock helper reads its margins from the environment, and this stage has its own.
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
