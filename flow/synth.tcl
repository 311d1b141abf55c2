source $::env(SCRIPTS_DIR)/synth.tcl

# ARRAY FLOP NAMES
# Yosys widens a register array when all its ports cover neighbouring words, and the flops are then named after
# the widened words (slot_address[0][100] is bit 13 of word 3 of the eight 29-bit words). They are renamed after
# their own word and bit, as the RTL names them, so that the comparison with the RTL pairs them. Only names change.

# Widths in the RTL
set array_width [dict create]
set path ""
set rtlil [open $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil]
while { [gets $rtlil line] >= 0 } {
  if { [regexp {^module \\[^$]+\$(\S+)$} $line -> instance] } {
    set path "[join [lrange [split $instance .] 1 end] .]."
  } elseif { [regexp {^module } $line] } {
    set path ""
  } elseif { [regexp {^  memory (.*)\\(\S+)$} $line -> fields memory] } {
    set width 1
    regexp {width (\d+)} $fields -> width
    dict set array_width "$path$memory" $width
  }
}
close $rtlil

# Widths after the memory passes
set memories [open $::env(RESULTS_DIR)/mem.json]
set text [read $memories]
close $memories
set widening [dict create]
foreach { - memory width } [regexp -all -inline \
  {"MEMID": "\\\\([^"]+)",[^{}]*?"WIDTH": "([01]+)"} $text] {
  if { [dict exists $array_width $memory] } {
    scan $width %b width
    set factor [expr { $width / [dict get $array_width $memory] }]
    if { $factor > 1 && $factor * [dict get $array_width $memory] == $width } {
      dict set widening $memory $factor
    }
  }
}
unset text

# Renamed in two passes, because a new name can still belong to another flop
set renames {}
foreach cell [tee -q -s result.string select -list t:DFF*] {
  set name [string range $cell [expr { [string first / $cell] + 1 }] end]
  if { ![regexp {^(.+)\[(\d+)\]\[(\d+)\](\$.*)$} $name -> memory word bit suffix] } {
    continue
  }
  if { ![dict exists $widening $memory] } {
    continue
  }
  set width [dict get $array_width $memory]
  set word [expr { $word * [dict get $widening $memory] + $bit / $width }]
  if { $width == 1 } {
    lappend renames $name "$memory\[$word\]$suffix"
  } else {
    lappend renames $name "$memory\[$word\]\[[expr { $bit % $width }]\]$suffix"
  }
}
yosys cd $::env(DESIGN_NAME)
foreach { old new } $renames {
  yosys rename $old "$new\$widened"
}
foreach { old new } $renames {
  yosys rename "$new\$widened" $new
}
yosys cd ..
puts "Renamed [expr { [llength $renames] / 2 }] flops of [dict size $widening] widened arrays."

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
