# the chains were stitched by location before the tree existed. With 5% derates on the clock paths, a link whose two
# flops hang on different leaves of the tree loses most of its hold slack to the part of the tree that they do not
# share, and then takes hold buffers. So the flops of the top's own chains are stitched again, domain by domain,
# leaf by leaf: the flops of one leaf net follow each other nearest first, the next leaf is the nearest one by its
# centre, 60 um further where it hangs on another net above, and 4 um further for each ps that it is clocked later.
# The path is cut into the domain's chains, each of equal length, and a synchronizer's stages stay together in order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set parent_cost 60.0
set late_cost 4.0
set late_allowed 2.0

proc fast_arrival {inst} {
  set pin [sta::find_pin [$inst getName]/CLK]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners fast]} {
      return [list $clock [sta::time_sta_ui [dict get $corners fast]]]
    }
  }
  utl::error FLW 947 "scan order: no clock reaches [$inst getName]/CLK"
}

# the clock net of a flop, and the net above the buffer or gate that drives it
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  set parent ""
  if {$driver ne "NULL"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set parent [[$iterm getNet] getName]
      }
    }
  }
  return [list [$net getName] $parent]
}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" \
          && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer_input {iterm} {
  return [expr {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]}]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# the next step of a chain from a net: the scan input that it reaches, directly or through buffers that repair
# put on the link, or the first buffer on the way to the scan output port. {flop ITERM BUFFERS} or {end ITERM}
proc next_step {net port} {
  set scan_input [scan_load $net]
  if {$scan_input ne "NULL"} {
    return [list flop $scan_input {}]
  }
  set queue {}
  foreach iterm [input_loads $net] {
    if {[is_buffer_input $iterm]} {
      lappend queue [list $iterm [list [$iterm getInst]]]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry first buffers
    set out_net [[[lindex $buffers end] findITerm Y] getNet]
    if {$out_net eq "NULL" || [llength $buffers] > 8} {
      continue
    }
    foreach bterm [$out_net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list end $first]
      }
    }
    set scan_input [scan_load $out_net]
    if {$scan_input ne "NULL"} {
      return [list flop $scan_input $buffers]
    }
    foreach iterm [input_loads $out_net] {
      if {[is_buffer_input $iterm]} {
        lappend queue [list $first [concat $buffers [list [$iterm getInst]]]]
      }
    }
  }
  return {}
}

# the input of the last buffer on the way to a scan output port that serves the port alone. The first buffer after
# the last flop can also drive functional loads, and must not move
proc end_pin {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set pin NULL
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [llength [input_loads $net]] + [llength [$net getBTerms]] != 1} {
      break
    }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
  if {$pin eq "NULL"} {
    utl::error FLW 951 "scan order: $port has no buffer of its own"
  }
  return $pin
}

