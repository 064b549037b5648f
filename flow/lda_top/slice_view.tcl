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
  # the arcs include the tree when even the earliest clock-to-output exceeds the tree's shortest branch. the
  # longest branch served as the test before: at the fast corner some registers' outputs (160.6 ps) come before
  # the longest branch ends (181.5 ps), and the fast view's latency was reported as 0
  set min_start [string first min_clock_tree_path $text $pin_start]
  if {$min_start < 0 || ![regexp -start $min_start {values\("([-0-9.]+)"\)} $text -> shortest]} {
    utl::error FLW 963 "clock tree: $lib_file gives no min_clock_tree_path on clk"
  }
  set included [expr {[llength $clock_to_output] && [tcl::mathfunc::min {*}$clock_to_output] > $shortest}]
  return [list $latency $included $capacitance]
}
