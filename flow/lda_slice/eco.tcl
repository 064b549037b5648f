source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# routed slice with its extracted parasitics
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}

# functional mode, as sign-off times it. the flow's own mode leaves scan_en free at the core period, and its
# paths into the scan enables are timed at 10 ns in shift mode only
set ::clock_tree_built 1
source constraints/lda_slice/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set out $::env(REPORTS_DIR)

proc report_state {label} {
  utl::info FLW 960 [format "eco %s: setup %s ps, hold %s ps (typical corner %s ps, slow corner %s ps), slew violations %d, capacitance violations %d" \
    $label [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 1] \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 1] \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene typ] min] 1] \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] min] 1] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "before"

# placement before the edits
# a cell that keeps its master and its place is locked while the new and resized cells are legalized
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# clock slew at the register clock pins
# a leaf buffer that reaches a second group of registers far from it, across a macro or a channel, gives them a
# slow edge. a copy of the leaf buffer, on the same parent net, takes the far registers. it stands beside the leaf
# buffer, unless the far group lies across a macro or farther than 15 um, where one wire from beside the buffer
# still gave 115.6 ps; such a copy stands at the far group's centre. macro clock pins stay on the leaf net, since
# a copy at the far group clocked the macros behind it up to 55 ps late
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_slew {iterm} {
  return [get_property [sta::find_pin [$iterm getName /]] slew_max]
}

set clock_slew_limit 55.0
set far_copy_distance [ord::microns_to_dbu 15.0]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc crosses_macro {x1 y1 x2 y2} {
  upvar macro_boxes macro_boxes
  for {set step 0} {$step <= 100} {incr step} {
    set x [expr {$x1 + ($x2 - $x1) * $step / 100}]
    set y [expr {$y1 + ($y2 - $y1) * $step / 100}]
    foreach box $macro_boxes {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# the corridor between the two macro rows, the only way across the macro block below M5: the macros block M1 to M4,
# and M5 runs north and south only
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set corridor_low [tcl::mathfunc::max {*}[lmap box $macro_boxes {expr {[$box yMax] < $die_middle ? [$box yMax] : 0}}]]
set corridor_high [tcl::mathfunc::min {*}[lmap box $macro_boxes {expr {[$box yMin] > $die_middle ? [$box yMin] : 1e9}}]]

# a net that the global route sends over a macro on M4, where the macro leaves no capacity, cannot be routed in
# detail: in round 3 repair_design's wire6513, at the east edge of u_pipe_eg_r1/u_bank_p1 and driving one scan input
# 47 um west, was routed across that macro (14 overflowed edges of capacity 0) rather than through the crowded
# corridor, and the router never cleared its shorts. the buffer that drives such a net moves into the corridor at
# its own x, 1 um inside the nearer edge, and its nets are routed again
proc move_drivers_off_macros {net_names label} {
  global corridor_low corridor_high
  set block [ord::get_db_block]
  set inset [ord::microns_to_dbu 1.0]
  set moved 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      utl::warn FLW 975 "eco $label: net $name over a macro has no driver left to move"
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set master [$inst getMaster]
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [llength $signals] != 2} {
      utl::warn FLW 975 "eco $label: net $name over a macro is driven by [$inst getName] ([$master getName]), which is not a buffer"
      continue
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > $corridor_low && $y < $corridor_high} {
      utl::warn FLW 975 "eco $label: net $name over a macro is driven from inside the corridor by [$inst getName]"
      continue
    }
    set new_y [expr {$y <= $corridor_low ? $corridor_low + $inset : $corridor_high - $inset - [$box getDY]}]
    $inst setLocation [$box xMin] $new_y
    incr moved
    utl::info FLW 976 [format "eco %s: %s, driving %s over a macro, moved from (%.2f, %.2f) into the corridor at y = %.2f um" \
      $label [$inst getName] $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns $y] [ord::dbu_to_microns $new_y]]
  }
  return $moved
}

