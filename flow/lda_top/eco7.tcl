source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# seventh eco on the routed top: setup and the inputs' hold against the flat design's reference repaired on eco6's
# own extraction, then every signal net routed again on its kept guide (runs/top_eco.rst, round 8). eco6 repaired
# with its new nets unextracted, and its hold buffers on the inputs landed apart, so that five inputs missed setup by
# up to 37.2 ps at SS while their hold slack stood at 250 ps. the session loads eco6's database as eco6.tcl loads
# eco5's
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
  utl::info FLW 950 [format "eco7 %s: %s ps; slew violations %d, capacitance violations %d" $label \
    [join $figures ", "] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "before"
report_check_types -max_slew -max_capacitance -violators > $out/eco7_electrical_before.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/eco7_setup_before.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/eco7_hold_before.txt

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
  utl::info FLW 951 "eco7: [llength $moving] new or changed cells"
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

# the inputs' budgets from the flat design's reference, as in eco6.tcl: the minimum delays count from
# clkbuf_1_1_0_clk_regs/Y, which stands where the flat reference stands plus 41.7 ps at SS and at FF alike (m_axis_tready
# without the hold margin). a reference pin serves the maximum delay too, so each maximum is moved by the difference
# between the SDC's reference register and that pin at SS, read here, and setup at SS is timed as the SDC times it;
# at the fast and typical corners it is then read about 33 and 20 ps worse, where the slack is over 100 ps
set stand_in [get_pins clkbuf_1_1_0_clk_regs/Y]
set stand_in_delay 41.7
set reference ""
foreach {key pin} [array get ::clock_arrival::chosen] {
  if {[string match clk,* $key]} {
    set reference $pin
  }
}
if {$reference eq ""} {
  utl::error FLW 955 "eco7: no reference register of clk from at_mean_arrival"
}
# the SDC's maximum delays of these inputs (constraints/lda_top/lda_top.tcl, flow mode)
# each entry: ports, maximum delay, and what the minimum delay from the stand-in adds to the flat reference's 41.7 ps
set budgets [list [get_ports {ig* eg*}] 400 0 [get_ports tod_ns*] 445 0 [get_ports scan_in*] 200 0 \
  [get_ports m_axis_tready] 480 8]
set reference_shift [expr {[get_property $reference arrival_max_rise] - [get_property $stand_in arrival_max_rise]}]
utl::info FLW 956 [format "eco7: clk reference %s, %.1f ps after %s at SS" [get_full_name $reference] \
  $reference_shift [get_full_name $stand_in]]
proc flat_budgets {budgets stand_in reference_shift delay} {
  foreach {ports max extra} $budgets {
    set_input_delay -clock clk -reference_pin $stand_in -max [expr {$max + $reference_shift}] $ports
    set_input_delay -clock clk -reference_pin $stand_in -min [expr {$delay + $extra}] $ports
  }
}
proc sdc_budgets {budgets} {
  foreach {ports max extra} $budgets {
    set_input_delay {*}$::core_clock -max $max $ports
    set_input_delay {*}$::core_clock -min 0 $ports
  }
}
proc slow_setup {} {
  return [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 1]
}
set setup_sdc [slow_setup]
flat_budgets $budgets $stand_in $reference_shift $stand_in_delay
set setup_flat [slow_setup]
if {abs($setup_sdc - $setup_flat) > 1.0} {
  utl::error FLW 959 "eco7: setup at SS reads $setup_flat ps with the flat budgets and $setup_sdc ps with the SDC's"
}
report_state "with the inputs' budgets from the flat reference"
report_checks -path_delay min -from [get_ports {ig* eg* tod_ns* scan_in* m_axis_tready}] -group_path_count 20 \
  -endpoint_path_count 1 -format end > $out/eco7_inputs_hold_before.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/eco7_setup_flat_before.txt

# setup first, with eco6's margin, then hold over the flat budgets with eco6's margin. setup repair only sizes and
# swaps: its buffer removal stopped on the kept 84-pin net net6222, for which the incremental global route had no
# route tree (RSZ-0074), and buffering and cloning would change more nets
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
report_state "after setup repair"
repair_timing -hold -hold_margin 8 -verbose
report_state "after hold repair"
report_checks -path_delay min -from [get_ports {ig* eg* tod_ns* scan_in* m_axis_tready}] -group_path_count 20 \
  -endpoint_path_count 1 -format end > $out/eco7_inputs_hold_after.txt
sdc_budgets $budgets
report_state "after repair, the SDC's budgets"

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
utl::info FLW 954 "eco7: [dict size $touched] nets changed, globally routed again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/congestion_eco7_incremental.rpt
report_state "at global route (kept nets extracted, changed nets without wires)"
report_check_types -max_slew -max_capacitance -violators > $out/eco7_electrical_global_route.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/eco7_setup_global_route.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/eco7_hold_global_route.txt

# detailed routing as in eco2.tcl, every net on the guides of the global route
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args [list -output_drc $out/5_eco7_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco7.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set antenna_passes 0
while {[check_antennas] && $antenna_passes < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_passes
}
check_antennas -report_file $out/eco7_antennas.log
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 957 "eco7: detailed routing ended with $violations violations"
}
if {![design_is_routed]} {
  utl::error FLW 958 "eco7: nets are left unrouted"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $source_dir/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
