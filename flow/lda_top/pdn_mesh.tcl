set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# M8 mesh over the rows
# the rows reach the M9 straps through their own via stacks, and between two M9 straps of a net the current had only
# the M2 rails, so fed from the bumps the drop reached 30% at the DMA buffer. M8 straps across the rows join the M9
# straps of their net. pdngen stops on them (PDN-0179), since it takes M8 for the rails' partner layer and finds the
# rows between two M8 straps unreached, so they are drawn here, after pdngen, with the M8 to M9 via of the macro grids.
# they run east-west at the M8 pitch of the macro grids and stop 1 um short of every block
set width [ord::microns_to_dbu 1.6]
set pitch [ord::microns_to_dbu 10.8]
set gap [ord::microns_to_dbu 1.0]
set m8 [$tech findLayer M8]

# the macro grids' M8 to M9 via of each net, and the M9 straps of each net
set vias [dict create]
set straps [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8" && ![dict exists $vias $net_name]} {
          dict set vias $net_name $via
        }
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {![dict exists $vias $net_name] || ![dict exists $straps $net_name]} {
    utl::error FLW 930 "power grid: no M8 to M9 via or no M9 strap on $net_name"
  }
}

# blocks with their margin
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] [expr {[$box xMax] + $gap}] \
      [expr {[$box yMax] + $gap}]]
  }
}

# the free spans of a strap from y_low to y_high across the core
proc free_spans {y_low y_high} {
  upvar core core blocked blocked
  set spans [list [list [$core xMin] [$core xMax]]]
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$y_high <= $y1 || $y_low >= $y2} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span a b
      if {$x2 <= $a || $x1 >= $b} {
        lappend next $span
        continue
      }
      if {$x1 > $a} {
        lappend next [list $a $x1]
      }
      if {$x2 < $b} {
        lappend next [list $x2 $b]
      }
    }
    set spans $next
  }
  return $spans
}

# the other net's rail stacks under a strap
# pdngen joins every rail to each M9 strap of its net by a stack of vias from M2 with pads up to M8, and an M8 strap
# of one net crosses the other net's M9 straps over the rails of both nets, so the stacks of the other net's rails
# there would short to it: 6,868 overlaps on the first build with the mesh. Those stacks go, with their pads, and each
# such rail keeps its stacks at the other M9 straps of its net
proc stack_layer {box} {
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    return [[$via getBottomLayer] getName]
  }
  return [[$box getTechLayer] getName]
}

proc clear_stacks {net_name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 0.1]
  set removed 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layer [stack_layer $box]
      # the rails and their V1 run the whole row, and the M9 straps the whole column: only stack parts go
      if {![$box isVia] && $layer ni {M3 M4 M5 M6 M7 M8}} {
        continue
      }
      if {[$box isVia] && $layer ni {M2 M3 M4 M5 M6 M7 M8}} {
        continue
      }
      if {[$box xMax] + $margin <= $x1 || [$box xMin] - $margin >= $x2 || [$box yMax] + $margin <= $y1 \
            || [$box yMin] - $margin >= $y2} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  return $removed
}

set offset [ord::microns_to_dbu 2.7]
set strap_count 0
set via_count 0
set cleared 0
foreach net_name {VDD VSS} shift {0 5.4} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set via [dict get $vias $net_name]
  for {set y [expr {[$core yMin] + $offset + [ord::microns_to_dbu $shift]}]} {$y + $width <= [$core yMax]} \
      {incr y $pitch} {
    foreach span [free_spans $y [expr {$y + $width}]] {
      lassign $span a b
      set joined {}
      foreach strap [dict get $straps $net_name] {
        lassign $strap x1 x2
        if {$x1 >= $a && $x2 <= $b} {
          lappend joined [expr {($x1 + $x2) / 2}]
        }
      }
      # a span that crosses no M9 strap of its net would hang loose
      set joined [lsort -integer -unique $joined]
      if {![llength $joined]} {
        continue
      }
      set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
      foreach strap [dict get $straps $other] {
        lassign $strap x1 x2
        if {$x2 > $a && $x1 < $b} {
          incr cleared [clear_stacks $other $x1 $y $x2 [expr {$y + $width}]]
        }
      }
      odb::dbSBox_create $swire $m8 $a $y $b [expr {$y + $width}] STRIPE
      incr strap_count
      foreach x $joined {
        odb::dbSBox_create $swire $via $x [expr {$y + $width / 2}] STRIPE
        incr via_count
      }
    }
  }
}
utl::info FLW 931 "power grid: $strap_count M8 straps over the rows, joined to M9 by $via_count vias; $cleared shapes\
  of the other net's rail stacks under them removed"
