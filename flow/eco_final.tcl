# The Vt swaps that eco_check.tcl chose on the routed extraction, made on the database that eco_apply.tcl wrote.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco_lib.tcl]
set count [eco_apply_swaps [ord::get_db_block] $::env(RESULTS_DIR)/6_1_eco_swaps.txt]
puts "eco_final: $count Vt swaps"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
