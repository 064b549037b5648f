set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# built tree: the port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TOP_FLOW_SDC)

# arrival of a clock's rising edge at a pin, midway between early and late, in ps at the slow corner
proc slow_arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 967 "clock tree: no pin $pin_name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock slow]} {
    utl::error FLW 961 "clock tree: $clock does not reach $pin_name"
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

proc slow_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [sta::time_sta_ui [dict get $means slow]]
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

# macro clock pins on the register tree
# each macro gets a buffer of its own, hung on the tree net whose arrival brings the macro's registers level with
# the top's: the DMA buffer at the registers' mean arrival, and each slice earlier by the latency that its view
# gives. Candidates are ranked by an estimate of buffer and wire delay and the best few are timed
lassign [view_clock_pin $::env(SLICE_LIB)] view_latency included slice_capacitance
set slice_latency [expr {$included ? $view_latency : 0.0}]
utl::info FLW 968 [format "clock tree: slice view latency %.1f ps, %s its arcs, clock pin %.1f fF" $view_latency \
  [expr {$included ? "included in" : "left out of"}] $slice_capacitance]
set macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name clock
  dict lappend macros $inst_name [list $pin_name $clock]
}
# a slice whose view carries its tree's latency wants its clock pin that much before the top's registers, earlier
# than any net of the register tree near it can give, so it gets a feed of its own below
set feed_slices {}
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  set clock [lindex $pins 0 1]
  set is_slice [expr {[[$inst getMaster] getName] eq "lda_slice"}]
  if {$is_slice && $included} {
    lappend feed_slices [list $inst_name [lindex $pins 0 0] $clock]
    continue
  }
  set latency [expr {$is_slice ? $slice_latency : 0.0}]
  set target [expr {[slow_mean $clock] - $latency}]

  set master [$db findMaster $tree_master]
  if {$is_slice && $slice_capacitance > 100} {
    # the view of a slice without its own tree loads the pin with the whole clock net
    set master [$db findMaster BUFx24_ASAP7_75t_L]
  }
  set buffer [odb::dbInst_create $block $master clkmacro_$inst_name]
  set net [odb::dbNet_create $block clkmacro_${inst_name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $net
  }
  lassign [pin_location [$inst findITerm [lindex $pins 0 0]]] pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set sink "$inst_name/[lindex $pins 0 0]"

  # rank the candidates by driver arrival, about 2 ps for each 10 um of M5 and an offset for the buffer and its
  # load, which each timed candidate corrects
  set estimates {}
  foreach entry [tree_nets $clock] {
    lassign $entry candidate driver
    if {[string match clkmacro_* [$candidate getName]]} {
      continue
    }
    if {$driver eq $clock} {
      set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set driver_arrival 0.0
    } else {
      lassign [pin_location [[$block findInst [lindex [split $driver /] 0]] findITerm Y]] x y
      set driver_arrival [slow_arrival $driver $clock]
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend estimates [list [expr {$driver_arrival + 0.2 * $distance}] $candidate $driver $x $y]
  }
  set offset 20.0
  set best {}
  for {set trial 0} {$trial < 4 && [llength $estimates]} {incr trial} {
    set target [expr {[slow_mean $clock] - $latency}]
    set ranked [lsort -real -index 0 [lmap entry $estimates {
      list [expr {abs([lindex $entry 0] + $offset - $target)}] {*}$entry
    }]]
    lassign [lindex $ranked 0] -> estimate candidate driver x y
    set estimates [lmap entry $estimates {
      if {[lindex $entry 1] eq $candidate} continue
      set entry
    }]
    # the buffer stands beside the tree net's driver and carries the long wire itself, so that the registers
    # on that net see only its input
    $buffer setLocation $x $y
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrival [slow_arrival $sink $clock]
    set offset [expr {$arrival - $estimate}]
    if {![llength $best] || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $candidate $driver $x $y]
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best arrival candidate driver x y
  $buffer setLocation $x $y
  [$buffer findITerm A] connect $candidate
  utl::info FLW 963 [format "clock tree: %s hung below %s, clock pin at %.1f ps for %.1f ps (latency %.1f ps)" \
    $inst_name $driver $arrival $target $latency]
}
estimate_parasitics -placement

# slice clock feeds
# each slice's clock pin is fed from the clock port by a chain of the tree's buffers, one every 140 um at most, along
# the channel south of the slices and up the spine, so that it arrives before the top's registers by the latency
# that the slice's view gives. At the slow corner a stage took 37 ps for 55 um and 72 ps for 127 um, as the M5 wire
# and the next buffer's input come to outweigh the buffer's own delay. The feeds still arrive late, so the register
# tree is delayed at its root by buffers until the latest feed meets its target, and each earlier feed then gets
# buffers at its start until it meets its own.
# The targets lead the estimate by 75 ps. On the first build with these feeds the registers' mean arrival fell from
# 573 ps at this stage to 480 ps after extraction at the slow corner while the feeds' arrivals held within 3 ps, which
# left the slices' registers 30 to 55 ps after the top's at the slow corner and 65 to 100 ps after them at the fast
# one, and 119 of their input pins missed hold at sign-off by up to 20 ps
set feed_lead 75.0
proc point_along {points distance} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $i == [llength $points] - 1} {
      set fraction [expr {$length > 0 ? min(1.0, double($distance) / $length) : 0.0}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $length}]
  }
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

