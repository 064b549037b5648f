# M5 kept off each macro's pin edge
# the macro's signal pins stand on M4 in the last 0.024 um of one edge, and its M4 obstruction begins 0.1 um
# inside. a net that the global router leads down M5 over that edge reaches its pin only by a via outside the
# macro: in a build of the slice the detailed router kept an M4 segment of rdata_out[22] inside the obstruction for
# 21 passes (runs/slice_base_route.rst). an M5 obstruction over the last micrometre of the pin edge keeps both
# routers' M5 wires there outside the macro, so every pin is reached on M4 from the channel
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set strip [ord::microns_to_dbu 1.0]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  # the edge that holds the signal pins
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] - [$box xMin] < [$box xMax] - [$pin xMin]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && $east} {
    utl::error FLW 974 "pin edges: [$inst getName] has signal pins on both edges"
  }
  if {$west == 0 && $east == 0} {
    utl::error FLW 975 "pin edges: [$inst getName] has no signal pin"
  }
  if {$west} {
    set x0 [$box xMin]
    set x1 [expr {[$box xMin] + $strip}]
  } else {
    set x0 [expr {[$box xMax] - $strip}]
    set x1 [$box xMax]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
  incr count
}
if {$count == 0} {
  utl::error FLW 976 "pin edges: no macro in the block"
}
utl::info FLW 977 "pin edges: M5 kept off the pin edge of $count macros, 1.0 um wide"
