# guides over the macros
# the macros block M1 to M4 and M5 runs north and south only, so detailed routing cannot follow a guide that
# crosses a macro below M5. the global router takes such a path only where the corridor between the macro rows
# has overflowed, which stops the stage before this script, or for a net that repair has buffered along a
# straight line over a macro. a guide that reaches more than two routing cells into a macro stops the stage
set block [ord::get_db_block]
set margin [ord::microns_to_dbu 1.2]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

set over {}
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    incr guides
    if {[[$guide getLayer] getRoutingLevel] > 4} {
      continue
    }
    set box [$guide getBox]
    foreach macro $macro_boxes {
      if {[$box xMin] < [$macro xMax] - $margin && [$box xMax] > [$macro xMin] + $margin &&
          [$box yMin] < [$macro yMax] - $margin && [$box yMax] > [$macro yMin] + $margin} {
        lappend over [$net getName]
        break
      }
    }
  }
}
set over [lsort -unique $over]
if {$guides == 0} {
  utl::error FLW 971 "global route: the database holds no guides to check"
}
if {[llength $over]} {
  utl::error FLW 972 "global route: [llength $over] nets are led over a macro below M5: [join [lrange $over 0 19]]"
}
utl::info FLW 973 "global route: $guides guides, none over a macro below M5"
