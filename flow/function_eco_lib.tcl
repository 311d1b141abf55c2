# Procedures of the functional ECO. flow/eco_cones.py lists the gates and registers of the patched netlist that the
# database lacks, and eco_function makes them in the routed database. It runs inside flow/eco_apply.tcl, after the
# incremental global router has started and before the new cells are legalized, so every cell that the release placed
# stays where it is.

set ::function_eco_nets [dict create]
set ::function_eco_added {}
set ::function_eco_registers {}
# Set to 1 to patch the synthesised netlist instead of the routed database: registers stay plain flops, output ports
# have no buffer, and nothing is placed, clocked or stitched.
if {![info exists ::function_eco_synthesis]} {
  set ::function_eco_synthesis 0
}

# Instance names as the database spells them
proc function_eco_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc function_eco_inst {name} {
  set inst [[ord::get_db_block] findInst [function_eco_name $name]]
  if {$inst eq "NULL"} {
    error "function_eco: no cell $name in the database"
  }
  return $inst
}

proc function_eco_new_net {name} {
  if {![dict exists $::function_eco_nets $name]} {
    set net_name "wb_net_[dict size $::function_eco_nets]"
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    dict set ::function_eco_nets $name $net
  }
  return [dict get $::function_eco_nets $name]
}

# The database net that a copied cell reads: a new net, an existing register's or macro's output, or an input port
# (behind its input buffer, if it has one).
proc function_eco_source {source} {
  set block [ord::get_db_block]
  switch [lindex $source 0] {
    new {
      return [function_eco_new_net [lindex $source 1]]
    }
    pin {
      lassign $source - name pin
      set iterm [[function_eco_inst $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "function_eco: pin $pin of $name is not connected"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $source 1]]
      if {$bterm eq "NULL"} {
        error "function_eco: no port [lindex $source 1]"
      }
      set net [$bterm getNet]
      if {$::function_eco_synthesis} {
        return $net
      }
      # Every input port meets logic through a buffer. The new cells read the port's buffer, a hold buffer
      # included, and a port that release 1.0 did not read gets a buffer of its own beside its pin.
      foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [eco_output_net $buffer]
        }
      }
      set name "wb_input_[string map {[ _ ] {}} [lindex $source 1]]"
      set buffer [odb::dbInst_create $block [function_eco_master BUFx2_ASAP7_75t_L] $name]
      lappend ::function_eco_added $buffer
      function_eco_connect $buffer A $net
      set output [odb::dbNet_create $block "${name}_net"]
      function_eco_connect $buffer Y $output
      return $output
    }
  }
  error "function_eco: unknown source $source"
}

proc function_eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "function_eco: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
  eco_touch $net
}

proc function_eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "function_eco: no cell $name in the libraries"
  }
  return $master
}

# A chain's next stage after `net`, through buffers only: the SI pin of the next flop, or at a chain's end the input
# of the buffer that drives the scan port. Returns that pin and the flop (empty at a port), or nothing. A new register
# enters the chain at that pin, since a buffer on the way can also drive functional loads.
proc function_eco_chain_load {net} {
  set port ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set found [function_eco_chain_load [eco_output_net $inst]]
    if {$found ne "" && [lindex $found 1] ne ""} {
      return $found
    }
    if {$found ne "" && $port eq ""} {
      set port [expr {[lindex $found 0] eq "" ? [list $iterm ""] : $found}]
    }
  }
  if {$port eq "" && [llength [$net getBTerms]]} {
    set port [list "" ""]
  }
  return $port
}

