source flow/common/scan_stitch.tcl

set block [ord::get_db_block]

# macro block and corridor
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set corridor_low [tcl::mathfunc::max {*}[lmap box $macro_boxes {expr {[$box yMax] < $die_middle ? [$box yMax] : 0}}]]
set corridor_high [tcl::mathfunc::min {*}[lmap box $macro_boxes {expr {[$box yMin] > $die_middle ? [$box yMin] : 1e9}}]]
set block_east [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box xMax}]]
# just past the macros' halo of 1.0 x 0.54 um
set inset [ord::microns_to_dbu 0.8]
set mouth_x [expr {$block_east + [ord::microns_to_dbu 1.5]}]

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# the loads of a net move behind a new buffer, which the net then drives
proc buffer_loads {net loads name master x y} {
  set buffer [add_buffer $name $master $x $y]
  set inner [odb::dbNet_create [ord::get_db_block] ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# port buffers
# the chains are stitched after the flow buffered its ports, so each scan port meets its chain's end flop directly
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set buffered 0
set repeated 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  foreach direction {in out} {
    set bterm [$block findBTerm "scan_${direction}\[$chain\]"]
    set net [$bterm getNet]
    lassign [centre $bterm] pin_x pin_y
    if {$direction eq "in"} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set flop [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![string match SDFH* [[$flop getMaster] getName]]} {
        utl::error FLW 934 "scan ports: scan_in\[$chain\] does not meet the first flop of its chain alone"
      }
      set far [buffer_loads $net $loads scan_in_buffer_$chain $port_master $pin_x $pin_y]
    } else {
      set driver [$net getFirstOutput]
      set flop [$driver getInst]
      if {![string match SDFH* [[$flop getMaster] getName]]} {
        utl::error FLW 934 "scan ports: scan_out\[$chain\] is not driven by the last flop of its chain"
      }
      set inner [odb::dbNet_create $block scan_out_buffer_${chain}_net]
      $bterm disconnect
      $bterm connect $inner
      set buffer [add_buffer scan_out_buffer_$chain $port_master $pin_x $pin_y]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
      set far $net
    }
    incr buffered

    # repeaters
    # a chain in a channel or the corridor ends 60 to 100 um from its port, and a straight line between them
    # crosses the macros, where the router has no track below M5. the resizer buffers such a net along that
    # line, and the legalizer then leaves the buffer at a macro's edge, on the wrong side of it. the net is
    # therefore led by two repeaters: one east of the macro block level with the corridor, one in the corridor
    # at the flop's own x, so that no part of it has a macro between its pins
    lassign [centre [$flop findITerm SI]] flop_x flop_y
    if {$flop_x >= $block_east} {
      continue
    }
    set mouth_y [expr {min(max($pin_y, $corridor_low + $inset), $corridor_high - $inset)}]
    set steps [list [list $mouth_x $mouth_y]]
    if {$flop_y < $corridor_low || $flop_y > $corridor_high} {
      lappend steps [list $flop_x [expr {$flop_y < $corridor_low ? $corridor_low + $inset : $corridor_high - $inset}]]
    }
    if {$direction eq "out"} {
      set port_side [[$block findInst scan_out_buffer_$chain] findITerm A]
      $port_side disconnect
      set steps [lreverse $steps]
    }
    foreach step $steps {
      lassign $step x y
      incr repeated
      if {$direction eq "in"} {
        set far [buffer_loads $far [lmap iterm [$far getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] \
          scan_repeater_$repeated $repeater_master $x $y]
      } else {
        set repeater [add_buffer scan_repeater_$repeated $repeater_master $x $y]
        [$repeater findITerm A] connect $far
        set far [odb::dbNet_create $block scan_repeater_${repeated}_net]
        [$repeater findITerm Y] connect $far
      }
    }
    if {$direction eq "out"} {
      $port_side connect $far
    }
  }
}
utl::info FLW 935 "scan ports: $buffered port buffers, $repeated repeaters for chain ends west of the macro block's east edge"