# nets whose global route reaches more than two routing cells into a macro on M1 to M4, where the detailed router
# cannot follow
proc nets_over_macros {} {
  global macro_boxes
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 1.2]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2 M3 M4}} {
        continue
      }
      set g [$guide getBox]
      set inside 0
      foreach box $macro_boxes {
        if {[$g xMin] < [$box xMax] - $margin && [$g xMax] > [$box xMin] + $margin &&
            [$g yMin] < [$box yMax] - $margin && [$g yMax] > [$box yMin] + $margin} {
          set inside 1
          break
        }
      }
      if {$inside} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

set worst_leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set slew [pin_slew $clock]
  if {$slew > $clock_slew_limit} {
    set net [$clock getNet]
    if {![dict exists $worst_leaves [$net getName]] || $slew > [dict get $worst_leaves [$net getName]]} {
      dict set worst_leaves [$net getName] $slew
    }
  }
}
set split 0
dict for {name slew} $worst_leaves {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set leaf_buffer [$driver getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    utl::warn FLW 961 "eco: clock net $name is driven by [$leaf_buffer getName], not by a buffer, and is left as it is"
    continue
  }
  lassign [pin_centre $driver] driver_x driver_y
  set sinks {}
  set total 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [pin_centre $iterm] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend sinks [list $iterm $x $y $distance]
    incr total $distance
  }
  set mean [expr {$total / [llength $sinks]}]
  set far {}
  set far_x 0
  set far_y 0
  foreach sink $sinks {
    lassign $sink iterm x y distance
    if {$distance > $mean} {
      lappend far $iterm
      incr far_x $x
      incr far_y $y
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set far_x [expr {$far_x / [llength $far]}]
  set far_y [expr {$far_y / [llength $far]}]
  incr split
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_eco_$split]
  $copy setOrient [$leaf_buffer getOrient]
  set master_width [[$leaf_buffer getMaster] getWidth]
  if {[crosses_macro $driver_x $driver_y $far_x $far_y] ||
      abs($far_x - $driver_x) + abs($far_y - $driver_y) > $far_copy_distance} {
    set place "at its far group"
    $copy setLocation [expr {$far_x - $master_width / 2}] $far_y
  } else {
    set place "beside its leaf buffer"
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    $copy setLocation [expr {$leaf_x + $master_width}] $leaf_y
  }
  $copy setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block clknet_eco_$split]
  $far_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$copy findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  utl::info FLW 962 [format "eco: %s (%.1f ps) gives %d of its %d register sinks, %.1f um from its buffer on average, to %s %s (%.1f, %.1f um)" \
    $name $slew [llength $far] [llength $sinks] [ord::dbu_to_microns $mean] [$copy getName] $place \
    [ord::dbu_to_microns $far_x] [ord::dbu_to_microns $far_y]]
}
report_state "after the clock splits"

# port buffers
# a port that meets logic directly takes its wire and load into the flop behind it. buffer_ports skips the
# scan inputs, and insert_buffer stops on a database read without its hierarchy, so the buffers are made here
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  set driver [$net getFirstOutput]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
  } elseif {[llength $iterms] == 1 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  incr buffered
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_eco_$buffered]
  set inner [odb::dbNet_create $block port_net_eco_$buffered]
  lassign [pin_centre $bterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
}
utl::info FLW 963 "eco: $buffered ports buffered"
report_state "after the port buffers"

# slew, capacitance and fanout
# the scan enables were left with the placement's buffering and routed long
repair_design -slew_margin 10 -cap_margin 10 -verbose
report_state "after repair_design"

# the resizer times the nets that it builds with no wire, and so leaves the nets whose routed wire alone breaks
# the slew limit. each such net drives its loads through new buffers, one for each group of at most 16 loads
# near the group's centre, or halfway along the wire where a few loads lie far from the driver
proc load_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [load_groups [lrange $sorted $half end] $size]]
}

set slew_report [file join $out eco_slew_before_buffering.txt]
report_check_types -max_slew -violators > $slew_report
set long_nets [dict create]
set handle [open $slew_report]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)/(\w+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {[$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL"} {
    dict set long_nets [$net getName] $net
  }
}
close $handle
set repeater [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set repeaters 0
dict for {name net} $long_nets {
  set driver [$net getFirstOutput]
  lassign [pin_centre $driver] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_centre $iterm] x y
      lappend loads [list $iterm $x $y]
    }
  }
  foreach group [load_groups $loads 16] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    if {[llength $loads] <= 4} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    incr repeaters
    set buffer [odb::dbInst_create $block $repeater slew_buffer_eco_$repeaters]
    set inner [odb::dbNet_create $block slew_net_eco_$repeaters]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
}
utl::info FLW 967 "eco: [dict size $long_nets] nets over the slew limit on their routed wire take $repeaters buffers"
report_state "after the wire buffers"

