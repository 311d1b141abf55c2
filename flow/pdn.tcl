# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps, M7 straps, and an M8 and M9 mesh that carries the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The rails are the weakest part of the grid under dense logic, and their drop grows with the square of the distance
# between M5 taps, so the M5 straps stand 3.6 um apart, and they are 0.216 um wide to hold more cuts in each stack.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 3.6 -offset 2.0

# Every cell's and every tag macro's current crosses M6 to the nearest M7 strap, so the M6 straps are 0.288 um wide.
set m6_pitch 5.4
set m6_width 0.288
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 5.4

# Every M6 strap reaches the mesh through the M7 straps that cross it, wherever the macros cut the M5 straps. The M7
# pairs stand 5.4 um apart, which keeps the M6 runs short and puts a full M7 strap of each net over every macro.
# M8 and M9 carry no signals, so their pitch costs no tracks.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 4.656
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the V6 and V8 spacing rules, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Every macro gets its own M5 straps across its M4 supply rails, joined to the M6 straps of the core grid above.
# These straps end at the macro edge, so a macro at least one M6 pitch plus a strap width high is crossed by a full
# M6 strap of each net wherever it stands.
set macros {fakeram_256x128 fakeregfile_64x64 fakeram7_64x28}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach macro $macros {
  set height [expr {[[[ord::get_db] findMaster $macro] getHeight] / double($dbu)}]
  if {$height < $m6_pitch + $m6_width} {
    error "$macro is $height um high, less than the M6 pitch of $m6_pitch um plus a strap"
  }
}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
