# MACRO CLOCK TAPS
# Each SRAM clock pin gets a buffer of its own beside the macro, fed from the ungated net of the register tree whose
# arrival lands the pin closest to its target. The macro pin is 25 fF, so hanging it on a tree net directly would
# slow every flop on that net.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock] && [$iterm getNet] eq "NULL"} {
      lappend macro_clock_pins $iterm
    }
  }
}

# Taps are the nets of the core clock tree ahead of any clock gate, found by following buffers from the port.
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
    set output [$inst findITerm Y]
    set next [$output getNet]
    if {$next eq "NULL" || [dict exists $taps [$next getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set driver [get_pins [$inst getName]/Y]
    dict set taps [$next getName] [list $next $driver [get_property $driver arrival_max_rise] $x $y]
    lappend queue $next
  }
}

set flop_arrivals {}
set flop_places {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lappend flop_arrivals $arrival
    lappend flop_places [list {*}[$inst getLocation] $arrival]
  }
}
set flop_earliest [tcl::mathfunc::min {*}$flop_arrivals]
set flop_latest [tcl::mathfunc::max {*}$flop_arrivals]
puts [format "cts_post: %d macro clock pins, %d taps, flop arrivals %.1f to %.1f ps" \
        [llength $macro_clock_pins] [dict size $taps] $flop_earliest $flop_latest]

# Each macro aims macro_lead earlier than the earliest flop within neighbour_distance (um) of its clock pin, so that
# its input hold of 55 ps is mostly met without buffers. The target never falls below the latest flop less
# skew_budget, which keeps flop spread plus lead within 70 ps and leaves 10 ps of the skew limit for routing.
set macro_lead 40.0
set neighbour_distance 50.0
set skew_budget 70.0
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffer_delay 25.0
set wire_delay 0.3
set distance_cost 0.1
set tap_reach 100.0
set sharing_cost 3.0
set targets {}
set buffers {}
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set neighbours {}
  foreach place $flop_places {
    lassign $place x y arrival
    if {(abs($x - $pin_x) + abs($y - $pin_y)) / $micron < $neighbour_distance} {
      lappend neighbours $arrival
    }
  }
  set nearest [expr {[llength $neighbours] ? [tcl::mathfunc::min {*}$neighbours] : $flop_earliest}]
  set target [expr {max($nearest - $macro_lead, $flop_latest - $skew_budget)}]
  dict set targets $iterm $target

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
  dict set buffers $iterm [list $buffer $buffer_delay]
}

# A pin's arrival is predicted as the tap's arrival, the buffer's own delay and wire_delay for each um between tap and
# buffer. Taps beyond tap_reach, or already feeding other macro buffers, are costly, because the added wire also
# slows the flops on the tap. After each round the buffers' own delays and the taps' arrivals are measured again,
# and every pin keeps the best tap it has had.
set best_taps {}
foreach round {1 2 3 4} {
  set users {}
  dict for {iterm entry} $buffers {
    lassign $entry buffer delay
    lassign [$buffer getLocation] x y
    set best ""
    set best_cost 1e9
    dict for {name tap} $taps {
      lassign $tap net driver arrival tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / $micron}]
      set predicted [expr {$arrival + $delay + $wire_delay * $distance}]
      set shared [expr {[dict exists $users $name] ? [dict get $users $name] : 0}]
      set cost [expr {abs($predicted - [dict get $targets $iterm]) + $distance_cost * $distance \
                        + max(0.0, $distance - $tap_reach) + $sharing_cost * $shared}]
      if {$cost < $best_cost} {
        set best $name
        set best_cost $cost
      }
    }
    dict incr users $best
    set input [$buffer findITerm A]
    set net [lindex [dict get $taps $best] 0]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
  }
  estimate_parasitics -placement

  dict for {name tap} $taps {
    lassign $tap net driver arrival tap_x tap_y
    dict set taps $name [list $net $driver [get_property $driver arrival_max_rise] $tap_x $tap_y]
  }
  dict for {iterm entry} $buffers {
    lassign $entry buffer delay
    lassign [$buffer getLocation] x y
    set name [[[$buffer findITerm A] getNet] getName]
    lassign [dict get $taps $name] net driver tap_arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / $micron}]
    set pin_arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    dict set buffers $iterm [list $buffer [expr {$pin_arrival - $tap_arrival - $wire_delay * $distance}]]
    set error [expr {abs($pin_arrival - [dict get $targets $iterm])}]
    if {![dict exists $best_taps $iterm] || $error < [lindex [dict get $best_taps $iterm] 1]} {
      dict set best_taps $iterm [list $net $error]
    }
  }
}
dict for {iterm entry} $best_taps {
  set input [[lindex [dict get $buffers $iterm] 0] findITerm A]
  if {[$input getNet] ne [lindex $entry 0]} {
    $input disconnect
    $input connect [lindex $entry 0]
  }
}
estimate_parasitics -placement

dict for {iterm entry} $buffers {
  lassign $entry buffer delay
  set tap [[$buffer findITerm A] getNet]
  set pin_arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  lassign [dict get $taps [$tap getName]] net driver tap_arrival tap_x tap_y
  lassign [$buffer getLocation] x y
  puts [format "cts_post: %-45s tap %-26s at %6.1f, %5.1f um away, target %6.1f, arrival %6.1f" \
          [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$tap getName] $tap_arrival \
          [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / $micron}] [dict get $targets $iterm] $pin_arrival]
}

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
