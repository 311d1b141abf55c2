# LONG PORT WIRES
# The global-route estimate read every net under 65% of the slew limit on route-6, while the extraction read 339 ps
# at the end of a 130 um wire from a BUFx2 port buffer. A port buffer whose net spans more than 80 um is sized up to
# BUFx6f, which read 278 ps on that wire. On route-6's global-route database, repair_design with a wire-length limit
# of 100 um buffered 848 nets, and with a fanout limit of 64 it put 644 buffers on 53 nets; both cost over 440 ps of
# setup, so neither is used.
# The master is swapped in the database inside the incremental global route, which routes the buffers' nets again.
# The resizer's replace_cell marks the nets' parasitics invalid outside the estimator's incremental state: in the first
# whole run with this step the estimate after it stopped on EST-0104 (inconsistent parasitics state), and so did
# -end_incremental in a test with replace_cell before or after -start_incremental.
global_route -start_incremental
set port_buffers 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "INPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    set master [[$buffer getMaster] getName]
    if {![regexp {^BUFx(2|3|4f)_ASAP7_75t_(L|R|SL)$} $master - - flavour]} {
      continue
    }
    set xs {}
    set ys {}
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      lassign [$load getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                     - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$span > $::env(GRT_PORT_WIRE_LENGTH)} {
      $buffer swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour]
      incr port_buffers
    }
  }
}
puts "grt_post: $port_buffers port buffers sized up to BUFx6f"
detailed_placement
global_route -end_incremental

# HOLD REPAIR
# The stage's own hold repair on route-4 stalled for 1,150 iterations on one scan hop (RSZ-0064) and left it at -3 ps.
# A hold-only pass on the rerouted database fixed it and four others with six buffers, so one follows here. It guards
# setup at zero rather than at the stage's setup margin, which held the repair after the tree back on a few hops.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
