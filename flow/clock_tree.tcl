# Cells of the register tree of port clk: its buffers, inverters and clock gates down to the registers, found by
# following the clock from the port. The SRAM clock chains (clkbuf_macro_*) are left out. The tree stage and the ECO
# stage move these cells to SLVT.
proc register_tree_cells {block} {
  set cells {}
  set seen [dict create]
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
          || [dict exists $seen [$inst getName]] || [string match clkbuf_macro_* [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend cells $inst
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $cells
}
