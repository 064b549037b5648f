source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# eighth eco on the routed top: the cells of each input path that misses setup at SS on eco7's extraction move to a
# faster threshold flavour of the same footprint, one at a time and the slowest first, so that no wire is routed
# again (runs/top_eco.rst, round 8). eco7's new hold buffers were timed without wires, and its route left
# g_pipe[3].u_ig_input.out_flow[13] at -6.7 ps. the session loads the database as eco3.tcl does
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
# eco4's margins at the slices' clk pins, as in the repairs since eco4
set slice_hold_extra {u_slice0 15 u_slice1 19 u_slice2 20 u_slice3 25}
dict for {slice extra} $slice_hold_extra {
  set_clock_uncertainty -hold [expr {8 + $extra}] [get_pins $slice/clk]
}

proc report_state {label} {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures [format "%s setup %s hold %s" $corner \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] max] 1] \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1]]
  }
  utl::info FLW 940 [format "eco8 %s: %s ps" $label [join $figures ", "]]
}
report_state "before"

# the inputs' budgets from the flat reference, as eco7.tcl sets them, for the hold that the swaps leave
set stand_in [get_pins clkbuf_1_1_0_clk_regs/Y]
set reference ""
foreach {key pin} [array get ::clock_arrival::chosen] {
  if {[string match clk,* $key]} {
    set reference $pin
  }
}
set reference_shift [expr {[get_property $reference arrival_max_rise] - [get_property $stand_in arrival_max_rise]}]
set budgets [list [get_ports {ig* eg*}] 400 0 [get_ports tod_ns*] 445 0 [get_ports scan_in*] 200 0 \
  [get_ports m_axis_tready] 480 8]
proc flat_budgets {budgets stand_in reference_shift} {
  foreach {ports max extra} $budgets {
    set_input_delay -clock clk -reference_pin $stand_in -max [expr {$max + $reference_shift}] $ports
    set_input_delay -clock clk -reference_pin $stand_in -min [expr {41.7 + $extra}] $ports
  }
}
proc sdc_budgets {budgets} {
  foreach {ports max extra} $budgets {
    set_input_delay {*}$::core_clock -max $max $ports
    set_input_delay {*}$::core_clock -min 0 $ports
  }
}

# each endpoint under 5 ps of setup slack (the worst corner, SS): the cell with the largest stage delay on its worst path that has a
# faster flavour (RVT to LVT, LVT to SLVT) is swapped, and the path is timed again, at most 12 times an endpoint
set margin 5.0
set swapped 0
for {set round 1} {$round <= 40} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || [get_property $path slack] >= $margin} {
    break
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set best ""
  set best_delay 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master] && ![string match *DFF* $master] && ![string match *SDF* $master]} {
        set delay [expr {$arrival - $previous}]
        if {$delay > $best_delay} {
          set best $cell
          set best_delay $delay
        }
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    utl::warn FLW 941 "eco8: no cell with a faster flavour on the path to $endpoint"
    break
  }
  set master [get_property [get_lib_cells -of_objects $best] name]
  regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour
  set faster $stem[dict get {R L L SL} $flavour]
  replace_cell $best $faster
  incr swapped
  utl::info FLW 942 [format "eco8: %s %s to %s on the path to %s (slack %.1f ps, stage %.1f ps)" \
    [get_full_name $best] $master $faster $endpoint [get_property $path slack] $best_delay]
}
utl::info FLW 943 "eco8: $swapped cells swapped"
report_state "after, the SDC's budgets"
flat_budgets $budgets $stand_in $reference_shift
report_state "after, the inputs' budgets from the flat reference"
report_checks -path_delay min -from [get_ports {ig* eg* tod_ns* scan_in* m_axis_tready}] -group_path_count 20 \
  -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/eco8_inputs_hold_flat.txt
sdc_budgets $budgets

check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $source_dir/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
