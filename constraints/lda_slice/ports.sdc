# spine stations
# every port is driven and captured by a spine station register at the slice edge
set_load 4 [all_outputs]
# the abstract leaves the driver out, because write_timing_model would count it into every arc
if {![info exists abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set spine_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 350 $spine_inputs
set_input_delay {*}$outside -min 40 $spine_inputs
set_output_delay {*}$outside -max 350 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
