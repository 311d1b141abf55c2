set block [ord::get_db_block]
set core_chains 16

set scan_ports {scan_en scan_ring_in scan_ring_out}
for { set index 0 } { $index < $core_chains } { incr index } {
  lappend scan_ports "scan_in\[$index\]" "scan_out\[$index\]"
}
foreach port $scan_ports {
  if { [$block findBTerm $port] == "NULL" } {
    error "scan stitch: the design has no port $port"
  }
}

# NET TRACING

# Follows a net back through buffers, inverters and, when asked, clock gates to
# the input port that drives it. Returns an empty string for any other driver.
proc ::scan_source_port { net through_gates } {
  for { set step 0 } { $step < 64 && $net != "NULL" } { incr step } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { $through_gates && [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

proc ::scan_output_net { block inst } {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# Follows a net back through buffers to the cell that drives it.
proc ::scan_driver_inst { net } {
  for { set step 0 } { $step < 64 && $net != "NULL" } { incr step } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      return $driver
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return "NULL"
}

# Removes a net left without loads, with the tie cell or the buffers that drove it.
proc ::scan_remove_if_unloaded { net } {
  if { [$net getBTermCount] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set master_name [[$inst getMaster] getName]
    if { [string match TIE* $master_name] } {
      odb::dbInst_destroy $inst
    } elseif { [regexp {^(BUF|HB)} $master_name] } {
      set input_net "NULL"
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set input_net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      if { $input_net != "NULL" } {
        ::scan_remove_if_unloaded $input_net
      }
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
}

# CLOCK DOMAINS

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match ICG* $master_name] } {
    if { [::scan_source_port [[$inst findITerm SE] getNet] 0] != "scan_en" } {
      error "scan stitch: clock gate [$inst getName] is not opened by scan_en"
    }
    continue
  }
  if { ![string match SDFH* $master_name] } {
    continue
  }
  # The placeholder ties SI to the flop's own QN, perhaps behind buffers that
  # timing-driven placement put on that net.
  set si_net [[$inst findITerm SI] getNet]
  if { $si_net != "NULL" && [::scan_driver_inst $si_net] != $inst } {
    error "scan stitch: [$inst getName] is already stitched"
  }
  set clock [::scan_source_port [[$inst findITerm CLK] getNet] 1]
  switch -- $clock {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "scan stitch: [$inst getName] is clocked from '$clock', neither clk nor ring_clk" }
  }
}
if { [llength $core_flops] < $core_chains || [llength $ring_flops] == 0 } {
  error "scan stitch: [llength $core_flops] core and [llength $ring_flops] ring scan flops are too few"
}

# PLACEMENT ORDER

# Flops are sorted along a Hilbert curve over the die, so that any run of
# consecutive flops stays in a compact patch and the shift wires stay short.
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_span [expr { max([$die dx], [$die dy]) }]
set grid 1024

proc ::scan_hilbert_index { grid x y } {
  set index 0
  for { set size [expr { $grid / 2 }] } { $size > 0 } { set size [expr { $size / 2 }] } {
    set rx [expr { ($x & $size) > 0 }]
    set ry [expr { ($y & $size) > 0 }]
    incr index [expr { $size * $size * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { $grid - 1 - $x }]
        set y [expr { $grid - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc ::scan_placement_order { flops grid die_x die_y die_span } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr { min($grid - 1, ($x - $die_x) * $grid / $die_span) }]
    set row [expr { min($grid - 1, ($y - $die_y) * $grid / $die_span) }]
    lappend keyed [list [::scan_hilbert_index $grid $column $row] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc ::scan_distance { first second } {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

proc ::scan_port_point { block name } {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# CLOCK GATE GROUPS

# Flops behind different clock gates sit on different branches of the tree, and a
# shift path between two of them needs hold buffers for the skew between the
# branches. Each chain therefore runs through one gate's flops at a time: the
# flops are grouped by the clock gate that feeds them, the groups follow each other
# along the curve by their centroids, and each group is turned so that it starts
# near the end of the one before it.
proc ::scan_clock_gate { net } {
  for { set step 0 } { $step < 64 && $net != "NULL" } { incr step } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set groups [dict create]
foreach inst $core_flops {
  dict lappend groups [::scan_clock_gate [[$inst findITerm CLK] getNet]] $inst
}

set keyed_groups {}
dict for {gate flops} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set column [expr { min($grid - 1, ($sum_x / [llength $flops] - $die_x) * $grid / $die_span) }]
  set row [expr { min($grid - 1, ($sum_y / [llength $flops] - $die_y) * $grid / $die_span) }]
  lappend keyed_groups [list [::scan_hilbert_index $grid $column $row] $gate]
}

set ordered {}
foreach entry [lsort -integer -index 0 $keyed_groups] {
  set group [::scan_placement_order [dict get $groups [lindex $entry 1]] $grid $die_x $die_y $die_span]
  if { [llength $ordered] > 0 } {
    set tail [[lindex $ordered end] getLocation]
    if { [::scan_distance $tail [[lindex $group end] getLocation]] <
         [::scan_distance $tail [[lindex $group 0] getLocation]] } {
      set group [lreverse $group]
    }
  }
  lappend ordered {*}$group
}
puts "scan stitch: [dict size $groups] clock gate groups of core flops, ungated ones included"

# CORE SEGMENTS

# The ordered core flops are cut into 16 runs of equal length (within one flop).
# Runs are given to the port pairs in order of height, and each run is turned so
# that its ends sit nearer their own ports.
set total [llength $ordered]
set segments {}
for { set index 0 } { $index < $core_chains } { incr index } {
  set first [expr { $index * $total / $core_chains }]
  set last [expr { ($index + 1) * $total / $core_chains - 1 }]
  set segment [lrange $ordered $first $last]
  set height 0
  foreach inst $segment {
    incr height [lindex [$inst getLocation] 1]
  }
  lappend segments [list [expr { $height / [llength $segment] }] $segment]
}

set ports {}
for { set index 0 } { $index < $core_chains } { incr index } {
  lappend ports [list [lindex [::scan_port_point $block "scan_in\[$index\]"] 1] $index]
}

set chains {}
foreach segment_entry [lsort -integer -index 0 $segments] port_entry [lsort -integer -index 0 $ports] {
  set index [lindex $port_entry 1]
  set segment [lindex $segment_entry 1]
  set in_point [::scan_port_point $block "scan_in\[$index\]"]
  set out_point [::scan_port_point $block "scan_out\[$index\]"]
  set head [[lindex $segment 0] getLocation]
  set tail [[lindex $segment end] getLocation]
  if { [::scan_distance $in_point $tail] + [::scan_distance $out_point $head] <
       [::scan_distance $in_point $head] + [::scan_distance $out_point $tail] } {
    set segment [lreverse $segment]
  }
  lappend chains [list $index clk "scan_in\[$index\]" "scan_out\[$index\]" $segment]
}
set chains [lsort -integer -index 0 $chains]

set ring_order [::scan_placement_order $ring_flops $grid $die_x $die_y $die_span]
set in_point [::scan_port_point $block scan_ring_in]
if { [::scan_distance $in_point [[lindex $ring_order end] getLocation]] <
     [::scan_distance $in_point [[lindex $ring_order 0] getLocation]] } {
  set ring_order [lreverse $ring_order]
}
lappend chains [list ring ring_clk scan_ring_in scan_ring_out $ring_order]

# STITCH

# A long shift hop would load the flop's functional output with the wire to the
# next flop, so a buffer beside the flop drives it instead. The flow buffers its
# ports before the chains exist, so each scan port gets a buffer of its own too.
set ::scan_long_hop [expr { 10 * [$block getDbUnitsPerMicron] }]
set ::scan_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ::scan_buffers 0

proc ::scan_isolate { block net point } {
  set name "scan_buffer_$::scan_buffers"
  incr ::scan_buffers
  set buffer [odb::dbInst_create $block $::scan_buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

proc ::scan_stitch_chain { block in_port out_port flops } {
  set in_bterm [$block findBTerm $in_port]
  set source [$in_bterm getNet]
  if { $source == "NULL" } {
    set source [odb::dbNet_create $block $in_port]
    $in_bterm connect $source
  }
  set previous_point [::scan_port_point $block $in_port]
  set source [::scan_isolate $block $source $previous_point]
  set wire 0
  set first 1
  foreach inst $flops {
    set point [$inst getLocation]
    if { !$first && [::scan_distance $previous_point $point] > $::scan_long_hop } {
      set source [::scan_isolate $block $source $previous_point]
    }
    set si [$inst findITerm SI]
    set placeholder [$si getNet]
    $si disconnect
    $si connect $source
    if { $placeholder != "NULL" } {
      ::scan_remove_if_unloaded $placeholder
    }
    set source [::scan_output_net $block $inst]
    incr wire [::scan_distance $previous_point $point]
    set previous_point $point
    set first 0
  }
  set out_point [::scan_port_point $block $out_port]
  if { [::scan_distance $previous_point $out_point] > $::scan_long_hop } {
    set source [::scan_isolate $block $source $previous_point]
  }
  incr wire [::scan_distance $previous_point $out_point]

  # The RTL ties the scan output low. A port buffer, if the flow added one, is
  # kept and fed from the chain, and the tie goes once nothing else uses it.
  set out_bterm [$block findBTerm $out_port]
  set old [$out_bterm getNet]
  set driver "NULL"
  if { $old != "NULL" } {
    foreach iterm [$old getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
  }
  set port_buffer 0
  if { $driver != "NULL" && [$old getITermCount] == 1 && [$old getBTermCount] == 1 } {
    set buffer [$driver getInst]
    set port_buffer [regexp {^BUF} [[$buffer getMaster] getName]]
  }
  if { $port_buffer } {
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        set tie_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $source
        if { $tie_net != "NULL" } {
          ::scan_remove_if_unloaded $tie_net
        }
      }
    }
  } else {
    set port_net [::scan_isolate $block $source $out_point]
    $out_bterm disconnect
    $out_bterm connect $port_net
    if { $old != "NULL" } {
      ::scan_remove_if_unloaded $old
    }
  }
  return [expr { $wire / double([$block getDbUnitsPerMicron]) }]
}

# REPORTS

set reports [expr { [info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "." }]
set summary [open $reports/scan_chains.txt w]
set order [open $reports/scan_chain_order.txt w]
puts $summary "Every SDFH stage shifts through its inverting QN output, so a chain of odd length delivers its input inverted."
puts $summary [format "%-6s %-9s %-14s %-14s %7s %9s  %s" chain clock scan_in scan_out length wire_um "first last"]
puts $order [format "%-6s %8s  %s" chain position instance]
foreach chain $chains {
  lassign $chain name clock in_port out_port flops
  set wire [::scan_stitch_chain $block $in_port $out_port $flops]
  puts $summary [format "%-6s %-9s %-14s %-14s %7d %9.1f  %s %s" $name $clock $in_port $out_port \
    [llength $flops] $wire [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  set position 0
  foreach inst $flops {
    puts $order [format "%-6s %8d  %s" $name $position [$inst getName]]
    incr position
  }
}
close $summary
close $order

puts "scan stitch: [llength $core_flops] core flops in $core_chains chains, [llength $ring_flops] ring flops in one chain"
puts "scan stitch: $::scan_buffers buffers at scan ports and on shift hops longer than 10 um"
puts "scan stitch: chain report $reports/scan_chains.txt"
