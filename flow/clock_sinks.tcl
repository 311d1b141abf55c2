# The tree's clustering can leave a few registers 50 to 130 um from their leaf buffer. Routed on M2 and M3, such a
# wire broke the 60 ps clock slew limit at the typical corner on route-6 (9 pins, up to 111 ps). A register on clk is
# moved to within sink_reach of its leaf buffer, because a repeater would add its delay to the latest arrival. A
# register on another clock keeps its place, and its far registers get one repeater of their own beside them.
set sink_limit [expr {round($::env(CTS_SINK_LIMIT) * [$block getDbUnitsPerMicron])}]
set sink_reach [expr {round($::env(CTS_SINK_REACH) * [$block getDbUnitsPerMicron])}]
set microns [expr {double([$block getDbUnitsPerMicron])}]

set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
set core_clock_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set core_clock_pins [sta::sta_to_db_pin $pin] 1
}

set moved_sinks 0
set sink_repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set far_pins {}
  foreach iterm [$net getITerms] {
    if {![dict exists $register_pins $iterm] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $sink_limit} {
      continue
    }
    set sink [$iterm getInst]
    if {[dict exists $core_clock_pins $iterm]} {
      set scale [expr {double($sink_reach) / $distance}]
      lassign [$sink getLocation] sink_x sink_y
      $sink setLocation [expr {round($sink_x + ($driver_x - $x) * (1.0 - $scale))}] \
        [expr {round($sink_y + ($driver_y - $y) * (1.0 - $scale))}]
      incr moved_sinks
    } else {
      lappend far_pins [list $x $y $iterm]
    }
    puts [format "cts_post: %s/%s %.1f um from its leaf buffer %s" [$sink getName] [[$iterm getMTerm] getName] \
            [expr {$distance / $microns}] [[$driver getInst] getName]]
  }
  # Far registers within sink_limit of a group's first register share its repeater. On route-13 a single repeater
  # at the centroid of one ring_clk leaf's far registers stood 25 um from the ring node's registers and 120 um from
  # the ring reset synchronizer at the left edge, whose clock pin read 114.6 ps of slew at TT in sign-off.
  set groups {}
  foreach far $far_pins {
    lassign $far x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      lassign [lindex $group 0] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $sink_limit} {
        lset groups $index [linsert $group end $far]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $far]
    }
  }
  # A group's repeater is fed from the leaf buffer's own input net where a buffer drives that net, so that the
  # leaf net keeps only its near registers. Fed from the leaf net on route-13's placement, the wire to the repeater
  # beside the ring reset synchronizer put a register 34 um from the leaf at 64 ps of slew on the estimate.
  set parent_net ""
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent_net [$iterm getNet]
    }
  }
  if {$parent_net ne ""} {
    set parent_driver ""
    foreach iterm [$parent_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent_driver [$iterm getInst]
      }
    }
    if {$parent_driver eq "" || ![string match BUF* [[$parent_driver getMaster] getName]]} {
      set parent_net ""
    }
  }
  foreach group $groups {
    set x 0
    set y 0
    set pins {}
    foreach far $group {
      set x [expr {$x + [lindex $far 0]}]
      set y [expr {$y + [lindex $far 1]}]
      lappend pins [dict get $register_pins [lindex $far 2]]
    }
    insert_buffer -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list [expr {$x / [llength $group] / $microns}] [expr {$y / [llength $group] / $microns}]] \
      -buffer_name clock_sink_repeater -net_name clock_sink_net
    if {$parent_net ne ""} {
      set repeater ""
      foreach iterm [[[lindex $group 0 2] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set repeater [$iterm getInst]
        }
      }
      [$repeater findITerm A] disconnect
      [$repeater findITerm A] connect $parent_net
    }
    incr sink_repeaters
  }
}
puts "cts_post: $moved_sinks registers moved to their leaf buffer, $sink_repeaters repeaters for far registers"
