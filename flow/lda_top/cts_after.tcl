set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# built tree: the port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TOP_FLOW_SDC)

# arrival of a clock's rising edge at a pin, midway between early and late, in ps
proc arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 967 "clock tree: no pin $pin_name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    utl::error FLW 961 "clock tree: $clock does not reach $pin_name"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc mean_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [sta::time_sta_ui [dict get $means $corner]]
}

# aclk's mean arrival less clk's, averaged over the slow and fast corners
proc clock_difference {} {
  lassign [::clock_arrival::measure aclk] name pins aclk_means
  lassign [::clock_arrival::measure clk] name pins clk_means
  set sum 0.0
  foreach corner {slow fast} {
    set sum [expr {$sum + [dict get $aclk_means $corner] - [dict get $clk_means $corner]}]
  }
  return [sta::time_sta_ui [expr {$sum / 2}]]
}

# the nets of a clock's tree above its clock gates, with the pin that drives each
proc tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [list [[$block findBTerm $port] getNet] $port]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lappend found $entry
    foreach iterm [[lindex $entry 0] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] "[$inst getName]/Y"]
        }
      }
    }
  }
  return $found
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc driver_location {driver port} {
  set block [ord::get_db_block]
  if {$driver eq $port} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [pin_location [[$block findInst [lindex [split $driver /] 0]] findITerm Y]]
}

proc new_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

source flow/lda_top/slice_view.tcl

# most common buffer master of the built tree
set masters [dict create]
foreach entry [tree_nets clk] {
  foreach iterm [[lindex $entry 0] getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $name]} {
      dict incr masters $name
    }
  }
}
set tree_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]

# macros by clock pin
set macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name clock
  dict lappend macros $inst_name [list $pin_name $clock]
}

# DMA buffer
# the macro's clock pins get a buffer of their own beside them, so that they see an edge as sharp as a register's,
# hung on the tree net near the macro whose arrival brings the pins level with the registers' mean
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] eq "lda_slice"} {
    continue
  }
  set clock [lindex $pins 0 1]
  set buffer [new_clock_buffer $tree_master clkmacro_$inst_name 0 0]
  set net [[$buffer findITerm Y] getNet]
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $net
  }
  lassign [pin_location [$inst findITerm [lindex $pins 0 0]]] pin_x pin_y
  set box [$inst getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * 3 * $dbu}] $pin_y
  set sink "$inst_name/[lindex $pins 0 0]"

  # candidates within 60 um of the pins, ranked by driver arrival and 2 ps for each 10 um of wire
  set target [mean_arrival $clock slow]
  set estimates {}
  foreach entry [tree_nets $clock] {
    lassign $entry candidate driver
    if {[string match clk*_net [$candidate getName]]} {
      continue
    }
    lassign [driver_location $driver $clock] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > 60 || $driver eq $clock} {
      continue
    }
    lappend estimates [list [expr {[arrival $driver $clock slow] + 0.2 * $distance}] $candidate $driver]
  }
  set offset 25.0
  set best {}
  for {set trial 0} {$trial < 5 && [llength $estimates]} {incr trial} {
    set ranked [lsort -real -index 0 [lmap entry $estimates {
      list [expr {abs([lindex $entry 0] + $offset - $target)}] {*}$entry
    }]]
    lassign [lindex $ranked 0] -> estimate candidate driver
    set estimates [lsearch -all -inline -not -index 1 $estimates $candidate]
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set pin_arrival [arrival $sink $clock slow]
    set offset [expr {$pin_arrival - $estimate}]
    if {![llength $best] || abs($pin_arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $pin_arrival $candidate $driver]
    }
    [$buffer findITerm A] disconnect
  }
  if {![llength $best]} {
    utl::error FLW 971 "clock tree: no tree net within 60 um of $inst_name"
  }
  lassign $best pin_arrival candidate driver
  [$buffer findITerm A] connect $candidate
  utl::info FLW 963 [format "clock tree: %s hung below %s with its buffer beside it, clock pins at %.1f ps for %.1f ps" \
    $inst_name $driver $pin_arrival $target]
}
estimate_parasitics -placement

