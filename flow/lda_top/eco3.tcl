source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# third eco on the routed top: drivers of pins over the slew limit on eco2's extracted wires move to a faster
# threshold flavour of the same footprint, so that no wire is routed again. eco2's route lengthened two nets of
# the ep_base0 broadcast into the slices, whose BUFx3 drivers read 0.328 and 0.326 ns at SS (runs/top_eco.rst,
# round 5). the session loads the database as eco.tcl does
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

proc report_state {label} {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures [format "%s setup %s hold %s" $corner \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] max] 1] \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1]]
  }
  utl::info FLW 960 [format "eco3 %s: %s ps; slew violations %d" $label [join $figures ", "] \
    [sta::max_slew_violation_count]]
}
report_state "before"
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/eco3_electrical_before.txt

# the driver of each pin over the library's limit, one flavour faster a pass: RVT to LVT, LVT to SLVT
for {set pass 1} {$pass <= 2} {incr pass} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set swapped 0
  set done [dict create]
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
      utl::error FLW 961 "eco3: unparsed slew report line: $line"
    }
    set pin [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {[llength $pin] != 1} {
      utl::error FLW 962 "eco3: slew report pin $name matches [llength $pin] pins"
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      utl::warn FLW 963 "eco3: $name has no driver pin and is left"
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[dict exists $done [get_full_name $cell]]} {
      continue
    }
    dict set done [get_full_name $cell] 1
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
      utl::warn FLW 964 "eco3: $name is driven by [get_full_name $cell] ($master), which has no faster flavour"
      continue
    }
    set faster $stem[dict get {R L L SL} $flavour]
    replace_cell $cell $faster
    utl::info FLW 965 "eco3: [get_full_name $cell] $master to $faster for $name"
    incr swapped
  }
  if {$swapped == 0} {
    break
  }
}
report_state "after"
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/eco3_electrical_after.txt

check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $source_dir/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
