set block [ord::get_db_block]

# macro clock pins on the register tree
# each macro's clock pins hang on a copy of the buffer of the leaf net, near its pins, whose registers'
# arrival at the slow corner is closest to the mean of all registers. a macro clocked late by its nearest leaf would lose setup on its read
# path and need more hold buffers on its inputs. only leaves that the root drives through buffers alone
# qualify, so that no clock gate's enable reaches a macro.
proc ungated_leaf {net} {
  set start $net
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return [expr {$net ne $start}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the macros block every layer below M5, which runs north and south only, so a clock wire cannot cross one.
# a leaf qualifies only where the box between the pin and the leaf's register holds no macro, less a margin
# for the pin's own macro
set ::macro_boxes {}
set margin [ord::microns_to_dbu 0.5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
      [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
  }
}
proc crosses_macro {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {max($x1, $x2) > $left && min($x1, $x2) < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
      return 1
    }
  }
  return 0
}

# latest rising arrival at a pin over both corners, which is the slow one's
proc late_arrival {iterm} {
  set vertex [lindex [[sta::find_pin [$iterm getName /]] vertices] 0]
  set latest 0.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [sta::time_sta_ui [[$paths next] arrival]])}]
  }
  $paths finish
  return $latest
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

set leaves [dict create]
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  set arrival [late_arrival $clock]
  set total [expr {$total + $arrival}]
  incr count
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [list [ungated_leaf $net] {} {}]
  }
  lassign [dict get $leaves [$net getName]] ungated locations arrivals
  dict set leaves [$net getName] [list $ungated [lappend locations [pin_centre $clock]] [lappend arrivals $arrival]]
}
set target [expr {$total / $count}]
utl::info FLW 955 [format "clock tree: registers' mean arrival %.1f ps at the slow corner" $target]

# each macro's two clock pins take 50 fF, three times a leaf's own registers. on a register leaf they slowed
# the leaf and reached the macro 60 ps after its collar's flops, which broke hold at the fast corner once
# extracted. each macro gets a copy of the chosen leaf's buffer instead, on the same parent net, beside its pins
set reach [ord::microns_to_dbu 30]
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macro_pins $inst_name $pin_name
}
set halo [ord::microns_to_dbu 1.2]
set copies 0
dict for {inst_name pin_names} $macro_pins {
  set inst [$block findInst $inst_name]
  set iterms [lmap pin_name $pin_names {$inst findITerm $pin_name}]
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $iterms]}]
  set pin_y [expr {$pin_y / [llength $iterms]}]
  set best ""
  set best_score -1
  dict for {name leaf} $leaves {
    lassign $leaf ungated locations arrivals
    if {!$ungated} {
      continue
    }
    set distance -1
    foreach location $locations {
      lassign $location x y
      set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {($distance < 0 || $here < $distance) && ![crosses_macro $x $y $pin_x $pin_y]} {
        set distance $here
      }
    }
    if {$distance < 0 || $distance > $reach} {
      continue
    }
    # about 0.5 ps for each um of wire to the macro
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set score [expr {abs($mean - $target) + 0.5 * [ord::dbu_to_microns $distance]}]
    if {$best_score < 0 || $score < $best_score} {
      set best $name
      set best_score $score
      set best_mean $mean
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 953 "clock tree: no ungated leaf net within 30 um of the clock pins of $inst_name"
  }

  set leaf_buffer [[[$block findNet $best] getFirstOutput] getInst]
  set master [$leaf_buffer getMaster]
  set copy [odb::dbInst_create $block $master clkbuf_macro_$copies]
  incr copies
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $copy setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$copy getName]_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  utl::info FLW 954 [format "clock tree: %s has its own copy of %s, whose registers arrive at %.1f ps, %.1f um away" \
    $inst_name [$leaf_buffer getName] $best_mean [ord::dbu_to_microns $best_distance]]
}

# timing repair on the built tree
# the SDC is read again so that the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(SLICE_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