proc distance {x0 y0 x1 y1} {
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# every load of every net but the scan inputs, to show at the end that no functional connection moved
proc functional_loads {} {
  set loads [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [input_loads $net] {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    dict set loads [$net getName] [lsort $names]
  }
  return $loads
}
set loads_before [functional_loads]

# chains as stitched
sta::worst_slack_cmd max
set domains [dict create]
set link_buffers {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set out_port "scan_out\[$chain\]"
  set start_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 8 && [scan_load $start_net] eq "NULL"} {incr depth} {
    set loads [input_loads $start_net]
    if {[llength $loads] != 1 || ![is_buffer_input [lindex $loads 0]]} {
      break
    }
    set start_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[scan_load $start_net] eq "NULL"} {
    # a chain through a slice
    continue
  }
  set flops {}
  set net $start_net
  while {1} {
    set step [next_step $net $out_port]
    if {![llength $step]} {
      utl::error FLW 949 "scan order: chain $chain leads nowhere from [$net getName]"
    }
    if {[lindex $step 0] eq "end"} {
      set end_buffer [end_pin $out_port]
      break
    }
    set inst [[lindex $step 1] getInst]
    lappend flops $inst
    lappend link_buffers {*}[lindex $step 2]
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 400} {
      utl::error FLW 948 "scan order: chain $chain does not end"
    }
  }

  # units: a flop, or a synchronizer's stages in order
  set units {}
  foreach inst $flops {
    if {[llength $units] && [regexp {_sync\.stage\\?\[([1-9]\d*)\\?\]} [$inst getName]]} {
      lset units end [concat [lindex $units end] [list $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  set domain [lindex [fast_arrival [lindex $flops 0]] 0]
  set driver [$start_net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [pin_location $driver] port_x port_y
  } else {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [$box yMax]
  }
  dict lappend domains $domain [list $chain $start_net $end_buffer $units $port_x $port_y [llength $flops]]
}

# units with their pins, arrivals and leaves
set total_before 0.0
set total_after 0.0
set changes_before 0
set changes_after 0
set late_before 0
set late_after 0
set reordered 0
set chain_count 0
set end_pins {}
dict for {domain chains} $domains {
  set leaves [dict create]
  set unit_data [dict create]
  set unit_id 0
  foreach entry $chains {
    lassign $entry chain start_net end_buffer units port_x port_y
    set previous {}
    foreach unit $units {
      lassign [pin_location [[lindex $unit 0] findITerm SI]] x y
      lassign [pin_location [[lindex $unit end] findITerm QN]] end_x end_y
      lassign [clock_leaf [lindex $unit 0]] leaf parent
      set data [list $unit $x $y $end_x $end_y [lindex [fast_arrival [lindex $unit 0]] 1] \
        [lindex [fast_arrival [lindex $unit end]] 1] $leaf $parent]
      dict set unit_data $unit_id $data
      dict lappend leaves $leaf $unit_id
      if {[llength $previous]} {
        set total_before [expr {$total_before + [distance [lindex $previous 3] [lindex $previous 4] $x $y]}]
        if {$leaf ne [lindex $previous 7]} {
          incr changes_before
        }
        if {[lindex $data 5] - [lindex $previous 6] > $late_allowed} {
          incr late_before
        }
      }
      set previous $data
      incr unit_id
    }
  }

  # leaf centres, parents and latest arrivals
  set centres [dict create]
  dict for {leaf ids} $leaves {
    set sum_x 0
    set sum_y 0
    set earliest 1e9
    foreach id $ids {
      set data [dict get $unit_data $id]
      incr sum_x [lindex $data 1]
      incr sum_y [lindex $data 2]
      set earliest [expr {min($earliest, [lindex $data 5])}]
    }
    dict set centres $leaf [list [expr {$sum_x / [llength $ids]}] [expr {$sum_y / [llength $ids]}] \
      [lindex [dict get $unit_data [lindex $ids 0]] 8] $earliest]
  }

  # one path over the domain, leaf by leaf from the westernmost port
  set chains [lsort -integer -index 4 $chains]
  set current_x [lindex $chains 0 4]
  set current_y [lindex $chains 0 5]
  set current_parent ""
  set current_arrival 1e9
  set path {}
  while {[dict size $leaves]} {
    set best_leaf ""
    set best_cost 1e18
    dict for {leaf ids} $leaves {
      lassign [dict get $centres $leaf] centre_x centre_y parent earliest
      set cost [expr {[distance $current_x $current_y $centre_x $centre_y] \
        + ($parent ne $current_parent ? $parent_cost : 0.0) \
        + $late_cost * max(0.0, $earliest - $current_arrival - $late_allowed)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_leaf $leaf
      }
    }
    set remaining [dict get $leaves $best_leaf]
    dict unset leaves $best_leaf
    while {[llength $remaining]} {
      set best_index 0
      set best_distance 1e18
      set index 0
      foreach id $remaining {
        set data [dict get $unit_data $id]
        set length [distance $current_x $current_y [lindex $data 1] [lindex $data 2]]
        if {$length < $best_distance} {
          set best_distance $length
          set best_index $index
        }
        incr index
      }
      set data [dict get $unit_data [lindex $remaining $best_index]]
      set remaining [lreplace $remaining $best_index $best_index]
      lappend path $data
      set current_x [lindex $data 3]
      set current_y [lindex $data 4]
      set current_parent [lindex $data 8]
      set current_arrival [lindex $data 6]
    }
  }

  # the path cut into the domain's chains, each segment to the port nearest its centre along the edge
  set flop_total 0
  foreach data $path {
    incr flop_total [llength [lindex $data 0]]
  }
  set segments {}
  set segment {}
  set flops_in 0
  set target [expr {double($flop_total) / [llength $chains]}]
  foreach data $path {
    lappend segment $data
    incr flops_in [llength [lindex $data 0]]
    if {$flops_in >= $target * ([llength $segments] + 1) && [llength $segments] < [llength $chains] - 1} {
      lappend segments $segment
      set segment {}
    }
  }
  lappend segments $segment
  set ranked {}
  foreach segment $segments {
    set sum 0
    foreach data $segment {
      incr sum [lindex $data 1]
    }
    lappend ranked [list [expr {$sum / [llength $segment]}] $segment]
  }
  set ranked [lsort -integer -index 0 $ranked]

  foreach entry $chains ranked_entry $ranked {
    lassign $entry chain start_net end_buffer units
    set segment [lindex $ranked_entry 1]
    set flop_count 0
    foreach data $segment {
      incr flop_count [llength [lindex $data 0]]
    }
    if {$flop_count > $::env(SCAN_CHAIN_LIMIT)} {
      utl::error FLW 950 "scan order: chain $chain would hold $flop_count flops"
    }
    # a first stage whose next stage is clocked in another domain (the core reset's, named *_sync_first) starts its
    # chain instead of ending it
    if {[llength $segment] > 1 && [regexp {_sync_first} [[lindex $segment end 0 end] getName]]} {
      set segment [concat [list [lindex $segment end]] [lrange $segment 0 end-1]]
    }
    set previous $start_net
    set previous_data {}
    foreach data $segment {
      set unit [lindex $data 0]
      set scan_input [[lindex $unit 0] findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[[lindex $unit end] findITerm QN] getNet]
      if {[llength $previous_data]} {
        set total_after [expr {$total_after + [distance [lindex $previous_data 3] [lindex $previous_data 4] \
          [lindex $data 1] [lindex $data 2]]}]
        if {[lindex $data 7] ne [lindex $previous_data 7]} {
          incr changes_after
        }
        if {[lindex $data 5] - [lindex $previous_data 6] > $late_allowed} {
          incr late_after
        }
      }
      set previous_data $data
    }
    $end_buffer disconnect
    $end_buffer connect $previous
    lappend end_pins "[[$end_buffer getInst] getName]/A"
    incr reordered $flop_count
    incr chain_count
    utl::info FLW 958 "scan order: chain $chain, $domain, $flop_count flops"
  }
}

# buffers that served the old links alone
set removed 0
set removed_names {}
foreach buffer [lreverse $link_buffers] {
  set out_net [[$buffer findITerm Y] getNet]
  if {![llength [input_loads $out_net]] && ![llength [$out_net getBTerms]]} {
    lappend removed_names [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    incr removed
  }
}
# the only functional pins that may have moved are the ports' own buffers at the chains' ends and the removed link
# buffers
set allowed [dict create]
foreach pin $end_pins {
  set net [[[$block findInst [string range $pin 0 end-2]] findITerm Y] getNet]
  for {set depth 0} {$depth < 12 && ![llength [$net getBTerms]]} {incr depth} {
    set loads [input_loads $net]
    if {[llength $loads] != 1 || ![is_buffer_input [lindex $loads 0]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength [input_loads $net]] == 0 && [llength [$net getBTerms]] == 1
      && [string match scan_out* [[lindex [$net getBTerms] 0] getName]]} {
    dict set allowed $pin 1
  }
}
foreach name $removed_names {
  dict set allowed $name/A 1
}
set loads_after [functional_loads]
set moved 0
dict for {net names} $loads_before {
  set before [lmap name $names {expr {[dict exists $allowed $name] ? [continue] : $name}}]
  set after {}
  if {[dict exists $loads_after $net]} {
    set after [lmap name [dict get $loads_after $net] {expr {[dict exists $allowed $name] ? [continue] : $name}}]
  }
  if {$before ne $after} {
    utl::warn FLW 952 "scan order: the functional loads of $net changed from {$before} to {$after}"
    incr moved
  }
}
if {$moved} {
  utl::error FLW 953 "scan order: $moved nets changed their functional loads"
}
utl::info FLW 957 [format "scan order: %d flops of %d chains stitched again; before, links %.0f um, %d between leaves, %d clocked later; after, %.0f um, %d between leaves, %d clocked later; %d link buffers removed" \
  $reordered $chain_count $total_before $changes_before $late_before $total_after $changes_after $late_after $removed]
