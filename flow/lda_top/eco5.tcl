source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# fifth eco on the routed top: a repeater halfway along the last stage of each slice's clock feed, so that the
# slice's clk pin gets a sharp edge, then eco4's hold and setup repair and every signal net routed again on its
# kept guide (runs/top_eco.rst, round 7). the session loads eco4's database as eco4.tcl loads eco3's
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)


# eco4's margins at the slices' clk pins stay, so that the repeaters take no hold margin away (eco4.tcl). there,
# the slices' fast view reads hold at their input pins better than flat timing does. its arcs are scalars, taken
# with an ideal edge at the slice's clk pin, while the top's clock feed reaches those pins with a slow edge (121,
# 168, 184 and 229 ps at FF for slices 0 to 3), which delays the slice's own root buffer. flat timing of eco3 (the
# top's and the slice's netlists with their extracted parasitics, make flat-sta) read the hold of eg_time[10]'s
# register in slices 0 to 3 12.0, 15.4, 16.5 and 22.0 ps worse than the top's timing with the view did, and
# missed hold by 12.7 ps in slice 3. each slice's clk pin therefore gets the SDC's 8 ps of hold uncertainty plus
# that difference and 3 ps, in this session only; sign-off and flat timing judge the result without it
set slice_hold_extra {u_slice0 15 u_slice1 19 u_slice2 20 u_slice3 25}
dict for {slice extra} $slice_hold_extra {
  set_clock_uncertainty -hold [expr {8 + $extra}] [get_pins $slice/clk]
}

set block [ord::get_db_block]
set out $::env(REPORTS_DIR)

proc report_state {label} {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures [format "%s setup %s hold %s" $corner \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] max] 1] \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1]]
  }
  utl::info FLW 975 [format "eco5 %s: %s ps; slew violations %d, capacitance violations %d" $label \
    [join $figures ", "] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "before"
report_check_types -max_slew -max_capacitance -violators > $out/eco5_electrical_before.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/eco5_setup_before.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/eco5_hold_before.txt

proc placement_of {block} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $placed
}
# the cells that are new, resized or moved against a placement taken before
proc changed_insts {block placed} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $placed $name] master location status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      lappend changed $inst
    }
  }
  return $changed
}
# legalize the new and resized cells only, with a free site on each side of them; every other cell stays
proc legalize_changed {block placed} {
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
  utl::info FLW 981 "eco5: [llength $moving] new or changed cells"
  if {[llength $moving]} {
    set_placement_padding -instances [lmap inst $moving {get_cells [$inst getName]}] -left 1 -right 1
    detailed_placement
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

remove_fillers
set placed [placement_of $block]
global_route -start_incremental

# slice clock feeds. the last feed buffer of each slice stands 98 to 128 um (Manhattan) from the slice's clk pin, and its M5 wire
# gave the pin an edge of 121 to 229 ps at FF on eco3, which the slice's views, written with an ideal edge, cannot
# carry. a buffer of the feed's own master halfway along that wire splits it in two; the slices' clock arrival moved
# by less than 2 ps at FF and by about 16 ps at SS with placement parasitics on eco4, where the edge at slice 3's pin
# fell from 241 to 100 ps
# the worst of the loaded corners
proc slice_clock_pins {label} {
  set figures {}
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set pin [get_pins $slice/clk]
    lappend figures [format "%s %s ps slew %s ps" $slice \
      [sta::format_time [get_property $pin arrival_max_rise] 1] [sta::format_time [get_property $pin slew_max_rise] 1]]
  }
  utl::info FLW 972 "eco5 $label, worst corner: [join $figures {, }]"
}
slice_clock_pins "feeds before"
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set iterm [[$block findInst $slice] findITerm clk]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkfeed_* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2} {
    utl::error FLW 973 "eco5: $slice/clk is not fed by a clock feed buffer alone"
  }
  set master [[$driver getInst] getMaster]
  lassign [$driver getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set repeater [odb::dbInst_create $block $master clkfeed_${slice}_repeater]
  set new_net [odb::dbNet_create $block clkfeed_${slice}_repeater_net]
  $new_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$net getNonDefaultRule]
  }
  $iterm disconnect
  $iterm connect $new_net
  [$repeater findITerm Y] connect $new_net
  [$repeater findITerm A] connect $net
  $repeater setLocation [expr {($x0 + $x1) / 2 - [$master getWidth] / 2}] [expr {($y0 + $y1) / 2}]
  $repeater setPlacementStatus PLACED
  utl::info FLW 974 [format "eco5: %s halfway between %s (%.1f, %.1f) and %s/clk (%.1f, %.1f)" \
    [$repeater getName] [[$driver getInst] getName] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] $slice \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
