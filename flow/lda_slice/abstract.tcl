source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# the view covers every mode, so it takes no case analysis, and no driver on the clock port
set clock_period 889
set abstract_view 1
source constraints/lda_slice/clock.sdc
source constraints/lda_slice/ports.sdc

# the top derates the model as one of its own cells, so none is written into it
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeregfile_128x64]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set out $::env(WORK_HOME)/abstract
file mkdir $out
write_timing_model -library_name lda_slice_$::env(VIEW) $out/lda_slice_$::env(VIEW).lib
write_abstract_lef -bloat_occupied_layers $out/lda_slice.lef
