set block [ord::get_db_block]
unset_dont_touch [get_nets scan_en]
set chains $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# clock domain of a register: its clock net traced back through clock gates and buffers to a clock port
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CLKBUF* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops by clock domain
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain ni {clk aclk}} {
    utl::error FLW 940 "scan stitch: [$inst getName] is clocked from '$domain', neither clk nor aclk"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains $domain [list $inst $x $y]
  incr flop_count
}

# synchronizer stages
# the second stage of each synchronizer follows its first stage in the chain, so that the first stage never
# ends a chain and drives nothing but the second stage
set follower [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*_sync)\.stage\\?\[(\d+)\\?\]} [$inst getName] -> sync stage] && $stage > 0} {
    dict set follower $sync,[expr {$stage - 1}] $inst
  }
}
set followers {}
dict for {key inst} $follower {
  lappend followers $inst
}

# chains by domain, in proportion to its flops, each within the length limit
set chain_counts [dict create]
set given 0
foreach domain [lsort [dict keys $domains]] {
  set count [expr {max(1, int(round(double($chains) * [llength [dict get $domains $domain]] / $flop_count)))}]
  dict set chain_counts $domain $count
  incr given $count
}
set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $chain_counts] 0]
dict incr chain_counts $largest [expr {$chains - $given}]
dict for {domain count} $chain_counts {
  set flops [llength [dict get $domains $domain]]
  if {$count < 1 || $flops > $count * $chain_limit} {
    utl::error FLW 941 "scan stitch: $flops flops of $domain do not fit $count chains of $chain_limit"
  }
}

# a port net as seen past the buffer that the flow may have put at the port
proc scan_port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# a buffer of the scan ports' own, in the core at the port: the flow buffers ports before the chains exist, and a
# scan port that the RTL leaves unread or tied gets none
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  set name [string map {[ _ ] _} scanport_[$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc inner_input_net {bterm} {
  set net [scan_port_net $bterm]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  if {[llength $loads] == 0} {
    set buffer [port_buffer $bterm]
    set inner [odb::dbNet_create [ord::get_db_block] [$buffer getName]_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    return $inner
  }
  return $net
}

# the scan output takes the last flop's output in place of its tie cell, behind the port buffer if one was put there
proc drive_scan_output {bterm net} {
  set port_net [scan_port_net $bterm]
  set driver_pin NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_pin $iterm
    }
  }
  set target_net $port_net
  if {$driver_pin ne "NULL" && [string match BUF* [[[$driver_pin getInst] getMaster] getName]]} {
    set buffer_input [[$driver_pin getInst] findITerm A]
    set target_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    set buffer [port_buffer $bterm]
    set outer [odb::dbNet_create [ord::get_db_block] [$buffer getName]_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
    $bterm disconnect
    $bterm connect $outer
  }
  if {$target_net eq "NULL"} {
    return
  }
  # a tie cell is removed only once nothing else hangs on it
  foreach iterm [$target_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$target_net getITerms]] == 1 \
          && [llength [$target_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$target_net getITerms]] == 0 && [llength [$target_net getBTerms]] == 0} {
    odb::dbNet_destroy $target_net
  }
}

# chains by location
# the flops of a domain are cut into vertical strips of equal count, west to east. each chain runs north
# through the western half of its strip and back south through the eastern half, so both ends stay near the
# scan ports on the south edge.
set chain 0
foreach domain [lsort [dict keys $chain_counts]] {
  set count [dict get $chain_counts $domain]
  set flops {}
  foreach entry [dict get $domains $domain] {
    if {[lindex $entry 0] ni $followers} {
      lappend flops $entry
    }
  }
  set flops [lsort -integer -increasing -index 1 $flops]
  set strip_length [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set strip_index 0} {$strip_index < $count} {incr strip_index} {
    set strip [lrange $flops [expr {$strip_index * $strip_length}] [expr {($strip_index + 1) * $strip_length - 1}]]
    if {![llength $strip]} {
      utl::error FLW 942 "scan stitch: chain $chain would be empty"
    }
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach entry [concat \
        [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]] {
      set inst [lindex $entry 0]
      lappend order $inst
      regexp {^(.*_sync)\.stage\\?\[(\d+)\\?\]} [$inst getName] -> sync stage
      while {[info exists sync] && [dict exists $follower $sync,$stage]} {
        set inst [dict get $follower $sync,$stage]
        lappend order $inst
        incr stage
      }
      unset -nocomplain sync stage
    }
    # a first stage whose next stage is clocked in another domain (the core reset's, named *_sync_first) has no
    # follower in this chain: it starts the chain instead of ending it
    if {[llength $order] > 1 && [regexp {_sync_first} [[lindex $order end] getName]]} {
      set order [concat [list [lindex $order end]] [lrange $order 0 end-1]]
    }
    if {[llength $order] > $chain_limit} {
      utl::error FLW 943 "scan stitch: chain $chain has [llength $order] flops, more than $chain_limit"
    }

    set previous [inner_input_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
    }
    drive_scan_output [$block findBTerm "scan_out\[$chain\]"] $previous
    set first [[lindex $order 0] getName]
    set last [[lindex $order end] getName]
    utl::info FLW 944 "scan stitch: chain $chain, $domain, [llength $order] flops, from $first to $last"
    incr chain
  }
}
if {$chain != $chains} {
  utl::error FLW 945 "scan stitch: $chain chains stitched, the flow asks for $chains"
}

# slice scan outputs
# a slice drives each scan_out pin from a register with no buffer, and the slew reached 0.45 ns at the top's first
# buffer 20 to 35 um away, so each such pin gets a buffer of its own beside it, in the spine
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lda_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || ![string match scan_out* [[$iterm getMTerm] getName]] \
          || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x + ([$inst getOrient] eq "R0" ? 1000 : -2000)}]
    set name [string map {[ _ ] _} slicescan_[$inst getName]_[[$iterm getMTerm] getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set outer [odb::dbNet_create $block ${name}_net]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $outer
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $outer
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
    incr added
  }
}
utl::info FLW 946 "scan stitch: $added slice scan outputs buffered at the pin"
