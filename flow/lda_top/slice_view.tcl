# clock pin figures of a hardened block's Liberty view: latency to its registers, whether its arcs include that
# latency, and the pin's capacitance. A view written with ideal clocks has clock-to-output arcs shorter than its
# tree's latency, and its registers are then taken as clocked at the pin
proc view_clock_pin {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set pin_start [string first {pin("clk")} $text]
  set start [string first max_clock_tree_path $text $pin_start]
  if {$pin_start < 0 || $start < 0 || ![regexp -start $start {values\("([-0-9.]+)"\)} $text -> latency]} {
    utl::error FLW 962 "clock tree: $lib_file gives no max_clock_tree_path on clk"
  }
  regexp -start $pin_start {capacitance : ([0-9.]+);} $text -> capacitance
  set clock_to_output {}
  set arc {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\("([-0-9.]+)}
  foreach {match value} [regexp -all -inline $arc $text] {
    lappend clock_to_output $value
  }
  set included [expr {[llength $clock_to_output] && [tcl::mathfunc::min {*}$clock_to_output] > $latency}]
  return [list $latency $included $capacitance]
}
