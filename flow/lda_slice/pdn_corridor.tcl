set block [ord::get_db_block]
set core [$block getCoreArea]

# corridor and channel edges from the macros
set north_low [$core yMax]
set south_high [$core yMin]
set starts {}
set ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax]} {
    set north_low [expr {min($north_low, [$box yMin])}]
  } else {
    set south_high [expr {max($south_high, [$box yMax])}]
  }
  lappend starts [$box xMin]
  lappend ends [$box xMax]
}
set starts [lsort -integer -unique $starts]
set ends [lsort -integer -unique $ends]
set mouth_west [lindex $starts end]
set mouth_east [lindex $ends end]
# a macro edge faces a channel unless another macro column abuts it, within a site or two
set abutting [ord::microns_to_dbu 0.2]
proc abuts {x others} {
  upvar abutting abutting
  foreach other $others {
    if {abs($x - $other) <= $abutting} {
      return 1
    }
  }
  return 0
}
set channel_edges {}
foreach x $ends {
  if {![abuts $x $starts] && $x != $mouth_east} {
    lappend channel_edges $x
  }
}
foreach x $starts {
  if {![abuts $x $ends] && $x != [$core xMin]} {
    lappend channel_edges $x
  }
}

# rail vias in the corridor
# every net of a channel turns into the corridor at the channel's edges, and every net between the macro block
# and the eastern logic passes the mouth, so the corridor's horizontal tracks are scarcest there. each stack of
# vias from a rail up to an M5 strap takes an M4 track, and global routing overflowed M4 on exactly those
# straps. within 1.5 um of a channel edge and in the mouth, only every fourth rail of each net keeps its stack.
# the straps over the last macro column reach the grid only through the mouth, so none loses its stacks all.
set reach [ord::microns_to_dbu 1.5]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
proc thinned {x y} {
  upvar reach reach row_height row_height mouth_west mouth_west mouth_east mouth_east
  upvar channel_edges channel_edges south_high south_high north_low north_low
  if {$y <= $south_high || $y >= $north_low} {
    return 0
  }
  set near [expr {$x >= $mouth_west && $x <= $mouth_east}]
  foreach edge $channel_edges {
    if {abs($x - $edge) <= $reach} {
      set near 1
    }
  }
  # rails of one net lie two rows apart, so a net's every fourth rail is every eighth row
  return [expr {$near && round(double($y) / $row_height) % 8 > 1}]
}

# a rail that ends at a macro's halo keeps its stacks, since its end is fed from them alone
proc short_rails {net} {
  upvar core core south_high south_high north_low north_low
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box yMax] > $south_high && [$box yMin] < $north_low
          && ([$box xMin] > [$core xMin] || [$box xMax] < [$core xMax])} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rails
}

proc on_rail {x y rails} {
  foreach rail $rails {
    lassign $rail x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach net_name {VDD VSS} {
  set rails [short_rails [$block findNet $net_name]]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      # the stack's vias from M2 and its pads on M3 and M4
      if {$layer ni {M2 M3 M4} || (![$box isVia] && $layer eq "M2")} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[thinned $x $y] && ![on_rail $x $y $rails]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 916 [format "power grid: %d rail vias and pads removed in the corridor at channel edges %s and in the mouth" \
  $removed [join [lmap x $channel_edges {format %.2f [ord::dbu_to_microns $x]}] {, }]]

source flow/lda_slice/pin_edges.tcl
