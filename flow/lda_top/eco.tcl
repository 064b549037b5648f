source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# the routed top with the flow's extraction at each corner. The SDC is sourced after the parasitics, since its port
# budgets count from a register picked on the timing in force, and the parasitics are read again for its loads
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)

proc report_state {label} {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures [format "%s setup %s hold %s" $corner \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] max] 1] \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1]]
  }
  utl::info FLW 980 [format "eco %s: %s ps; slew violations %d" $label [join $figures ", "] \
    [sta::max_slew_violation_count]]
}
report_state "before"
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_hold_before.txt

# placement before the repair
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# hold repair on the extracted wires
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
report_state "after hold repair"

# only new and resized cells move in legalization, with a free site on each side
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
utl::info FLW 981 "eco: [llength $moving] new or changed cells"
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

# the touched nets routed again on the kept wires of every other net
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
utl::info FLW 982 "eco: $violations router violations"
if {$violations > 0} {
  utl::error FLW 983 "eco: detailed routing left $violations violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