# The register of `flops` nearest to x y whose key, the result of the command `key` with the register appended, the
# caller's dict `counts` holds fewer than `most` times. The key is counted for the register returned.
proc function_eco_nearest {x y flops key counts most} {
  upvar $counts count
  set best ""
  set best_key ""
  set best_distance 1e30
  foreach flop $flops {
    set name [{*}$key $flop]
    if {[dict exists $count $name] && [dict get $count $name] >= $most} {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_key $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "function_eco: no register with room left near ($x, $y)"
  }
  dict incr count $best_key
  return $best
}

proc function_eco_net_name {pin flop} {
  return [[[$flop findITerm $pin] getNet] getName]
}

proc eco_function {cones chains_in chains_out removed_file} {
  set block [ord::get_db_block]
  set input [open $cones]
  set lines [split [string trim [read $input]] "\n"]
  close $input

  # CELLS
  set old_nets {}
  foreach line $lines {
    switch [lindex $line 0] {
      gate {
        lassign $line - name cell connections
        set inst [odb::dbInst_create $block [function_eco_master $cell] "wb_[string trim $name _]"]
        lappend ::function_eco_added $inst
        foreach connection $connections {
          lassign $connection pin kind
          function_eco_connect $inst $pin [function_eco_source [lrange $connection 1 end]]
        }
      }
      register {
        lassign $line - name cell data output clock
        set scan_cell $cell
        if {!$::function_eco_synthesis} {
          regsub {^DFFHQN(x\d)} $cell {SDFH\1} scan_cell
        }
        if {[$block findInst [function_eco_name $name]] ne "NULL"} {
          error "function_eco: the database already has a cell $name"
        }
        set inst [odb::dbInst_create $block [function_eco_master $scan_cell] [function_eco_name $name]]
        lappend ::function_eco_added $inst
        lappend ::function_eco_registers $inst
        function_eco_connect $inst D [function_eco_source $data]
        function_eco_connect $inst QN [function_eco_new_net $output]
        # In the database the clock comes from a leaf of the tree, chosen below once the register has a place.
        if {$::function_eco_synthesis} {
          function_eco_connect $inst CLK [[$block findBTerm $clock] getNet]
        }
      }
      rewire {
        lassign $line - name pin source
        set iterm [[function_eco_inst $name] findITerm $pin]
        lappend old_nets [$iterm getNet]
        eco_touch [$iterm getNet]
        $iterm disconnect
        function_eco_connect [$iterm getInst] $pin [function_eco_source $source]
      }
      port {
        lassign $line - port source
        set net [[$block findBTerm $port] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$::function_eco_synthesis && $driver ne ""} {
          # The synthesised netlist has no output buffer: the new cone's net becomes the port's net, and the old
          # driver keeps a net of its own, which the sweep below removes with its cone.
          set old_net [odb::dbNet_create $block "wb_old_$port"]
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              $iterm disconnect
              $iterm connect $old_net
            }
          }
          lappend old_nets $old_net
          set new_net [function_eco_source $source]
          foreach iterm [$new_net getITerms] {
            $iterm disconnect
            $iterm connect $net
          }
          continue
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          error "function_eco: output $port has no output buffer"
        }
        set iterm [$driver findITerm A]
        lappend old_nets [$iterm getNet]
        eco_touch [$iterm getNet]
        $iterm disconnect
        function_eco_connect $driver A [function_eco_source $source]
      }
      default {
        error "function_eco: cannot read $line"
      }
    }
  }
  puts "function_eco: [llength $::function_eco_added] cells made, [dict size $::function_eco_nets] nets"
  set added [open [file join [file dirname $removed_file] 6_0_function_added.txt] w]
  foreach inst $::function_eco_added {
    puts $added [$inst getName]
  }
  close $added

  # DEAD LOGIC
  # The old cones of the rewired registers and ports lose their loads. Every cell left without a load is removed,
  # back to registers, macros and ports.
  set removed [open $removed_file w]
  set count 0
  while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fake)} $master] || [$driver isBlock]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {![$iterm isOutputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend old_nets $input
        eco_touch $input
      }
    }
    puts $removed [$driver getName]
    dict set ::eco_removed_cells [$driver getName] 1
    dict unset ::eco_touched_nets [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr count
  }
  close $removed
  puts "function_eco: $count cells of the old cones removed"
  if {$::function_eco_synthesis} {
    return
  }

  # PLACES
  # Each new cell starts at the mean of the pins it connects to, new cells included, for 40 rounds. Pins on nets of
  # more than 40 pins do not pull.
  set anchors [dict create]
  set links [dict create]
  foreach inst $::function_eco_added {
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[lsearch -exact $::function_eco_added $cell] >= 0} {
          lappend others $cell
        } else {
          lassign [$cell getLocation] x y
          lappend points [list $x $y]
        }
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          lappend points [list [$box xMin] [$box yMin]]
        }
      }
    }
    dict set anchors $inst $points
    dict set links $inst $others
  }
  set core [$block getCoreArea]
  set place [dict create]
  foreach inst $::function_eco_added {
    dict set place $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  for {set round 0} {$round < 40} {incr round} {
    foreach inst $::function_eco_added {
      set sum_x 0
      set sum_y 0
      set n 0
      foreach point [dict get $anchors $inst] {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr n
      }
      foreach other [dict get $links $inst] {
        lassign [dict get $place $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr n
      }
      if {$n} {
        dict set place $inst [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
      }
    }
  }
  foreach inst $::function_eco_added {
    lassign [dict get $place $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }

  # CLOCK AND SCAN
  # Each new register takes the clock leaf net, the scan enable net and the chain of the nearest release register on
  # the ungated core clock, and enters that chain right after it.
  set chains {}
  set input [open $chains_in]
  set header ""
  foreach line [split [read $input] "\n"] {
    if {[lindex $line 0] eq "chain"} {
      set header $line
      continue
    }
    if {$header ne "" && [llength $line] >= 5} {
      lappend chains $line
    }
  }
  close $input
  set chain_of [dict create]
  set lengths [dict create]
  foreach chain $chains {
    lassign $chain index clock scan_in scan_out length
    dict set lengths $index $length
    if {$clock ne "clk"} {
      continue
    }
    set net [[$block findBTerm $scan_in] getNet]
    set stages 0
    while {1} {
      set found [function_eco_chain_load $net]
      if {$found eq ""} {
        error "function_eco: chain $index breaks after $stages stages"
      }
      set flop [lindex $found 1]
      if {$flop eq ""} {
        break
      }
      dict set chain_of [$flop getName] $index
      incr stages
      set net [[$flop findITerm QN] getNet]
    }
    if {$stages != $length} {
      error "function_eco: chain $index has $stages stages, and its report $length"
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {![dict exists $chain_of [$inst getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {[string match clknet_leaf_*_clk_port_regs [$clock getName]]} {
      lappend candidates $inst
    }
  }
  # A chain takes at most 16 new registers, so the chains stay within about 2% of each other. A clock leaf net and a
  # scan enable net take at most four each: on their first run, 20 new registers on two leaf nets read clock slews up
  # to 87 ps, and the scan enable nets of their far chain neighbours up to 378 ps.
  set release_flops $candidates
  set joined [dict create]
  set clock_added [dict create]
  set enable_added [dict create]
  foreach inst $::function_eco_registers {
    lassign [$inst getLocation] x y
    set clock [function_eco_nearest $x $y $release_flops {function_eco_net_name CLK} clock_added 4]
    function_eco_connect $inst CLK [[$clock findITerm CLK] getNet]
    set enable [function_eco_nearest $x $y $release_flops {function_eco_net_name SE} enable_added 4]
    function_eco_connect $inst SE [[$enable findITerm SE] getNet]
    set chain_index [list apply {{chains flop} {dict get $chains [$flop getName]}} $chain_of]
    set best [function_eco_nearest $x $y $candidates $chain_index joined 16]
    set found [function_eco_chain_load [[$best findITerm QN] getNet]]
    lassign $found load -
    if {$load eq ""} {
      error "function_eco: the chain after [$best getName] leaves by a port directly"
    }
    set net [$load getNet]
    eco_touch $net
    $load disconnect
    $load connect [[$inst findITerm QN] getNet]
    function_eco_connect $inst SI $net
    set index [dict get $chain_of [$best getName]]
    dict set chain_of [$inst getName] $index
    dict incr lengths $index
    lappend candidates $inst
    lassign [$best getLocation] bx by
    puts [format "function_eco: %s joins chain %s after %s, %.1f um away" [$inst getName] $index [$best getName] \
            [expr {(abs($bx - $x) + abs($by - $y)) / 1000.0}]]
  }

  set output [open $chains_out w]
  set input [open $chains_in]
  foreach line [split [string trimright [read $input]] "\n"] {
    if {$header ne "" && [llength $line] >= 5 && [dict exists $lengths [lindex $line 0]] && [lindex $line 0] ne "chain"} {
      set fields [regexp -all -inline {\S+} $line]
      set old [lindex $fields 4]
      set new [dict get $lengths [lindex $fields 0]]
      regsub [format {(\s)%s(\s)} $old] $line [format {\1%*s\2} [string length $old] $new] line
    }
    puts $output $line
  }
  close $input
  close $output
}
