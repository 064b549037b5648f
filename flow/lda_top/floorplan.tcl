set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# slices
# slices 0 and 2 stand west in R0 and 1 and 3 east in MY, so that every slice's pin edge faces the spine.
# Slices 0 and 1 are the lower pair, one plain channel of at least TOP_SLICE_CHANNEL below the upper pair.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lda_slice"} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      utl::error FLW 920 "slice instance [$inst getName] carries no index"
    }
    dict set slices $index $inst
  }
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3}} {
  utl::error FLW 921 "expected slices 0 to 3, found [dict keys $slices]"
}
set master [[dict get $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
# a slice's origin sits on a multiple of 2.16 um, where its M2 pins meet the top's M2 tracks. place_macro would move
# it to bring its M4 pins onto the platform's M4 tracks instead, which the routed slice's pins miss by 30 nm while
# its M2 pins meet them, so it places exactly and the M4 tracks are laid again below
set upper_y [expr {floor(($core_north - $slice_height) / 2.16) * 2.16}]
set lower_y [expr {floor(($upper_y - $::env(TOP_SLICE_CHANNEL) - $slice_height) / 2.16) * 2.16}]
dict for {index inst} $slices {
  set y [expr {$index < 2 ? $lower_y : $upper_y}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $core_west $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_east - $slice_width}] $y] -orientation MY \
      -exact
  }
}

# the channels carry nothing, since no slice has pins on its north or south edge: keep cells out of them
foreach west {1 0} {
  set x [expr {$west ? $core_west : $core_east - $slice_width}]
  odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round(($lower_y + $slice_height) * $dbu)}] \
    [expr {round(($x + $slice_width) * $dbu)}] [expr {round($upper_y * $dbu)}]
}

# DMA buffer
# the buffer macro stands in the south band above the m_axis pins, its pin edge facing west to the divider
set stream_x {}
foreach bterm [$block getBTerms] {
  if {[string match m_axis_tdata* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend stream_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set center [expr {([tcl::mathfunc::min {*}$stream_x] + [tcl::mathfunc::max {*}$stream_x]) / 2.0 / $dbu}]
  # the macro's M8 straps end at its edges and reach the mesh only where an M9 strap crosses it. The M9 straps of
  # the two nets alternate every 5.4 um from 2.7 um past the core's west edge, so the 8.36 um macro starts 1.48 um
  # west of one strap's center and spans that strap and the next one, of the other net
  set strap [expr {round(($center - $width / 2 + 1.48 - $core_west - 2.7) / 5.4)}]
  set x [expr {$core_west + 2.7 + 5.4 * $strap - 1.48}]
  # its M4 pins go on the slices' M4 pin grid, at most one track above the band's edge
  set y [expr {round(($core_south + 8.64) * $dbu)}]
  set pitch [ord::microns_to_dbu 0.048]
  set pin_box [[[$inst getMaster] findMTerm {rdata_out[0]}] getBBox]
  set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set slice_box [[[dict get $slices 0] findITerm clk] getBBox]
  set slice_centre [expr {([$slice_box yMin] + [$slice_box yMax]) / 2}]
  set y [expr {$y + (($slice_centre - $y - $pin_offset) % $pitch + $pitch) % $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x [ord::dbu_to_microns $y]] -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "placed %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# M4 tracks
# the routed slice's M4 pins and the DMA buffer's M4 pins stand 30 nm off the platform's M4 tracks, on the tracks
# that the slice lays through its own macros' pins, so the top's M4 tracks are laid again through them. every M4
# pin of every block must then stand on a track
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternX 0] m4_x_origin m4_x_count m4_x_pitch
lassign [$m4_grid getGridPatternY 0] m4_y_origin m4_y_count m4_y_pitch
set pin_box [[[dict get $slices 0] findITerm clk] getBBox]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset [ord::dbu_to_microns $m4_x_origin] -x_pitch [ord::dbu_to_microns $m4_x_pitch] \
  -y_offset [ord::dbu_to_microns [expr {$pin_centre % $m4_y_pitch}]] -y_pitch [ord::dbu_to_microns $m4_y_pitch]
set off_track 0
set on_track 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set on_m4 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M4"} {
          set on_m4 1
        }
      }
    }
    if {!$on_m4} {
      continue
    }
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $pin_centre) % $m4_y_pitch} {
      incr off_track
    } else {
      incr on_track
    }
  }
}
utl::info FLW 923 "floorplan: $on_track block pins on the M4 tracks, $off_track off them"
if {$off_track} {
  utl::error FLW 924 "floorplan: $off_track block pins stand off the M4 tracks"
}
