source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# routed top with the flow's extracted parasitics, timed as the flow's stages time it: scan_en, test_mode and the
# BIST enable free, so that the functional, BIST and shift paths are repaired in one mode, with the typical corner
# loaded too, where sign-off reads the slew limit
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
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

# placement before the edits
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

# slew on the extracted wires, then hold with 8 ps to spare: the flow's last repair met its 10 ps on estimated
# wires, and sign-off read up to 7 ps of miss on extracted ones. setup is repaired after, where a hold buffer
# took it
repair_design -slew_margin 10 -cap_margin 10 -verbose
report_state "after repair_design"
repair_timing -hold -hold_margin 8 -verbose
report_state "after hold repair"
repair_timing -setup -setup_margin 5 -verbose
report_state "after setup repair"

# legalize the new and resized cells only, with a free site on each side of them
set moving {}
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend moving $inst
    dict set changed $name 1
    continue
  }
  lassign [dict get $placed $name] master location status
  if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
    $inst setPlacementStatus LOCKED
  } elseif {$status eq "PLACED"} {
    lappend moving $inst
    dict set changed $name 1
  }
}
utl::info FLW 971 "eco: [llength $moving] new or changed cells"
if {[llength $moving]} {
  set_placement_padding -instances [lmap inst $moving {get_cells [$inst getName]}] -left 1 -right 1
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && ![dict exists $changed $name]} {
    lassign [dict get $placed $name] master location
    if {[$inst getLocation] ne $location} {
      dict set changed $name 1
    }
  }
}
check_placement -verbose

# the wires of every net on a new, resized or moved cell go, and those nets are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      break
    }
  }
}
utl::info FLW 972 "eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
detailed_route -output_drc $out/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 \
  -verbose 1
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
