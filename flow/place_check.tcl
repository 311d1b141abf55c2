# The slow corner alone serves here: hold is not judged before the clock tree.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/place_check.rpt
set failures {}

# Record a failure and go on, so that one run lists them all.
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# CONSTRAINTS
# Every warning while the constraints are read means a name that matched nothing or a command that was dropped.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING STA-*} $line]} {
    fail "constraints: $line"
  }
}

estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
foreach line [split [string trim $setup_log] "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

# MACROS
set die [$block getDieArea]
lassign $::env(DIE_AREA) - - - - - inner_y inner_x - - -
set notch_x [expr {round($inner_x * $dbu)}]
set notch_y [expr {round($inner_y * $dbu)}]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    fail "macro $name reaches into the notch"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
# Supply pins are counted by master first; the slow search for the open pins runs only when the counts differ.
set expected 0
set supply_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $supply_pins $name]} {
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        incr count
      }
    }
    dict set supply_pins $name $count
  }
  incr expected [dict get $supply_pins $name]
}
set connected 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr connected [llength [$net getITerms]]
  }
}
if {$connected != $expected} {
  fail "[expr {$expected - $connected}] of $expected supply pins have no supply net"
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

# TIMING BY UNIT
# Endpoints are grouped by their first two levels of hierarchy, so that each failing unit shows its worst path.
set units {}
sta::redirect_string_begin
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0
set ends [sta::redirect_string_end]
foreach line [split $ends "\n"] {
  if {[regexp {^(\S+) \((\S+)\)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)} $line -> endpoint kind slack]} {
    set parts [split [regsub {/[^/]*$} $endpoint ""] "."]
    if {$kind eq "output"} {
      set unit "output ports"
    } elseif {[llength $parts] < 3} {
      set unit [lindex $parts 0]
    } else {
      set unit [join [lrange $parts 0 1] "."]
    }
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
      dict set units $unit [list $slack $endpoint [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 2] + 1 : 1}]]
    } else {
      dict set units $unit [lreplace [dict get $units $unit] 2 2 [expr {[lindex [dict get $units $unit] 2] + 1}]]
    }
  }
}

set output [open $report w]
puts $output "PLACEMENT CHECK"
puts $output "setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts $output ""
puts $output [format "%-40s %10s %10s  %s" unit "worst ps" endpoints "worst endpoint"]
foreach {unit entry} [lsort -stride 2 -index {1 0} -real $units] {
  lassign $entry slack endpoint count
  puts $output [format "%-40s %10.1f %10d  %s" $unit $slack $count $endpoint]
}
foreach {unit entry} [lrange [lsort -stride 2 -index {1 0} -real $units] 0 19] {
  puts $output "\nWORST PATH IN $unit"
  sta::redirect_string_begin
  set endpoint [get_pins -quiet [lindex $entry 1]]
  if {$endpoint eq ""} {
    set endpoint [get_ports [lindex $entry 1]]
  }
  report_checks -path_delay max -to $endpoint -fields {fanout cap slew} -digits 1
  puts $output [sta::redirect_string_end]
}
puts $output "\nFAILURES"
foreach message $failures {
  puts $output $message
}
close $output

puts "report: $report"
if {[llength $failures]} {
  puts "placement check: [llength $failures] failures"
  exit 1
}
puts "placement check: clean"
