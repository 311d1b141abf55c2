lassign $::env(DIE_AREA) - - - - - - inner_x - - -
lassign $::env(CORE_AREA) - - core_right - - core_notch_y core_notch_x - - core_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set data_channel 10.0     ;# between the pin edges of a data pair
set small_channel 4.0     ;# between the pin edges of a tag or check pair
set gap 3.0               ;# between pairs and blocks, back to back
set keepout $::env(MACRO_KEEPOUT)
set snap 0.2              ;# place_macro puts the pins on tracks, which can move a macro up by a few nm

foreach {kind master} {data fakeram_256x128 check fakeregfile_64x64 tag fakeram7_64x28} {
  set found [[ord::get_db] findMaster $master]
  set ${kind}_width [expr {[$found getWidth] / double($dbu)}]
  set ${kind}_height [expr {[$found getHeight] / double($dbu)}]
}

# The macros of one cache and one kind, in name order, which is way order.
proc macros_of {cache master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "u_cache_${cache}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 4} {
    error "cache $cache has [llength $found] $master macros, not 4"
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place the macros left to right as mirrored pairs from x, lower edge at y. Every macro has its pins on its left edge, so
# the left one of a pair is flipped (MY) and the two face a channel.
proc place_pairs {insts x y macro_width channel} {
  global gap
  foreach {left right} $insts {
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $macro_width + $channel}]
    place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $macro_width + $gap}]
  }
}

# REGION A
# The tag and check macros stand against the notch edge next to the inner corner, and the data macros close the row at
# the far end. The data channels open downwards, and no wire between the joint and a data pin crosses a data macro,
# over which M6 is the only free horizontal layer.
set data_a [macros_of a fakeram_256x128]
set check_a [macros_of a fakeregfile_64x64]
set tag_a [macros_of a fakeram7_64x28]
set top [expr {$core_notch_y - $snap}]
set row_width [expr {4 * $data_width + 2 * $data_channel + $gap}]
set block_width [expr {2 * $tag_width + $small_channel}]
set x [expr {$inner_x + $gap}]
set check_x [expr {$x + ($block_width - 2 * $check_width - $small_channel) / 2}]
place_pairs [lrange $check_a 0 1] $check_x [expr {$top - $check_height}] $check_width $small_channel
place_pairs [lrange $check_a 2 3] $check_x [expr {$top - 2 * $check_height - $gap}] $check_width $small_channel
set y [expr {$top - 2 * $check_height - 2 * $gap - $tag_height}]
place_pairs [lrange $tag_a 0 1] $x $y $tag_width $small_channel
place_pairs [lrange $tag_a 2 3] $x [expr {$y - $tag_height - $gap}] $tag_width $small_channel
place_pairs $data_a [expr {$core_right - $gap - $row_width}] [expr {$top - $data_height}] $data_width $data_channel

# REGION B
# The data macros stand against the notch edge under the top edge, and the tag and check macros share one band below
# them, facing the joint, where the whole of cache B's pipeline is placed. The check pair nearest the notch is centred
# on the data channel above it, so that the channel runs on down to the joint, and the rest of the band closes up
# beside it back to back.
set data_b [macros_of b fakeram_256x128]
set check_b [macros_of b fakeregfile_64x64]
set tag_b [macros_of b fakeram7_64x28]
set data_x [expr {$core_notch_x - $row_width}]
set data_y [expr {$core_top - $snap - $data_height}]
place_pairs $data_b $data_x $data_y $data_width $data_channel

set band_y [expr {$data_y - $gap - $check_height}]
set check_pair [expr {2 * $check_width + $small_channel}]
set tag_pair [expr {2 * $tag_width + $small_channel}]
set channel_middle [expr {$core_notch_x - $data_width - $data_channel / 2}]
set x [expr {$channel_middle - $check_pair / 2}]
place_pairs [lrange $check_b 2 3] $x $band_y $check_width $small_channel
set x [expr {$x - $gap - $check_pair}]
place_pairs [lrange $check_b 0 1] $x $band_y $check_width $small_channel
set x [expr {$x - $gap - $tag_pair}]
place_pairs [lrange $tag_b 0 1] $x $band_y $tag_width $small_channel
place_pairs [lrange $tag_b 2 3] $x [expr {$band_y + $tag_height + $gap}] $tag_width $small_channel
if {$x - $keepout < [lindex $::env(CORE_AREA) 0] || $band_y - $keepout < $core_notch_y} {
  error "the tag and check band of region B does not fit in the left arm"
}

# KEEP-OUTS
# A hard ring keeps cells off the macro pins. The data channels are left to the wires: global placement keeps out of
# them, while the legalizer and repair may still use them for buffers. Only the ring is blocked, because the flow's
# macro placer adds blockages to the macros' own area when it checks that the cells fit.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list [expr {$left - $keepout}] [expr {$bottom - $keepout}] $left [expr {$top + $keepout}]]
  create_blockage -region [list $right [expr {$bottom - $keepout}] [expr {$right + $keepout}] [expr {$top + $keepout}]]
  create_blockage -region [list $left [expr {$bottom - $keepout}] $right $bottom]
  create_blockage -region [list $left $top $right [expr {$top + $keepout}]]
}
foreach {left right} [concat $data_a $data_b] {
  set x0 [expr {[[$left getBBox] xMax] / double($dbu) + $keepout}]
  set x1 [expr {[[$right getBBox] xMin] / double($dbu) - $keepout}]
  set y0 [expr {[[$left getBBox] yMin] / double($dbu)}]
  set y1 [expr {[[$left getBBox] yMax] / double($dbu)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# Global placement keeps out of the rest of the left arm, so that cache B's pipeline and its clock gates stay together
# at the joint. The legalizer and repair may still put buffers there, in particular on the core B port nets.
create_blockage -region [list [lindex $::env(CORE_AREA) 0] [lindex $::env(DIE_AREA) 5] $core_notch_x $core_top] -soft

# CHECKS
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside_lower [expr {[$box yMax] <= round($core_notch_y * $dbu)}]
  set inside_upper [expr {[$box xMax] <= round($core_notch_x * $dbu) && [$box yMax] <= round($core_top * $dbu)}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || !($inside_lower || $inside_upper)} {
    error "macro [$inst getName] lies outside the L"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
}
puts "placed [llength $placed] macros"
