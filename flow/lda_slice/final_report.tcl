# parasitics at each corner
# the stock report reads the SPEF once, for the first corner only, which left hold at the fast corner
# unannotated
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set out [file normalize $::env(WORK_HOME)/reports]

set summary [open $out/final_summary.txt w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s: worst setup slack %s ps, total negative slack %s ps, worst hold slack %s ps" $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
    [sta::format_time [sta::worst_slack_scene $scene min] 1]]
}
close $summary

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $out/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $out/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.txt

# picture of the routed slice
save_image -resolution 0.1 $out/lda_slice_final.png
