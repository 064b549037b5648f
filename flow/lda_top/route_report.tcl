set logs $::env(LOG_DIR)
set reports $::env(REPORTS_DIR)
set channel [open [file join $reports route.txt] w]

# global route: the router's own overflow lines after the last incremental pass
set handle [open [file join $logs 5_1_grt.log]]
set overflow {}
foreach text [split [read $handle] "\n"] {
  if {[regexp {Total overflow|^Total\s+\d+|\[INFO GRT-0096\]|\[INFO GRT-0012\]|overflow} $text]} {
    lappend overflow $text
  }
}
close $handle
puts $channel "global route"
foreach text [lrange $overflow end-11 end] {
  puts $channel "  $text"
}

# detailed route: violations left by the router and antenna check
set handle [open [file join $reports 5_route_drc.rpt]]
set violations 0
set kinds [dict create]
foreach text [split [read $handle] "\n"] {
  if {[regexp {^\s*violation type:\s*(.+)$} $text -> kind]} {
    incr violations
    dict incr kinds [string trim $kind]
  }
}
close $handle
puts $channel "detailed route: $violations violations [lsort -stride 2 $kinds]"
set handle [open [file join $reports drt_antennas.log]]
foreach text [split [read $handle] "\n"] {
  if {[regexp {violat|Antenna} $text]} {
    puts $channel "antenna: $text"
  }
}
close $handle
close $channel
