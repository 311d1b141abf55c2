# The patched netlist that the ECO's sign-off compares the layout with: release 1.0's synthesised netlist with the same
# cones copied in and the same old cones removed as in the routed database.
set ::function_eco_synthesis 1
read_db $::env(RELEASE_SYNTH_ODB)
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] function_eco_lib.tcl]
eco_function $::env(FUNCTION_ECO_CONES) "" "" $::env(FUNCTION_ECO_NETLIST_REMOVED)
write_verilog $::env(FUNCTION_ECO_NETLIST)
