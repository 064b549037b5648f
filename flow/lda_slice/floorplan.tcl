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

# the macro's pins are 24 nm squares on M4 at one edge, off the M4 tracks. the router reached them along
# M4 where they stood between two M5 tracks, and failed (DRT-0255) on the two columns where an M5 track
# crossed them, so the columns are moved east, by less than a track, until their pins stand midway between
# two M5 tracks. the first column stays flush with the core's west edge, where its pins already stand
# between two tracks.
set master [[lindex $macros 0] getMaster]
set pin_low ""
set pin_high ""
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_low [expr {$pin_low eq "" ? [$box xMin] : min($pin_low, [$box xMin])}]
      set pin_high [expr {$pin_high eq "" ? [$box xMax] : max($pin_high, [$box xMax])}]
    }
  }
}
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$tracks getGridPatternX 0] track_origin track_count track_pitch
proc between_tracks {x orient} {
  upvar master master pin_low pin_low pin_high pin_high track_origin track_origin track_pitch track_pitch
  set x [ord::microns_to_dbu $x]
  if {$orient eq "MY"} {
    set centre [expr {$x + [$master getWidth] - ($pin_low + $pin_high) / 2}]
  } else {
    set centre [expr {$x + ($pin_low + $pin_high) / 2}]
  }
  set offset [expr {($centre - $track_origin - $track_pitch / 2) % $track_pitch}]
  return [ord::dbu_to_microns [expr {$x + ($track_pitch - $offset) % $track_pitch}]]
}

set column_x {}
set x 0.0
set column 0
foreach gap [list 0.0 $channel 0.0 $channel] {
  set x [snap_up [expr {$x + $gap}] $site_width]
  if {$column > 0} {
    set x [expr {[between_tracks [expr {$core_x + $x}] [expr {$column % 2 ? "R0" : "MY"}]] - $core_x}]
  }
  lappend column_x $x
  set x [expr {$x + $macro_width}]
  incr column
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

# M4 tracks
# the macro's M4 pins stand 30 nm off the platform's M4 tracks in both macro rows, so the router could reach them
# only by vias from M5, whose stubs broke the end-of-line rules at every pin, about 1,300 markers a macro. the M4
# tracks are laid again through the pins' centres, which both rows share since the rows stand a whole number of
# tracks apart
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternX 0] m4_x_origin m4_x_count m4_x_pitch
lassign [$m4_grid getGridPatternY 0] m4_y_origin m4_y_count m4_y_pitch
set pin [[lindex $macros 0] findITerm {rdata_out[0]}]
set pin_box [$pin getBBox]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset [ord::dbu_to_microns $m4_x_origin] -x_pitch [ord::dbu_to_microns $m4_x_pitch] \
  -y_offset [ord::dbu_to_microns [expr {$pin_centre % $m4_y_pitch}]] -y_pitch [ord::dbu_to_microns $m4_y_pitch]
foreach inst $macros {
  set box [[$inst findITerm {rdata_out[0]}] getBBox]
  if {(([$box yMin] + [$box yMax]) / 2 - $pin_centre) % $m4_y_pitch} {
    utl::error FLW 917 "floorplan: the pins of [$inst getName] are off the M4 tracks"
  }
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
