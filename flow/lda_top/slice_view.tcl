# clock pin figures of a hardened block's Liberty view: the mean latency to its registers, whether its arcs include
# that latency, and the pin's capacitance. A view written with ideal clocks has clock-to-output arcs shorter than its
# tree's latency, and its registers are then taken as clocked at the pin. The mean comes from the file that the
# block's abstract stage writes beside each view (NAME.clock): the Liberty gives only the longest and shortest
# branch, and the block's port budgets count from its registers' mean
proc view_clock_pin {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set pin_start [string first {pin("clk")} $text]
  if {$pin_start < 0} {
    utl::error FLW 962 "clock tree: $lib_file has no clk pin"
  }
  set clock_file [file rootname $lib_file].clock
  if {![file exists $clock_file]} {
    utl::error FLW 961 "clock tree: $clock_file, the registers' mean latency beside the view, is missing"
  }
  set channel [open $clock_file]
  set figures [read $channel]
  close $channel
  if {![regexp -line {^mean ([-0-9.]+)$} $figures -> latency]} {
    utl::error FLW 960 "clock tree: $clock_file gives no mean"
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
