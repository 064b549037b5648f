source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# the routed top with the flow's extraction at each corner. The SDC is sourced after the parasitics, since its port
# budgets count from a register picked on the timing in force, and the parasitics are read again for its loads
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
# scan and digest inputs with the flow's margin of the other inputs (constraints/lda_top/lda_top.tcl)
set ::eco_timing 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set reports $::env(REPORTS_DIR)
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
set setup_margin 5.0

proc report_state {label} {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures [format "%s setup %s hold %s" $corner \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] max] 1] \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1]]
  }
  utl::info FLW 980 [format "eco %s: %s ps" $label [join $figures ", "]]
}
report_state "before"

# slices levelled by their feed buffers' flavour
# each slice's registers (its clock pin's arrival plus its view's mean latency) should stand within 15 ps of the
# top's registers' mean at both corners. The tree step levels the slices' pins on estimated wires, and the routed
# hub net can reach one pair of feed buffers later than the other. A slice beyond the aim has its feed buffer moved
# to a faster flavour when late, a slower one when early, of the same footprint, so that no wire changes; a swap
# stays only if it brings the worse of the two corners' offsets closer to zero. The figures come from this database
source flow/lda_top/slice_view.tcl
set level_aim 15.0
set ::view_latency [dict create]
foreach corner {slow fast} lib_file [list $::env(SLICE_LIB) $::env(SLICE_FAST_LIB)] {
  lassign [view_clock_pin $lib_file] latency included
  dict set ::view_latency $corner [expr {$included ? $latency : 0.0}]
}
proc slice_offsets {inst_name} {
  set means [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict for {corner time} $corners {
      dict lappend means $corner [sta::time_sta_ui $time]
    }
  }
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $inst_name/clk] vertices] 0] rise]
  set offsets {}
  foreach corner {slow fast} {
    set mean [expr {[tcl::mathop::+ {*}[dict get $means $corner]] / [llength [dict get $means $corner]]}]
    lappend offsets [expr {[sta::time_sta_ui [dict get $arrivals clk $corner]] + [dict get $::view_latency $corner] \
      - $mean}]
  }
  return $offsets
}
proc worse {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}
set level_swaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "lda_slice"} {
    continue
  }
  set inst_name [$inst getName]
  set offsets [slice_offsets $inst_name]
  set feed [get_cells -quiet clkfeed_$inst_name]
  while {[worse $offsets] > $level_aim && [llength $feed]} {
    set master [get_property [get_lib_cells -of_objects $feed] name]
    set late [expr {[tcl::mathop::+ {*}$offsets] > 0}]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]
        || ($late && $flavour eq "SL") || (!$late && $flavour eq "R")} {
      break
    }
    set other $stem[dict get [expr {$late ? {R L L SL} : {SL L L R}}] $flavour]
    replace_cell $feed $other
    set new_offsets [slice_offsets $inst_name]
    if {[worse $new_offsets] >= [worse $offsets]} {
      replace_cell $feed $master
      break
    }
    utl::info FLW 979 [format "eco: clkfeed_%s %s to %s, slice's registers from %+.1f / %+.1f to %+.1f / %+.1f ps (slow / fast)" \
      $inst_name $master $other {*}$offsets {*}$new_offsets]
    set offsets $new_offsets
    incr level_swaps
  }
  utl::info FLW 978 [format "eco: %s registers %+.1f ps (slow) and %+.1f ps (fast) from the top's mean" $inst_name \
    {*}$offsets]
}
utl::info FLW 977 "eco: $level_swaps feed buffers swapped to level the slices"
report_state "after levelling"

# slew by threshold swaps
# a pin within 5% of the design's 320 ps transition limit has its driver moved to a faster flavour of the same
# footprint (RVT to LVT, LVT to SLVT), which sharpens the edge with no new wire, while hold keeps its margin
set slew_limit [expr {0.95 * 320}]
set_max_transition $slew_limit [current_design]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_swaps 0
set slew_left {}
set slew_cells {}
for {set round 1} {$round <= 20} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text]
  if {![llength $pins]} {
    break
  }
  set progress 0
  foreach {line name} $pins {
    # a bus bit of a block's pin is found by its name as given, a flattened register's name with its brackets escaped
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $pin]} {
      utl::warn FLW 989 "eco: no pin $name"
      lappend slew_left $name
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      lappend slew_left $name
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
      lappend slew_left $name
      continue
    }
    set faster $stem[dict get {R L L SL} $flavour]
    set slew [get_property $pin slew_max]
    replace_cell $cell $faster
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold < min($hold_margin, $hold_before)} {
      replace_cell $cell $master
      lappend slew_left $name
      continue
    }
    incr slew_swaps
    lappend slew_cells [get_full_name $cell]
    incr progress
    utl::info FLW 987 [format "eco: %s %s to %s, slew at %s from %.1f to %.1f ps" [get_full_name $cell] $master \
      $faster $name $slew [get_property $pin slew_max]]
  }
  if {!$progress} {
    break
  }
}
utl::info FLW 988 "eco: $slew_swaps drivers swapped for slew, [llength [lsort -unique $slew_left]] pins left over [format %.0f $slew_limit] ps"
set_max_transition 320 [current_design]