# slices
# clk enters at the north end of the spine, between the upper slices, whose clock pins face the spine like the lower
# ones'. A trunk buffer at the port drives a hub buffer at the height of the four pins' centre, which drives a branch
# buffer in the row of each slice's clock pin, 7 to 10 um from it between two straps (feed_x below), so that the pin sees a sharp edge as the slice's views assume, all of them
# RVT buffers. The slices' registers lag their pins by their views' latency, so their pins must lead the registers'
# mean by about that much. The views' latency scales less between corners than the SLVT register tree, and the
# RVT feeds more, which keeps the slices' offset at the slow and the fast corner close. Delay buffers at the register
# tree's root or in the trunk then centre that offset between the two corners
lassign [view_clock_pin $::env(SLICE_LIB)] slow_latency included slice_capacitance
lassign [view_clock_pin $::env(SLICE_FAST_LIB)] fast_latency
if {!$included} {
  set slow_latency 0.0
  set fast_latency 0.0
}
utl::info FLW 968 [format "clock tree: slice view latency %.1f ps (slow) and %.1f ps (fast), %s its arcs" \
  $slow_latency $fast_latency [expr {$included ? "included in" : "left out of"}]]
set slices {}
set hub_y 0
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] ne "lda_slice"} {
    continue
  }
  lappend slices [list $inst_name [lindex $pins 0 0] [lindex $pins 0 1]]
  lassign [pin_location [$inst findITerm [lindex $pins 0 0]]] pin_x pin_y
  incr hub_y $pin_y
}
if {[llength $slices]} {
  set clock [lindex $slices 0 2]
  set hub_y [expr {$hub_y / [llength $slices]}]
  set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set spine_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set core [$block getCoreArea]
  set feed_master BUFx24_ASAP7_75t_R

  # a feed buffer draws the largest current of any cell from its rails, so it stands midway between the nearest VDD
  # and VSS straps on M5 that cross its row, about 2.7 um from each. Beside the slice's pin it stood at the spine rows'
  # end, 9 um from the nearest VSS strap that crosses them (the VSS strap at the slice's edge passes beyond the rows'
  # end), and its current ran along 9 um of rail: the largest drop on VSS of the whole top. The buffer drives the 8 to
  # 10 um of wire to the pin instead
  proc feed_x {pin_x pin_y width} {
    set block [ord::get_db_block]
    set row_box {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} {
        continue
      }
      set gap [expr {max([$box xMin] - $pin_x, $pin_x - [$box xMax], 0)}]
      if {![llength $row_box] || $gap < [lindex $row_box 0]} {
        set row_box [list $gap [$box xMin] [$box xMax]]
      }
    }
    if {![llength $row_box]} {
      utl::error FLW 925 "clock tree: no row at the height of a slice's clock pin"
    }
    lassign $row_box -> row_min row_max
    set centre {}
    foreach net_name {VDD VSS} {
      set best {}
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire getDX] > [$wire getDY]} {
            continue
          }
          set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
          if {$x < $row_min || $x > $row_max || $pin_y < [$wire yMin] || $pin_y > [$wire yMax]} {
            continue
          }
          if {![llength $best] || abs($x - $pin_x) < abs($best - $pin_x)} {
            set best $x
          }
        }
      }
      if {![llength $best]} {
        utl::error FLW 926 "clock tree: no $net_name strap on M5 crosses the row of a slice's clock pin"
      }
      lappend centre $best
    }
    set x [expr {([lindex $centre 0] + [lindex $centre 1]) / 2 - $width / 2}]
    utl::info FLW 956 [format "clock tree: feed buffer for the pin at %.3f um centred at %.3f um, between straps at %.3f (VDD) and %.3f um (VSS)" \
      [expr {$pin_x / double([$block getDbUnitsPerMicron])}] [expr {($x + $width / 2) / double([$block getDbUnitsPerMicron])}] \
      [expr {[lindex $centre 0] / double([$block getDbUnitsPerMicron])}] [expr {[lindex $centre 1] / double([$block getDbUnitsPerMicron])}]]
    return $x
  }
  set trunk [new_clock_buffer $feed_master clktrunk $spine_x [expr {[$core yMax] - 2 * $dbu}]]
  [$trunk findITerm A] connect [[$block findBTerm $clock] getNet]
  set hub [new_clock_buffer $feed_master clkhub $spine_x $hub_y]
  [$hub findITerm A] connect [[$trunk findITerm Y] getNet]
  foreach entry $slices {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    lassign [pin_location [$inst findITerm $pin_name]] pin_x pin_y
    set x [feed_x $pin_x $pin_y [[[$block getDb] findMaster $feed_master] getWidth]]
    set branch [new_clock_buffer $feed_master clkfeed_$inst_name $x $pin_y]
    [$branch findITerm A] connect [[$hub findITerm Y] getNet]
    [$inst findITerm $pin_name] connect [[$branch findITerm Y] getNet]
  }
  estimate_parasitics -placement

  # offset of the slices' registers from the top's, the views' latency added, at a corner
  proc slice_offset {corner} {
    upvar slices slices slow_latency slow_latency fast_latency fast_latency
    set latency [expr {$corner eq "slow" ? $slow_latency : $fast_latency}]
    set sum 0.0
    foreach entry $slices {
      lassign $entry inst_name pin_name clock
      set sum [expr {$sum + [arrival $inst_name/$pin_name $clock $corner] + $latency}]
    }
    return [expr {$sum / [llength $slices] - [mean_arrival $clock $corner]}]
  }

  # a buffer at a net's start: it takes over the net's loads, all but the trunk when at the port
  proc insert_at_start {net master name} {
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [pin_location $driver] x y
    } else {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[[$block getCoreArea] yMax] - 2 * [$block getDbUnitsPerMicron]}]
    }
    set buffer [new_clock_buffer $master $name $x $y]
    set new_net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $buffer || [string match clktrunk* [[$iterm getInst] getName]]} {
        continue
      }
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    return $buffer
  }

  set slow_offset [slice_offset slow]
  set fast_offset [slice_offset fast]
  utl::info FLW 969 [format "clock tree: slices fed from the port, offset %+.1f ps (slow) and %+.1f ps (fast)" \
    $slow_offset $fast_offset]
  set root_delays 0
  set trunk_delays 0
  while {abs($slow_offset + $fast_offset) / 2 > 4.0 && $root_delays + $trunk_delays < 30} {
    if {$slow_offset + $fast_offset > 0} {
      # slices late: the register tree waits at its root
      insert_at_start [[$block findBTerm $clock] getNet] BUFx4f_ASAP7_75t_SL clkroot_delay$root_delays
      incr root_delays
    } else {
      # slices early: a delay buffer at the trunk's input
      set net [[$trunk findITerm A] getNet]
      lassign [pin_location [$trunk findITerm A]] x y
      set delay [new_clock_buffer BUFx4f_ASAP7_75t_R clktrunk_delay$trunk_delays $x $y]
      [$trunk findITerm A] disconnect
      [$trunk findITerm A] connect [[$delay findITerm Y] getNet]
      [$delay findITerm A] connect $net
      set trunk $delay
      incr trunk_delays
    }
    estimate_parasitics -placement
    set previous [list $slow_offset $fast_offset]
    set slow_offset [slice_offset slow]
    set fast_offset [slice_offset fast]
    if {($slow_offset + $fast_offset) * ([lindex $previous 0] + [lindex $previous 1]) < 0} {
      break
    }
  }
  foreach entry $slices {
    lassign $entry inst_name pin_name clock
    utl::info FLW 963 [format "clock tree: %s clock pin at %.1f ps (slow) and %.1f ps (fast)" $inst_name \
      [arrival $inst_name/$pin_name $clock slow] [arrival $inst_name/$pin_name $clock fast]]
  }
  utl::info FLW 970 [format "clock tree: %d delay buffers at the register tree's root and %d in the slices' trunk, slices' offset %+.1f ps (slow) and %+.1f ps (fast), registers' mean %.1f ps (slow) and %.1f ps (fast)" \
    $root_delays $trunk_delays $slow_offset $fast_offset [mean_arrival $clock slow] [mean_arrival $clock fast]]
}

