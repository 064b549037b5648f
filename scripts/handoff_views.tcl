source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set product $::env(HANDOFF_SOURCE)
read_db $product/6_final.odb

set level $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
set task $::env(HANDOFF_TASK)

# netlist and physical view
if {$task eq "netlist"} {
  write_verilog $out/$level.v
  exit
}
if {$task eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}

# the routed layout has its trees, so port budgets count from the registers' mean clock arrival
read_spef $product/6_final.spef
set ::clock_tree_built 1

# one mode's constraints, written out resolved so that they stand without the project's scripts
if {$task eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  source constraints/$level/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${level}_$mode.sdc
  exit
}

# timing view of one corner in a session of its own, since with several corners loaded every view took the slow
# clock-to-output. it models func mode, and the inputs carry no driver, because write_timing_model would count
# the driver into every arc
set abstract_view 1
source constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeregfile_128x64]
write_timing_model -library_name ${level}_$::env(VIEW) $out/${level}_$::env(VIEW).lib
