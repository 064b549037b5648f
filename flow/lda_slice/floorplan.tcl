source flow/common/scan_swap.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set site_width 0.054

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# macro grid
# two rows of four in the western half: ingress north, egress south, hash row 0 west, row 1 east.
# each pipeline's parity 0 macro is mirrored so that its pins face the parity 1 macro across the channel.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 910 "floorplan: expected 8 macros, found [llength $macros]"
}
set macro_width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]
set channel 14.0

set column_x {}
set x 0.0
foreach gap [list 0.0 $channel 0.0 $channel] {
  set x [snap_up [expr {$x + $gap}] $site_width]
  lappend column_x $x
  set x [expr {$x + $macro_width}]
}
set macro_east [expr {$core_x + [lindex $column_x 3] + $macro_width}]
set north_y [expr {$core_y + $core_height - $macro_height}]

foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_pipe_(ig|eg)_r(\d)[./]u_bank_p(\d)[./]} $name -> direction row parity]} {
    utl::error FLW 911 "floorplan: cannot tell side, row and parity of $name"
  }
  set side [expr {$direction eq "ig" ? 0 : 1}]
  set column [expr {2 * $row + $parity}]
  set x [expr {$core_x + [lindex $column_x $column]}]
  set y [expr {$side == 0 ? $north_y : $core_y}]
  set orient [expr {$parity == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# corridor
# only repeaters may stand in the corridor between the macro rows, except at the channel mouths,
# where the pairing registers of each hash row sit
set corridor_low [expr {$core_y + $macro_height}]
set corridor_high $north_y
foreach {west east} [list 0 0 1 2 3 3] {
  set x1 [expr {$core_x + [lindex $column_x $west]}]
  set x2 [expr {$core_x + [lindex $column_x $east] + $macro_width}]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $corridor_low] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $corridor_high]]
  $blockage setSoft
}

source flow/lda_slice/pins.tcl
