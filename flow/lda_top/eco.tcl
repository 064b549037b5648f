source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# routed top with the flow's extracted parasitics, timed as the flow's stages time it: scan_en, test_mode and the
# BIST enable free, so that the functional, BIST and shift paths are repaired in one mode, with the typical corner
# loaded too, where sign-off reads the slew limit
# the SDC is sourced once the parasitics are read: its port budgets count from a register clock pin at the mean
# arrival, which it picks on the timing that it finds. sourced before them, it picked another pin, and the inputs'
# hold read -1.2 ps where the SDC sourced after them reads +0.4 ps (FF, ig1_time[11], on the eco of commit 5808fc3).
# the SDC's loads are timed only once the parasitics are read again, as in final_report.tcl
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

set block [ord::get_db_block]
set out $::env(REPORTS_DIR)

proc report_state {label} {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures [format "%s setup %s hold %s" $corner \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] max] 1] \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1]]
  }
  utl::info FLW 970 [format "eco %s: %s ps; slew violations %d, capacitance violations %d" $label \
    [join $figures ", "] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "before"
report_check_types -max_slew -max_capacitance -violators > $out/eco_electrical_before.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/eco_hold_before.txt

# legalize the new and resized cells only, with a free site on each side of them; every other cell stays
proc legalize_changed {block placed label} {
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
  utl::info FLW 971 "eco $label: [llength $moving] new or changed cells"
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
proc placement_of {block} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $placed
}
# placement before the edits
remove_fillers
set placed [placement_of $block]

# slew on the extracted wires, then hold with 8 ps to spare: the flow's last repair met its 10 ps on estimated
# wires, and sign-off read up to 7 ps of miss on extracted ones. setup is repaired after, where a hold buffer
# took it
repair_design -slew_margin 10 -cap_margin 10 -verbose
report_state "after repair_design"
repair_timing -hold -hold_margin 8 -verbose
report_state "after hold repair"
repair_timing -setup -setup_margin 5 -verbose
report_state "after setup repair"

legalize_changed $block $placed "on extracted wires"

# routing
# with the old wires kept and only the nets of the 70 changed cells routed again, the router still worked over
# the whole die (621 violations after its first pass, 25 GB) and stopped in its third pass on two flip-flops' scan
# inputs that it found without an access point (DRT-1231). every signal wire goes instead, and the top is routed
# from a fresh global route, as its first route was and as the slice's eco does
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $out/congestion_eco.rpt

# slew and hold again on the global route's parasitics, which the flow's own stage saw: the repair above was made
# on the extracted wires of the old route, and new nets had no wire in it (EST-0027). with a 4 ps hold margin here
# and no slew repair, the route that followed left hold at +0.6 ps (FF) in the flow's extraction and -1.4 ps at two
# inputs in sign-off, and two placement buffers at 0.334 and 0.326 ns against 0.32 ns. the margins are 10 ps and 20%
#
# the global route's estimate reads the inputs' hold about 11 ps better than the extraction after detailed routing
# does: on the routed eco of commit 5808fc3, ig1_time[11] and [9] into g_pipe[1].u_ig_input read +11.7 and +11.8 ps
# on a fresh global route's estimate and +0.4 and +1.4 ps extracted (FF), in a scratch session (runs/top_eco.rst,
# round 3); sign-off found no hold miss between registers there. the inputs' hold budgets are lowered by 12 ps for
# this repair alone, so that they keep about 10 ps once extracted. the SDC is sourced again after it, and the final
# report and sign-off read the SDC's own budgets
estimate_parasitics -global_routing
report_state "at global route"
proc lower_input_hold_budgets {lower} {
  set_input_delay {*}$::core_clock -min [expr {-$lower}] [get_ports {ig* eg* tod_ns* m_axis_tready scan_in*}]
  set_input_delay {*}$::register_clock -min [expr {-$lower}] [get_ports -filter "direction == input" s_axil_*]
}
set placed [placement_of $block]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose
lower_input_hold_budgets 12
report_state "with the inputs' hold budgets 12 ps lower"
repair_timing -hold -hold_margin 10 -verbose
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
legalize_changed $block $placed "at global route"
global_route -end_incremental -congestion_report_file $out/congestion_eco_incremental.rpt
estimate_parasitics -global_routing
report_state "before detailed routing"
report_check_types -max_slew -max_capacitance -violators > $out/eco_electrical_global_route.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/eco_hold_global_route.txt

# detailed routing, then antenna repair as the flow's route stage does it
set route_args [list -output_drc $out/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set antenna_passes 0
while {[check_antennas] && $antenna_passes < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_passes
}
check_antennas -report_file $out/eco_antennas.log
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 973 "eco: detailed routing ended with $violations violations"
}
if {![design_is_routed]} {
  utl::error FLW 974 "eco: nets are left unrouted"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $source_dir/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