# setup on the reset paths into the collars
repair_timing -setup -setup_margin 10 -verbose
report_state "after setup repair"

# legalize the new and resized cells only
proc placement_of {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $placed
}

# a new cell abutting a routed one can leave the router no access point on the old cell's pins (DRT-1231), so
# the moving cells keep a site clear on each side
proc legalize_changed {placed} {
  set block [ord::get_db_block]
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      lappend moving $inst
      continue
    }
    lassign [dict get $placed $name] master location status
    if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      $inst setPlacementStatus LOCKED
    } elseif {$status eq "PLACED"} {
      lappend moving $inst
    }
  }
  utl::info FLW 968 "eco: [llength $moving] new or changed cells legalized"
  set_placement_padding -instances [lmap inst $moving {get_cells [$inst getName]}] -left 1 -right 1
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}
legalize_changed $placed

# global route
# with the old wires kept, the router still ripped up and routed the whole slice (8,420 violations after its
# first pass) and broke an untouched net's old wire (DRT-0206). every signal wire goes instead, and the slice
# is routed from a fresh global route, as its first route was
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $out/congestion_eco.rpt

# repair on the global route's parasitics
# the extracted parasitics give the new nets no wire (EST-0027), so the clock copies' nets were timed as if
# their sinks sat on the buffer, and repair_design chose buffers for nets that it saw without their wire.
# hold is repaired to 10 ps at the fast corner. 6 ps there left 0.5 ps once extracted, and flat timing across
# both levels loses another 4 to 6 ps inside a block
estimate_parasitics -global_routing
report_state "at global route"
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 10 -verbose
report_state "after repair at global route"
global_route -start_incremental
legalize_changed $placed
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_eco_incremental.rpt
# the guides are in the database once the incremental route ends
for {set pass 1} {$pass <= 2} {incr pass} {
  set over_macros [nets_over_macros]
  utl::info FLW 978 "eco: global route pass $pass: [llength $over_macros] nets over a macro on M1 to M4 [join [lrange $over_macros 0 19]]"
  if {![llength $over_macros]} {
    break
  }
  set placed [placement_of]
  global_route -start_incremental
  if {[move_drivers_off_macros $over_macros "at global route, pass $pass"]} {
    legalize_changed $placed
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_eco_corridor_$pass.rpt
}
set over_macros [nets_over_macros]
if {[llength $over_macros]} {
  utl::error FLW 977 "eco: [llength $over_macros] nets are routed over a macro on M1 to M4: [join [lrange $over_macros 0 19]]"
}
estimate_parasitics -global_routing
report_state "before detailed routing"
report_check_types -max_slew -max_capacitance -violators > $out/eco_electrical_global_route.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $out/eco_hold_global_route.txt

# detailed route
# violations that the router leaves (in round 3, shorts at a macro's data pin and at a port's pin edge stood from
# its 15th pass on) are routed once more: every signal net named in them loses its wire and keeps its guides, and
# the router runs again on the routed slice, at most twice
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 979 "eco: the router's report names net $name, which the database does not have"
      }
      if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $handle
  return $nets
}
set route_args [list -output_drc $out/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 \
  -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
for {set again 1} {$violations > 0 && $again <= 2} {incr again} {
  set nets [violation_nets $out/5_eco_drc.rpt]
  file copy -force $out/5_eco_drc.rpt $out/5_eco_drc_before_reroute_$again.rpt
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 980 "eco: $violations violations left, [llength $nets] signal nets in them routed again: [join [lmap net $nets {$net getName}]]"
  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
}
if {$violations > 0} {
  utl::error FLW 965 "eco: detailed routing ended with $violations violations"
}
if {![design_is_routed]} {
  utl::error FLW 966 "eco: nets are left unrouted"
}
check_antennas -report_file $out/eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_design_area
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $source_dir/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
