source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) place_timing.txt]
set channel [open $report w]
puts $channel "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $channel "total negative setup slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $channel "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
set cells 0
set own_cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  incr cells
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
    incr own_cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
puts $channel "instances $cells, standard cells without taps $own_cells, SLVT $slvt_cells\
 ([format %.1f [expr {100.0 * $slvt_cells / $own_cells}]]%)"
close $channel

sta::redirect_file_append_begin $report
report_design_area
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
