source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set out [file normalize $::env(WORK_HOME)/reports]
file mkdir $out

estimate_parasitics -placement

# constraints of every mode must name only what exists; a miss shows as a warning in this log,
# which the Makefile turns into a failure. func is read last and stays in force.
foreach mode {shift bist func} {
  source constraints/lda_slice/$mode.sdc
}

# every endpoint timed
check_setup -unconstrained_endpoints -verbose > $out/place_check_setup.txt
set check_file [open $out/place_check_setup.txt]
set unconstrained [regexp -all -line {^\s*\S+} [read $check_file]]
close $check_file
if {$unconstrained > 0} {
  utl::error FLW 940 "report: check_setup lists unconstrained endpoints, see $out/place_check_setup.txt"
}

# legal macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set manufacturing [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 941 "report: macro [$inst getName] is not fixed inside the core"
  }
  if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing} {
    utl::error FLW 942 "report: macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 943 "report: macros [$inst getName] and [$other getName] overlap"
    }
  }
}
check_placement -verbose

# supplies
# cells added by repair after the power grid get their supply connections here, as in the later stages
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 944 "report: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# timing after placement
report_worst_slack -max > $out/place_timing.txt
report_tns >> $out/place_timing.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 >> $out/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/place_timing.txt

# cells by threshold voltage
set counts {total 0 LVT 0 RVT 0 SLVT 0 scan 0 macro 0}
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  if {[string match TAPCELL* $name]} {
    continue
  }
  dict incr counts total
  switch -glob $name {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
  if {[string match SDFH* $name]} {
    dict incr counts scan
  }
}
set summary [open $out/place_summary.txt w]
puts $summary "cells [dict get $counts total] (taps aside), macros [dict get $counts macro], scan flops [dict get $counts scan]"
foreach flavor {LVT RVT SLVT} {
  puts $summary [format "%s %d (%.1f%%)" $flavor [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / [dict get $counts total]}]]
}
puts $summary "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $summary "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary [format "utilization %.1f%% (cells, taps and macros over the core of %.0f um^2)" \
  [expr {100.0 * $area / $core_area}] $core_area]
close $summary

# congestion by global routing, which is not kept, with each layer derated 5% more than in the flow
set_global_routing_layer_adjustment M2-M5 0.3
set_global_routing_layer_adjustment M4 0.2
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -allow_congestion -congestion_report_file $out/place_congestion.rpt -verbose

# picture of the placed slice
save_image -resolution 0.1 $out/lda_slice_place.png
