# cells that repair added after the fences were drawn join the fence they stand in, or the nearest one
# if they stand over a macro. the fenced channels and corridor leave no free row within the legalizer's
# reach, so an outsider left among them fails DPL-0036.
set block [ord::get_db_block]
set boxes {}
set block_east 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend boxes [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set block_east [expr {max($block_east, [$box xMax])}]
  }
}

set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $block_east} {
    continue
  }
  set nearest ""
  set best -1
  foreach entry $boxes {
    lassign $entry group x1 y1 x2 y2
    set dx [expr {max($x1 - $x, 0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    set distance [expr {$dx + $dy}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $group
    }
  }
  $nearest addInst $inst
  incr adopted
}
utl::info FLW 914 "fences: $adopted cells added by repair join a fence"

# logic that repair left under the soft blockage at the corridor's mouth moves just east of it, where
# legalization finds rows outside the macro block. repeaters may stay.
set moved 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  # the first site east of the macro block, so that legalization does not put the cell back inside it
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set east [expr {(([$area xMax] + $site - 1) / $site) * $site}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [string match BUF* $master] || [string match INV* $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
      $inst setLocation $east $y
      incr moved
    }
  }
}
utl::info FLW 915 "fences: $moved cells moved out of the corridor's mouth"
