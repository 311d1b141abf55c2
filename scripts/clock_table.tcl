set project [file normalize [file join [file dirname [info script]] ..]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set odb_file [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : ""}]
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$project/constraints/func.sdc"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$project/build/own_checks"}]
set skew_limit 80.0
set insertion_limit 350.0
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc stop {message} {
  puts "FAIL: $message"
  puts "clock table: not computed"
  exit 1
}

# Largest value of the max_clock_tree_path tables of one clock pin, zero when the Liberty gives none.
proc internal_delay {liberty pin} {
  set input [open $liberty]
  set text [read $input]
  close $input
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text range]} {
    return 0.0
  }
  set text [string range $text [lindex $range 1] end]
  if {[regexp -indices {\m(pin|bus)\s*\(} $text range]} {
    set text [string range $text 0 [lindex $range 0]]
  }
  set delay 0.0
  foreach group [split [regsub -all {timing\s*\(\s*\)} $text "\x01"] "\x01"] {
    if {![string match *max_clock_tree_path* $group]} {
      continue
    }
    foreach {- values} [regexp -all -inline {values\s*\(([^)]*)\)} $group] {
      foreach number [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values] {
        set delay [expr {max($delay, $number)}]
      }
    }
  }
  return $delay
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# INPUTS
if {$corner ni {SS FF}} {
  stop "corner '$corner' is not SS or FF"
}
if {![file exists $odb_file]} {
  stop "database '$odb_file' not found"
}
if {$spef_file ne "" && ![file exists $spef_file]} {
  stop "parasitics '$spef_file' not found"
}
file mkdir $report_dir
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

read_db $odb_file
set block [ord::get_db_block]

# A macro or a clock pin on the port's own net means that no tree was built.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  stop "the database has no connected port clk"
}
set direct 0
foreach iterm [[$port getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    incr direct
  }
}
if {$direct} {
  stop "no clock tree: $direct sinks and clock gates hang on the net of port clk"
}

# LIBRARIES
# Only the flavours that the netlist uses are read, each from the platform's own list of files for the corner.
set flavours {}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
    dict set flavours [dict get {L LVT R RVT SL SLVT} $suffix] 1
  }
}
define_corners $corner
foreach flavour [dict keys $flavours] {
  foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                  OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                  SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    set liberty $platform/lib/NLDM/asap7sc7p5t_$name
    if {![file exists $liberty]} {
      stop "corner $corner has no library $liberty"
    }
    read_liberty -corner $corner $liberty
  }
}
# The SRAM models have a typical view only, which serves both corners.
set macro_liberty {}
foreach master [dict keys $macro_masters] {
  set liberty $platform/lib/NLDM/$master.lib
  if {![file exists $liberty]} {
    stop "macro $master has no library $liberty"
  }
  read_liberty -corner $corner $liberty
  dict set macro_liberty $master $liberty
}

# PARASITICS AND CONSTRAINTS
if {$spef_file ne ""} {
  read_spef -corner $corner $spef_file
  set parasitics $spef_file
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF given)"
}
# Sign-off holds scan_en low by case analysis, which the flow's setting would lift.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet clk]] != 1} {
  stop "the constraints define no clock clk"
}

# SINKS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {![llength $macros]} {
  stop "the database holds no macro"
}
set macro_names {}
foreach macro $macros {
  dict set macro_names [get_full_name [get_cells $macro]] 1
}

set flops {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set inst [string range $name 0 [expr {[string last "/" $name] - 1}]]
  if {![dict exists $macro_names $inst]} {
    dict set flops $inst $pin
  }
}
if {![dict size $flops]} {
  stop "no register is clocked by clk"
}

