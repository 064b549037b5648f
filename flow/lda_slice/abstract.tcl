source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# the routed slice with its extracted parasitics. a placed or global-routed stage gives an earlier view, an
# estimate that the top can use until the slice is routed
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# the view covers every mode, so it takes no case analysis, and no driver on the clock port.
# the built tree's latency goes into every arc
set clock_period 889
set abstract_view 1
source constraints/lda_slice/clock.sdc
source constraints/lda_slice/ports.sdc
set_propagated_clock [all_clocks]
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} elseif {$stage ne "6_final"} {
  estimate_parasitics -global_routing
}

# the top derates the model as one of its own cells, so none is written into it
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeregfile_128x64]

set out [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$::env(WORK_HOME)/abstract"}]
file mkdir $out
write_timing_model -library_name lda_slice_$::env(VIEW) $out/lda_slice_$::env(VIEW).lib

# the registers' clock latency from the clk pin, at this corner alone: the top levels each slice by its registers'
# mean, against which the slice's port budgets count, and not by the Liberty's max_clock_tree_path (the latest
# register, 40 ps after the mean on the routed slice)
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
  utl::error FLW 990 "abstract: no register clocked by clk"
}
set times {}
dict for {pin corners} [dict get $latencies clk] {
  lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set channel [open $out/lda_slice_$::env(VIEW).clock w]
puts $channel "# clock latency from the clk pin to the registers of lda_slice, $::env(VIEW) corner, in ps, with an ideal"
puts $channel "# edge at the pin and no derate; written by flow/lda_slice/abstract.tcl"
puts $channel [format "registers %d" [llength $times]]
puts $channel [format "mean %.1f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
puts $channel [format "min %.1f" [tcl::mathfunc::min {*}$times]]
puts $channel [format "max %.1f" [tcl::mathfunc::max {*}$times]]
close $channel
write_abstract_lef -bloat_occupied_layers $out/lda_slice.lef