# clk and aclk
# every transfer between the two clocks is timed, so the earlier tree gets a chain of small buffers at its root
# until the mean arrivals meet, averaged over both corners. The chain takes the trees' own flavour (SLVT), so that
# it scales with them between corners: with LVT buffers aclk stood 9 ps before clk at SS and 28 ps at FF, and a
# transfer from aclk to clk missed hold at FF by 2.3 ps. The first buffer can make the root faster, since it
# unloads the port's driver, so the chain is judged only once the sign of the difference changes
proc insert_root_buffer {port name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + 1000}] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc remove_root_buffer {port name} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set buffer [$block findInst $name]
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $root
  }
  odb::dbNet_destroy $net
}

set difference [clock_difference]
utl::info FLW 964 [format "clock tree: aclk mean arrival %+.1f ps from clk, over both corners, before balancing" \
  $difference]
set early [expr {$difference < 0 ? "aclk" : "clk"}]
set count 0
while {abs($difference) > 3.0 && $count < 40} {
  set name clkbalance_${early}_$count
  insert_root_buffer $early $name
  estimate_parasitics -placement
  set previous $difference
  set difference [clock_difference]
  incr count
  if {$difference * $previous < 0} {
    if {abs($difference) > abs($previous)} {
      remove_root_buffer $early $name
      estimate_parasitics -placement
      set difference $previous
      incr count -1
    }
    break
  }
}
utl::info FLW 966 [format "clock tree: aclk mean arrival %+.1f ps from clk after %d buffers at the root of %s" \
  $difference $count $early]

# scan links in the order of their clocks
source flow/lda_top/scan_order.tcl

# timing repair on the built tree
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
repair_design
repair_timing_helper -max_buffer_percent 30
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
