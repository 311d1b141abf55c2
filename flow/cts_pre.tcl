# MACRO CLOCK PINS
# The SRAM clock pins leave the core clock net before the tree is built, so that the tree builder puts them on no
# tree of their own. The post hook hangs them on the register tree at taps chosen for an early arrival.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set taken 0
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
  if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} {
    continue
  }
  $iterm disconnect
  incr taken
}
puts "cts_pre: $taken macro clock pins taken off net [$clock_net getName]"

# PORT BUFFER
# A clock buffer beside the clk pin takes over the port's loads, so that the BUFx2 of the port settings drives one short
# wire. Driving the wire to the root of the tree, it cost 63 to 67 ps and gave the root buffer a slow input (53 ps).
# The tree builder then builds from the buffer's output.
set pin_box [[$block findBTerm clk] getBBox]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_port]
$port_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {max([$pin_box yMax], [[$block getCoreArea] yMin])}]
$port_buffer setPlacementStatus PLACED
set tree_net [odb::dbNet_create $block clk_port]
$tree_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm Y] connect $tree_net

# CLOCK GATES
# The RTL's clock gate wrapper instantiates ICGx1, which took 33 to 98 ps driving its subtree, so the builder padded the
# ungated branches to match. Every gate becomes ICGx4, the same function with four times the drive.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $strong_gate
    incr upsized
  }
}
puts "cts_pre: $upsized clock gates upsized to ICGx4"

# WIRE ESTIMATE
# Clock wires are estimated on M5 (19 ohm/um) in place of the platform's mean of 51 ohm/um.
set_wire_rc -clock -layer M5
