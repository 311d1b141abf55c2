# Bad input for the ECO stage's timing guard (flow/eco.tcl). For the test, this block is inserted into a copy of
# flow/eco.tcl just ahead of its "# CHANGES" section; it makes every SLVT cell outside the clock tree RVT, which must
# make setup at SS miss after the edits, and the guard must then stop the stage. Record: own checks on bad inputs.
set slowed_test 0
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {[dict exists $seen [$inst getName]] || [string match clkbuf_macro_* [$inst getName]]} { continue }
  if {[regsub {_ASAP7_75t_SL$} $m {_ASAP7_75t_R} slow]} { replace_cell [$inst getName] $slow; incr slowed_test }
}
puts "guard test: $slowed_test SLVT cells made RVT"