# setup by threshold swaps
# a setup miss that the base stages' repair left, counted with the routed wires, is mended without a new wire: cells of
# the failing path move to a faster flavour of the same footprint (RVT to LVT, LVT to SLVT), the one with the largest
# stage delay first, until the worst path has the setup margin, while hold keeps its margin. No wire changes, and the
# cells so moved are not slowed again for hold
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_cells {}
set setup_refused $slew_cells
for {set round 1} {$round <= 100} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || [get_property $path slack] >= $setup_margin} {
    break
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set best ""
  set best_delay -1
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master] && ![string match *DFF* $master] && ![string match *SDF* $master]
          && [lsearch -exact $setup_refused [get_full_name $cell]] < 0} {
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
    utl::warn FLW 981 [format "eco: no cell with a faster flavour left on the path to %s (setup slack %.1f ps)" \
      $endpoint $slack]
    break
  }
  set master [get_property [get_lib_cells -of_objects $best] name]
  regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour
  set faster $stem[dict get {R L L SL} $flavour]
  replace_cell $best $faster
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$hold < min($hold_margin, $hold_before)} {
    replace_cell $best $master
    lappend setup_refused [get_full_name $best]
    continue
  }
  lappend setup_cells [get_full_name $best]
  utl::info FLW 982 [format "eco: %s %s to %s on the path to %s (setup slack %.1f ps)" [get_full_name $best] $master \
    $faster $endpoint $slack]
}
utl::info FLW 983 [format "eco: %d cells swapped for setup, worst setup slack %.1f ps" [llength $setup_cells] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# hold by threshold swaps
# a new buffer would need its nets routed again, and the router then goes over the whole die for an hour, so the last
# hold misses are mended by moving cells of the failing path to a slower flavour of the same footprint (SLVT to LVT,
# LVT to RVT), the one with the largest stage delay first, while setup keeps its margin
# the drivers sped up for slew or setup stay as they are. A path with no such cell left is passed over, so that it
# does not stop the paths behind it. The hold paths are timed with sign-off's 5% OCV, since a path within 2 ps of
# the margin without it missed by 1.5 ps at sign-off
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set swapped 0
set refused [concat $slew_cells $setup_cells]
set passed_over {}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
for {set round 1} {$round <= 200} {incr round} {
  set path ""
  foreach candidate [find_timing_paths -path_delay min -group_path_count [expr {[llength $passed_over] + 1}] \
                       -endpoint_path_count 1 -sort_by_slack] {
    if {[lsearch -exact $passed_over [get_full_name [get_property $candidate endpoint]]] < 0} {
      set path $candidate
      break
    }
  }
  if {$path eq "" || [get_property $path slack] >= $hold_margin} {
    break
  }
  # the path object dies with the next timing update, so its figures are read first
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set best ""
  set best_delay -1
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master] && ![string match *DFF* $master] && ![string match *SDF* $master]
          && [lsearch -exact $refused [get_full_name $cell]] < 0} {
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
    utl::warn FLW 984 [format "eco: no cell with a slower flavour left on the path to %s (hold slack %.1f ps)" \
      $endpoint $slack]
    lappend passed_over $endpoint
    continue
  }
  set master [get_property [get_lib_cells -of_objects $best] name]
  regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour
  set slower $stem[dict get {SL L L R} $flavour]
  replace_cell $best $slower
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$setup < min($setup_margin, $setup_before)} {
    replace_cell $best $master
    lappend refused [get_full_name $best]
    continue
  }
  incr swapped
  utl::info FLW 985 [format "eco: %s %s to %s on the path to %s (hold slack %.1f ps)" [get_full_name $best] $master \
    $slower $endpoint $slack]
}
utl::info FLW 986 "eco: $swapped cells swapped, [expr {[llength $refused] - [llength $slew_cells] - [llength $setup_cells]}] refused for setup"
report_state "after"
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_hold_after.txt

check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $source_dir/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
