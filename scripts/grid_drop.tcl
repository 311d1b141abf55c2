# Estimates the static drop of the supply grid on a placed database, before routing. Sign-off judges the routed one.
# GRID_REBUILD=1 takes the grid off the database and builds it again from PDN_TCL.
set database [expr {[info exists ::env(GRID_ODB)] ? $::env(GRID_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set rebuild [expr {[info exists ::env(GRID_REBUILD)] && $::env(GRID_REBUILD)}]
set output $::env(REPORTS_DIR)/grid_drop
file mkdir $output

# LIBRARIES AND DATABASE
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $database
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021). These are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# GRID
if {$rebuild} {
  source $::env(PDN_TCL)
  pdngen -ripup
  pdngen
}
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $output/$net.open.rpt} message]} {
    puts "GRID $net open: $message"
    set failed 1
  }
}

# INSTANCE POWER
# Cell power from STA at the typical corner with default activity, scaled so that cells and macros together draw
# GRID_POWER_MW, and each macro at its own figure.
estimate_parasitics -placement
set macro_mw {fakeram_256x128 3.0 fakeregfile_64x64 1.0 fakeram7_64x28 0.5}
set target_mw [expr {[info exists ::env(GRID_POWER_MW)] ? $::env(GRID_POWER_MW) : 123.5}]
set scene [sta::cmd_scene]
set cell_powers {}
set cell_total 0.0
set macro_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set macro_total [expr {$macro_total + [dict get $macro_mw $master]}]
    continue
  }
  set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  lappend cell_powers [$inst getName] $power
  set cell_total [expr {$cell_total + $power}]
}
set scale [expr {($target_mw - $macro_total) * 1e-3 / $cell_total}]
puts [format "POWER cells %.2f mW from STA, scaled by %.3f; macros %.1f mW; total %.1f mW" \
  [expr {$cell_total * 1e3}] $scale $macro_total $target_mw]
foreach {name power} $cell_powers {
  set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  }
}

# DROP
# Each net is fed at its block pins on M9. The network goes out as SPICE too, for scripts/grid_layers.py.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -error_file $output/$net.error.rpt -voltage_file $output/$net.voltage.csv
  write_pg_spice -net $net $output/$net.sp
}
if {$failed} {
  error "supply grid has an open net"
}