# ARRIVALS
set sink_arrivals {}
set exchanges {}
set insertions {}
set rows {}
foreach macro $macros {
  set cell [get_cells $macro]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set clock_pins {}
  foreach lib_pin [get_lib_pins */$master/*] {
    if {[get_property $lib_pin is_clock]} {
      lappend clock_pins [get_name $lib_pin]
    }
  }
  set clock_pin_objects {}
  set data_inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    if {$port in $clock_pins} {
      dict set clock_pin_objects $port $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend data_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  if {![llength $clock_pins]} {
    fail "$name ($master): the Liberty names no clock pin"
  }

  # Exchanging flops, one level back from the data inputs (launch) and one level forward from the outputs (capture)
  set partners {}
  if {[llength $data_inputs]} {
    foreach pin [get_fanin -to $data_inputs -startpoints_only -flat] {
      set pin_name [get_full_name $pin]
      set inst [string range $pin_name 0 [expr {[string last "/" $pin_name] - 1}]]
      if {[dict exists $flops $inst]} {
        dict set partners $inst 1
        lappend exchanges [list $name $inst launch]
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      set pin_name [get_full_name $pin]
      set inst [string range $pin_name 0 [expr {[string last "/" $pin_name] - 1}]]
      if {[dict exists $flops $inst]} {
        dict set partners $inst 1
        lappend exchanges [list $name $inst capture]
      }
    }
  }
  set partner_min ""
  set partner_max ""
  foreach inst [dict keys $partners] {
    set value [arrival [dict get $flops $inst]]
    if {$value eq ""} {
      continue
    }
    if {$partner_min eq "" || $value < $partner_min} {
      set partner_min $value
    }
    if {$partner_max eq "" || $value > $partner_max} {
      set partner_max $value
    }
  }

  foreach clock_pin $clock_pins {
    set value ""
    if {![dict exists $clock_pin_objects $clock_pin] || [get_nets -quiet -of_objects [dict get $clock_pin_objects $clock_pin]] eq ""} {
      fail "$name/$clock_pin is not connected"
    } else {
      set value [arrival [dict get $clock_pin_objects $clock_pin]]
      if {$value eq ""} {
        fail "$name/$clock_pin has no arrival of clk"
      }
    }
    if {$value ne ""} {
      dict set sink_arrivals $name/$clock_pin $value
      set internal [internal_delay [dict get $macro_liberty $master] $clock_pin]
      dict set insertions $name/$clock_pin [expr {$value + $internal}]
    }
    lappend rows [list $name $master $clock_pin $value [dict size $partners] $partner_min $partner_max]
  }
}
set macro_pin_count [llength $rows]

dict for {inst pin} $flops {
  set value [arrival $pin]
  if {$value eq ""} {
    fail "[get_full_name $pin] has no arrival of clk"
    continue
  }
  dict set sink_arrivals [get_full_name $pin] $value
  dict set insertions [get_full_name $pin] $value
}

# SKEW AND INSERTION
set first ""
set last ""
dict for {sink value} $sink_arrivals {
  if {$first eq "" || $value < [dict get $sink_arrivals $first]} {
    set first $sink
  }
  if {$last eq "" || $value > [dict get $sink_arrivals $last]} {
    set last $sink
  }
}
set deepest ""
dict for {sink value} $insertions {
  if {$deepest eq "" || $value > [dict get $insertions $deepest]} {
    set deepest $sink
  }
}
if {$first eq "" || $deepest eq ""} {
  stop "no sink has an arrival of clk"
}
set skew [expr {[dict get $sink_arrivals $last] - [dict get $sink_arrivals $first]}]
set insertion [dict get $insertions $deepest]
set skew_result [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
set insertion_result [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]
if {$skew_result ne "pass"} {
  fail [format "skew %.1f ps is over the limit of %.0f ps" $skew $skew_limit]
}
if {$insertion_result ne "pass"} {
  fail [format "insertion delay %.1f ps at %s is over the limit of %.0f ps" $insertion $deepest $insertion_limit]
}

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# TEXT REPORT
set text_file $report_dir/clock_table_$corner.txt
set output [open $text_file w]
puts $output "Clock arrival at the SRAM clock pins and their exchanging flops, corner $corner"
puts $output "database    $odb_file"
puts $output "parasitics  $parasitics"
puts $output "libraries   [join [lsort [dict keys $flavours]] {, }] at $corner, SRAM models typical"
puts $output "Arrivals are late arrivals of the rising edge of clk in ps, with the constraints' derates."
puts $output ""
puts $output [format "%-40s %-18s %-5s %8s %6s %9s %9s" macro master pin arrival flops "flop min" "flop max"]
foreach row $rows {
  lassign $row name master pin value count partner_min partner_max
  puts $output [format "%-40s %-18s %-5s %8s %6d %9s %9s" $name $master $pin [figure $value] $count \
                  [figure $partner_min] [figure $partner_max]]
}
puts $output ""
puts $output [format "sinks        %d flops and %d macro clock pins" [dict size $flops] $macro_pin_count]
puts $output [format "earliest     %.1f ps at %s" [dict get $sink_arrivals $first] $first]
puts $output [format "latest       %.1f ps at %s" [dict get $sink_arrivals $last] $last]
puts $output [format "skew         %.1f ps, limit %.0f ps, %s" $skew $skew_limit $skew_result]
puts $output [format "insertion    %.1f ps at %s, limit %.0f ps, %s" $insertion $deepest $insertion_limit $insertion_result]
puts $output ""
puts $output "FAILURES"
foreach message $failures {
  puts $output $message
}
close $output

# RST TABLE
set rst_file $report_dir/clock_table_$corner.rst
set output [open $rst_file w]
set widths {40 5 8 6 9 9}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
puts $output ".. table:: Clock arrival in ps at corner $corner"
puts $output ""
puts $output "   $rule"
puts $output "   [string trimright [format {%-40s  %-5s  %-8s  %-6s  %-9s  %-9s} Macro Pin Arrival Flops {Flop min} {Flop max}]]"
puts $output "   $rule"
foreach row $rows {
  lassign $row name master pin value count partner_min partner_max
  puts $output "   [format {%-40s  %-5s  %8s  %6d  %9s  %9s} ``$name`` $pin [figure $value] $count \
                      [figure $partner_min] [figure $partner_max]]"
}
puts $output "   $rule"
puts $output ""
puts $output [format "Skew over %d flops and %d macro clock pins: %.1f ps (limit %.0f ps). Insertion delay: %.1f ps (limit %.0f ps)." \
                [dict size $flops] $macro_pin_count $skew $skew_limit $insertion $insertion_limit]
close $output

# DATA FOR THE HAND-OFF TABLE
# Every sink and every macro-to-flop exchange, tab separated, which scripts/clock_arrival.py merges over the corners.
set data_file $report_dir/clock_table_$corner.tsv
set output [open $data_file w]
puts $output "corner\t$corner"
puts $output "database\t$odb_file"
puts $output "parasitics\t$parasitics"
puts $output "libraries\t[join [lsort [dict keys $flavours]] {, }] at $corner, SRAM models typical"
puts $output "skew\t[format %.1f $skew]\t$first\t$last"
puts $output "insertion\t[format %.1f $insertion]\t$deepest"
puts $output "limits\t[format %.0f $skew_limit]\t[format %.0f $insertion_limit]"
foreach row $rows {
  lassign $row name master pin value
  puts $output "macro_pin\t$name\t$master\t$pin\t[figure $value]"
}
dict for {sink value} $sink_arrivals {
  puts $output "sink\t$sink\t[format %.1f $value]\t[format %.1f [dict get $insertions $sink]]"
}
foreach exchange [lsort -unique $exchanges] {
  puts $output "exchange\t[join $exchange \t]"
}
foreach message $failures {
  puts $output "failure\t$message"
}
close $output

puts [format "clock table %s: skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f), %d macro clock pins, %d flops" \
        $corner $skew $skew_limit $insertion $insertion_limit $macro_pin_count [dict size $flops]]
puts "report: $text_file"
if {[llength $failures]} {
  puts "clock table $corner: [llength $failures] failures"
  exit 1
}
puts "clock table $corner: within limits"