proc build_feed {inst_name pin_name clock master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $inst_name]
  set root [[$block findBTerm $clock] getNet]
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set start_x [expr {[[$block getCoreArea] xMin] + $dbu}]
  lassign [pin_location [$inst findITerm $pin_name]] pin_x pin_y
  set spine_x [expr {$pin_x + ([$inst getOrient] eq "R0" ? 3 : -3) * $dbu}]
  set points [list [list $start_x $start_y] [list $spine_x $start_y] [list $spine_x $pin_y] [list $pin_x $pin_y]]
  set length [expr {abs($spine_x - $start_x) + abs($pin_y - $start_y) + abs($pin_x - $spine_x)}]
  set count [expr {max(1, int(ceil($length / (140.0 * $dbu))))}]
  set driver_net $root
  for {set i 0} {$i < $count} {incr i} {
    lassign [point_along $points [expr {$i * $length / double($count)}]] x y
    set buffer [new_clock_buffer $master clkfeed_${inst_name}_$i $x $y]
    [$buffer findITerm A] connect $driver_net
    set driver_net [[$buffer findITerm Y] getNet]
  }
  [$inst findITerm $pin_name] connect $driver_net
  utl::info FLW 969 [format "clock tree: %s fed by %d buffers over %.0f um" $inst_name $count \
    [expr {$length / double($dbu)}]]
}

# a buffer at a net's start: it takes over the net's loads, or all but the feeds
proc insert_at_start {net master name keep_feeds} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [pin_location $driver] x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {[[$block getCoreArea] xMin] + [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [new_clock_buffer $master $name $x $y]
  set new_net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $buffer} {
      continue
    }
    if {$keep_feeds && [string match clkfeed_* [[$iterm getInst] getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
}

if {[llength $feed_slices]} {
  foreach entry $feed_slices {
    lassign $entry inst_name pin_name clock
    build_feed $inst_name $pin_name $clock $tree_master
  }
  estimate_parasitics -placement
  set late 0.0
  foreach entry $feed_slices {
    lassign $entry inst_name pin_name clock
    set late [expr {max($late, [slow_arrival $inst_name/$pin_name $clock] - ([slow_mean $clock] - $slice_latency - $feed_lead))}]
  }
  set count 0
  while {$late > 5.0 && $count < 30} {
    set clock [lindex $feed_slices 0 2]
    insert_at_start [[$block findBTerm $clock] getNet] $tree_master clkdelay_${clock}_$count 1
    estimate_parasitics -placement
    incr count
    set late 0.0
    foreach entry $feed_slices {
      lassign $entry inst_name pin_name clock
      set late [expr {max($late, [slow_arrival $inst_name/$pin_name $clock] - ([slow_mean $clock] - $slice_latency - $feed_lead))}]
    }
  }
  utl::info FLW 970 [format "clock tree: register tree delayed by %d buffers at its root, latest feed %+.1f ps" \
    $count $late]
  foreach entry $feed_slices {
    lassign $entry inst_name pin_name clock
    set first [$block findInst clkfeed_${inst_name}_0]
    set added 0
    while {$added < 20} {
      set early [expr {[slow_mean $clock] - $slice_latency - $feed_lead - [slow_arrival $inst_name/$pin_name $clock]}]
      if {$early < 8.0} {
        break
      }
      set net [[$first findITerm A] getNet]
      set buffer [new_clock_buffer BUFx2_ASAP7_75t_L clkfeed_${inst_name}_early$added \
        {*}[pin_location [$first findITerm A]]]
      [$first findITerm A] disconnect
      [$first findITerm A] connect [[$buffer findITerm Y] getNet]
      [$buffer findITerm A] connect $net
      set first $buffer
      estimate_parasitics -placement
      incr added
    }
    set arrival [slow_arrival $inst_name/$pin_name $clock]
    set target [expr {[slow_mean $clock] - $slice_latency - $feed_lead}]
    utl::info FLW 963 [format "clock tree: %s fed with %d added buffers, clock pin at %.1f ps for %.1f ps (latency %.1f ps)" \
      $inst_name $added $arrival $target $slice_latency]
  }
}

# clk and aclk
# every transfer between the two clocks is timed, so the earlier tree gets a chain of small buffers at its root
# until the mean arrivals meet, averaged over both corners since the chain and the trees scale apart. The first
# buffer can make the root faster, since it unloads the port's driver, so the chain is judged only once the sign
# of the difference changes
proc insert_root_buffer {port name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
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

# timing repair on the built tree
# most hold buffers go on the scan links, and with the mesh's floorplan hold repair stopped at the default limit of
# 20% of the instances (RSZ-0060 after 6,555 buffers, 3,933 endpoints), so it may add up to 30%
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 30
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
