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
set channel $::env(MACRO_CHANNEL)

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
set corridor_low [expr {$core_y + $macro_height}]
set corridor_high $north_y
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# fences
# each pipeline is fenced into its channel beside its two macros, and the pairing of each hash row
# where its channels meet the corridor. without them the placer spills the row 1 pipelines east of
# their macros, and their macro buses then loop through the corridor mouth.
proc fence {name x1 y1 x2 y2 prefix} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 912 "floorplan: no cells under $prefix for fence $name"
  }
  utl::info FLW 913 [format "floorplan: fence %s holds %d cells in %.2f x %.2f um" $name $members \
    [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

set core_top [expr {$core_y + $core_height}]
foreach row {0 1} {
  set west [expr {$core_x + [lindex $column_x [expr {2 * $row}]] + $macro_width + $halo_x}]
  set east [expr {$core_x + [lindex $column_x [expr {2 * $row + 1}]] - $halo_x}]
  fence pipe_ig_r$row $west $north_y $east $core_top u_pipe_ig_r$row/
  fence pipe_eg_r$row $west $core_y $east $corridor_low u_pipe_eg_r$row/
}

# the corridor is split between the pairing fences of the two hash rows at the back-to-back macros,
# which also keeps all other cells out of it. the mouth over the last macro column carries every net
# between the macro block and the eastern logic, so it stays clear of cells under a soft blockage.
# global placement counts a soft blockage as fixed area inside every fence (GPL-0301), which this
# short one leaves room for.
set pair_low [expr {$corridor_low + $halo_y}]
set pair_high [expr {$corridor_high - $halo_y}]
set pair_split [expr {$core_x + [lindex $column_x 2]}]
set mouth [expr {$core_x + [lindex $column_x 3]}]
fence pair_r0 $core_x $pair_low $pair_split $pair_high u_engine/u_pair_r0/
fence pair_r1 $pair_split $pair_low $mouth $pair_high u_engine/u_pair_r1/
set blockage [odb::dbBlockage_create $block \
  [ord::microns_to_dbu $mouth] [ord::microns_to_dbu $corridor_low] \
  [ord::microns_to_dbu $macro_east] [ord::microns_to_dbu $corridor_high]]
$blockage setSoft

source flow/lda_slice/pins.tcl
