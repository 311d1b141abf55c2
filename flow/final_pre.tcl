# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The polygon floorplan marks the notch's obstructions as system reserved, and the stock final report stops
# (ODB-1111) when it deletes every obstruction before writing the DEF. The final database is written before that
# deletion and keeps them.
foreach obstruction [[ord::get_db_block] getObstructions] {
  $obstruction setIsSystemReserved 0
}
