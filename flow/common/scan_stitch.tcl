set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# flops by placement fence, those outside every fence under the empty name
set fenced [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set group [$inst getGroup]
    set fence [expr {$group eq "NULL" ? "" : [$group getName]}]
    dict lappend fenced $fence [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr flop_count
  }
}
set length [expr {int(ceil(double($flop_count) / $chains))}]

# each fence gets its own chains, so that no chain runs between fences, and the flops outside the fences
# take the chains that are left
set chain_counts [dict create]
set fenced_chains 0
dict for {fence flops} $fenced {
  if {$fence ne ""} {
    set count [expr {max(1, int(round(double([llength $flops]) / $length)))}]
    dict set chain_counts $fence $count
    incr fenced_chains $count
  }
}
if {[dict exists $fenced ""]} {
  dict set chain_counts "" [expr {$chains - $fenced_chains}]
}
set total 0
dict for {fence count} $chain_counts {
  set flops [dict get $fenced $fence]
  if {$count < 1 || [llength $flops] > $count * $chain_limit} {
    utl::error FLW 930 "scan stitch: [llength $flops] flops of fence '$fence' do not fit $count chains of $chain_limit"
  }
  incr total $count
}
if {$total != $chains} {
  utl::error FLW 933 "scan stitch: the fences need $total chains, the flow has $chains"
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

proc inner_input_net {bterm} {
  set net [scan_port_net $bterm]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL"} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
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
    $bterm disconnect
    $bterm connect $net
  }
  if {$target_net eq "NULL"} {
    return
  }
  foreach iterm [$target_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$target_net getITerms]] == 0 && [llength [$target_net getBTerms]] == 0} {
    odb::dbNet_destroy $target_net
  }
}

# chains by location
# within a fence the flops are cut into horizontal bands of equal count. each chain runs west through the
# upper half of its band and back east through the lower half, so both ends stay near the scan ports on
# the east edge.
set chain 0
dict for {fence count} $chain_counts {
  set flops [lsort -integer -decreasing -index 2 [dict get $fenced $fence]]
  set band_length [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set band_index 0} {$band_index < $count} {incr band_index} {
    set band [lrange $flops [expr {$band_index * $band_length}] [expr {($band_index + 1) * $band_length - 1}]]
    if {![llength $band]} {
      utl::error FLW 931 "scan stitch: chain $chain would be empty"
    }
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -increasing -index 1 [lrange $band $half end]]]

    set previous [inner_input_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach entry $order {
      set inst [lindex $entry 0]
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
    utl::info FLW 932 "scan stitch: chain $chain has [llength $order] flops[expr {$fence eq "" ? "" : " in fence $fence"}]"
    incr chain
  }
}
