source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source constraints/lda_top/func.sdc
# the SDC's loads come after the first read, and are timed only once the parasitics are read again
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [file join $::env(REPORTS_DIR) final_timing.txt]
set channel [open $report w]
puts $channel "func mode, extracted parasitics of 6_final.spef at each corner"
foreach corner $::env(CORNERS) {
  puts $channel [format "%-5s worst setup slack %7.1f ps, total negative %9.1f ps, worst hold slack %7.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
set cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
puts $channel "standard cells without taps and fill $cells, SLVT $slvt_cells ([format %.1f [expr {100.0 * $slvt_cells / $cells}]]%)"
close $channel

sta::redirect_file_append_begin $report
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# picture of the routed top
save_image -resolution 0.5 [file join $::env(REPORTS_DIR) lda_top_final.png]
