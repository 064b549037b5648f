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
# a slice's origin sits on a multiple of 2.16 um, where its M2 and M4 pins meet the top's tracks
set upper_y [expr {floor(($core_north - $slice_height) / 2.16) * 2.16}]
set lower_y [expr {floor(($upper_y - $::env(TOP_SLICE_CHANNEL) - $slice_height) / 2.16) * 2.16}]
dict for {index inst} $slices {
  set y [expr {$index < 2 ? $lower_y : $upper_y}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $core_west $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_east - $slice_width}] $y] -orientation MY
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
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_south + 8.64}]] -orientation R0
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