slice_clock_pins "feeds after, the new wires not yet routed"

# slew, as in eco2.tcl: the pins over 90% of the limit in any corner are mended by sizing their driver up one step
# at a time, and a net that a slice's output drives gets a buffer beside that pin (on eco4, sign-off read no pin
# over the limit and 0.300 ns at worst, at SS)
set size_steps {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8
  INVx11 INVx13}
proc next_size {master steps} {
  if {![regexp {^((BUF|INV)x[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size family suffix]} {
    return ""
  }
  set index [lsearch -exact $steps $size]
  set next [lindex $steps [expr {$index + 1}]]
  if {$index < 0 || ![string match "${family}x*" $next]} {
    return ""
  }
  return $next$suffix
}
# the pins over a design limit of 90% of the library's 320 ps, read from the violator report in every corner; the
# SDC sets no slew limit, so the design's limit is set far above the library's after this repair. the slices' input
# pins have no limit in their views, and are left out
proc slew_pins {} {
  set_max_transition 288 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> pin]} {
      set found [expr {[string first / $pin] >= 0 ? [get_pins -quiet $pin] : [get_ports -quiet $pin]}]
      if {[llength $found] != 1} {
        utl::error FLW 992 "eco5: slew report pin $pin matches [llength $found] pins"
      }
      # a slice's own pins carry no limit in its Liberty view, and only the design limit set here reaches them
      if {[string first / $pin] >= 0 && [[[[sta::sta_to_db_pin $found] getInst] getMaster] isBlock]} {
        continue
      }
      lappend pins $found
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 989 "eco5: unparsed slew report line: $line"
    }
  }
  set_max_transition 1e6 [current_design]
  return $pins
}
set buffered_pins {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set acted 0
  set nets [dict create]
  foreach pin [slew_pins] {
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  dict for {name net} $nets {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      utl::warn FLW 990 "eco5 slew: $name has no driver pin and is left"
      continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      # the kept wire stays on the driver's side of the new buffer until it is routed again, so the slew read
      # at such a pin is stale: each slice output gets one buffer
      if {[lsearch -exact $buffered_pins [get_full_name $driver]] < 0} {
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
        # named here: without -buffer_name the command crashed in odb's name maker
        set index [llength $buffered_pins]
        insert_buffer -net $net -buffer_cell BUFx4f_ASAP7_75t_R \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco5_slew_buffer$index -net_name eco5_slew_net$index
        lappend buffered_pins [get_full_name $driver]
        utl::info FLW 982 "eco5 slew: buffer after [get_full_name $driver] on $name"
        set acted 1
      }
    } else {
      set next [next_size $master $size_steps]
      if {$next ne ""} {
        replace_cell [get_cells -of_objects $driver] $next
        utl::info FLW 983 "eco5 slew: [$inst getName] $master to $next on $name"
        set acted 1
      } else {
        utl::warn FLW 991 "eco5 slew: $name is driven by [$inst getName] ($master), which this repair does not size"
      }
    }
  }
  if {!$acted} {
    break
  }
}
report_state "after slew"

# hold, then setup, with eco2's margins over the slices' own uncertainty above. the setup margin of 10 ps leaves room
# for the new route: eco4's route took the flow's setup from +6.3 to +3.3 ps (SS), and sign-off read +2.1 ps
repair_timing -hold -hold_margin 8 -verbose
report_state "after hold repair"
repair_timing -setup -setup_margin 10 -verbose
report_state "after setup repair"

legalize_changed $block $placed
set touched {}
foreach inst [changed_insts $block $placed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 984 "eco5: [dict size $touched] nets changed, globally routed again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/congestion_eco5_incremental.rpt
report_state "at global route (kept nets extracted, new nets without wires)"
report_check_types -max_slew -max_capacitance -violators > $out/eco5_electrical_global_route.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/eco5_setup_global_route.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/eco5_hold_global_route.txt

# detailed routing as in eco2.tcl: every signal wire goes, and all nets are routed on the guides of the global
# route (with the other wires kept, the router stopped twice on eco's database with DRT-1231 on untouched pins)
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args [list -output_drc $out/5_eco5_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco5.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set antenna_passes 0
while {[check_antennas] && $antenna_passes < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_passes
}
check_antennas -report_file $out/eco5_antennas.log
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 987 "eco5: detailed routing ended with $violations violations"
}
if {![design_is_routed]} {
  utl::error FLW 988 "eco5: nets are left unrouted"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $source_dir/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
