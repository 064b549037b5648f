source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# sixth eco on the routed top: the slices' input pins brought under the slew limit, the top's inputs repaired for
# hold against the flat design's port-budget reference, and every signal net routed again on its kept guide
# (runs/top_eco.rst, round 8). the session loads eco5's database as eco5.tcl loads eco4's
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


# eco4's margins at the slices' clk pins stay (eco4.tcl and eco5.tcl)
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
  utl::info FLW 960 [format "eco6 %s: %s ps; slew violations %d, capacitance violations %d" $label \
    [join $figures ", "] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "before"
report_check_types -max_slew -max_capacitance -violators > $out/eco6_electrical_before.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/eco6_setup_before.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/eco6_hold_before.txt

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
  utl::info FLW 961 "eco6: [llength $moving] new or changed cells"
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

# slew at the slices' input pins. the slice's views give those pins no limit, so sign-off does not judge them, but
# on eco5 the ep_base broadcasts (one driver in the spine, a 60 to 70 fF wire to all four slices) reached them with
# up to 616 ps at SS and 168 pins over the library's 320 ps. the design limit of 90% of 320 ps is set for this
# repair alone, so that repair_design buffers those nets along their wires; the SDC sets no slew limit
proc slice_input_slews {label} {
  set worst 0
  set over 0
  foreach pin [get_pins u_slice*/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > 288} {
      incr over
    }
  }
  utl::info FLW 962 [format "eco6 %s: slices' input pins over 288 ps %d, worst %.1f ps (worst corner)" $label $over $worst]
}
slice_input_slews "before"
set_max_transition 288 [current_design]
repair_design -verbose
set_max_transition 1e6 [current_design]
slice_input_slews "after slew repair"
report_state "after slew repair"

# hold at the top's inputs against the flat design's reference. the SDC counts each port budget from the register
# clock pin that at_mean_arrival picks among the registers that it sees: here the top's own, and in flat timing
# every register of the top and its four slices, whose mean stands earlier. on eco5 the input paths read 57.7 ps
# less hold slack at SS and 25.6 ps less at FF in flat timing (make flat-sta: eg2_valid and ig3_time[3], the worst
# at each corner) than in this session, whose reference is u_arbiter.out_data[53]. one minimum input delay cannot
# differ by corner, but a reference pin can: clkbuf_1_1_0_clk_regs/Y, the first branch of the top's register tree,
# stands 99.9 ps before that register at SS and 66.8 ps before it at FF (eco5's extraction, func), so a minimum
# delay of 41.7 ps from it puts each input's data where the flat reference puts it, to within 0.5 ps at both
# corners. the digest, time-of-day and scan inputs take it, in this session only, and hold is repaired with eco5's
# margin over it. m_axis_tready has 13 ps of setup slack at SS, so it takes the flat reference without the margin.
# while the stand-in is set, the ports' maximum delays count from it too, so setup is repaired afterwards on the
# SDC's own budgets
set stand_in [get_pins clkbuf_1_1_0_clk_regs/Y]
set stand_in_delay 41.7
set offset_ports [get_ports {ig* eg* tod_ns* scan_in*}]
set_input_delay -clock clk -reference_pin $stand_in -min $stand_in_delay $offset_ports
set_input_delay -clock clk -reference_pin $stand_in -min [expr {$stand_in_delay + 8}] [get_ports m_axis_tready]
report_state "with the inputs' minimum delays from the flat reference"
report_checks -path_delay min -from [concat $offset_ports [get_ports m_axis_tready]] -group_path_count 20 \
  -endpoint_path_count 1 -format end > $out/eco6_inputs_hold_before.txt
repair_timing -hold -hold_margin 8 -verbose
report_state "after hold repair, the inputs from the flat reference"
report_checks -path_delay min -from [concat $offset_ports [get_ports m_axis_tready]] -group_path_count 20 \
  -endpoint_path_count 1 -format end > $out/eco6_inputs_hold_after.txt
# the SDC's own input budgets again
set_input_delay {*}$core_clock -min 0 [concat $offset_ports [get_ports m_axis_tready]]
report_state "after hold repair, the SDC's budgets"
repair_timing -setup -setup_margin 10 -verbose
report_state "after setup repair"
# the inputs from the flat reference once more, for the record, then the SDC's budgets for the rest of the session
set_input_delay -clock clk -reference_pin $stand_in -min $stand_in_delay [concat $offset_ports [get_ports m_axis_tready]]
report_state "after setup repair, the inputs from the flat reference without tready's allowance"
report_checks -path_delay min -from [concat $offset_ports [get_ports m_axis_tready]] -group_path_count 20 \
  -endpoint_path_count 1 -format end > $out/eco6_inputs_hold_setup_repair.txt
set_input_delay {*}$core_clock -min 0 [concat $offset_ports [get_ports m_axis_tready]]
report_state "after setup repair, the SDC's budgets"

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
utl::info FLW 964 "eco6: [dict size $touched] nets changed, globally routed again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/congestion_eco6_incremental.rpt
report_state "at global route (kept nets extracted, new nets without wires)"
report_check_types -max_slew -max_capacitance -violators > $out/eco6_electrical_global_route.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/eco6_setup_global_route.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/eco6_hold_global_route.txt

# detailed routing as in eco2.tcl: every signal wire goes, and all nets are routed on the guides of the global
# route (with the other wires kept, the router stopped twice on eco's database with DRT-1231 on untouched pins)
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args [list -output_drc $out/5_eco6_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco6.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set antenna_passes 0
while {[check_antennas] && $antenna_passes < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_passes
}
check_antennas -report_file $out/eco6_antennas.log
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 967 "eco6: detailed routing ended with $violations violations"
}
if {![design_is_routed]} {
  utl::error FLW 968 "eco6: nets are left unrouted"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $source_dir/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
