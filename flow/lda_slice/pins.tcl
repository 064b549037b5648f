set block [ord::get_db_block]
set die [$block getDieArea]
set die_east [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die dy]]

set order_file [open $::env(SLICE_PIN_ORDER)]
set pins {}
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend pins $line
  }
}
close $order_file

# the order file must name every signal port once
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing {}
foreach port $ports {
  if {$port ni $pins} {
    lappend missing $port
  }
}
set unknown {}
foreach pin $pins {
  if {$pin ni $ports} {
    lappend unknown $pin
  }
}
if {[llength $missing] || [llength $unknown] || [llength [lsort -unique $pins]] != [llength $pins]} {
  utl::error FLW 920 "pins: order file misses {$missing}, names unknown {$unknown}, or repeats a pin"
}

# digests and records stand densely level with the corridor, the slower controls above and below.
# place_pin takes M2 pins only on the first of the M2 track patterns, one in each 0.27 um row, so a row
# holds one M2 pin and, in the dense middle, two M4 pins on their own tracks.
set middle_first -1
set middle_last -1
set index 0
foreach pin $pins {
  if {[regexp {^(ig|eg|rec)_} $pin]} {
    if {$middle_first < 0} {
      set middle_first $index
    }
    set middle_last $index
  }
  incr index
}

set row_height 0.27
set m2_offset 0.045
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_offset m4_count m4_pitch
set m4_offset [ord::dbu_to_microns $m4_offset]
set m4_pitch [ord::dbu_to_microns $m4_pitch]
proc m4_track {y offset pitch} {
  return [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
}

set corridor_centre [expr {($corridor_low + $corridor_high) / 2}]
set middle_rows [expr {int(ceil(($middle_last - $middle_first + 1) / 3.0))}]
set top_row [expr {int(round($corridor_centre / $row_height)) + $middle_rows / 2}]
set bottom_row [expr {$top_row - $middle_rows + 1}]

set slots {}
for {set row [expr {$top_row + $middle_first}]} {$row > $top_row} {incr row -1} {
  set base [expr {$row * $row_height}]
  lappend slots [expr {$row % 2 ? "M4" : "M2"}] [expr {$row % 2 ? [m4_track [expr {$base + 0.135}] $m4_offset $m4_pitch] : $base + $m2_offset}]
}
for {set row $top_row} {$row >= $bottom_row} {incr row -1} {
  set base [expr {$row * $row_height}]
  lappend slots M4 [m4_track [expr {$base + 0.225}] $m4_offset $m4_pitch]
  lappend slots M4 [m4_track [expr {$base + 0.135}] $m4_offset $m4_pitch]
  lappend slots M2 [expr {$base + $m2_offset}]
}
set slots [lrange $slots 0 [expr {2 * ($middle_last + 1) - 1}]]
for {set row [expr {$bottom_row - 1}]} {[llength $slots] < 2 * [llength $pins]} {incr row -1} {
  set base [expr {$row * $row_height}]
  lappend slots [expr {$row % 2 ? "M4" : "M2"}] [expr {$row % 2 ? [m4_track [expr {$base + 0.135}] $m4_offset $m4_pitch] : $base + $m2_offset}]
}

foreach pin $pins {layer y} $slots {
  if {$y < 0.5 || $y > $die_height - 0.5} {
    utl::error FLW 921 "pins: $pin falls off the east edge at y = $y"
  }
  set size [expr {$layer eq "M4" ? {0.2 0.024} : {0.2 0.018}}]
  place_pin -pin_name $pin -layer $layer -location [list [expr {$die_east - 0.1}] $y] -pin_size $size -force_to_die_boundary
}
utl::info FLW 922 "pins: [llength $pins] pins on the east edge, the middle in rows $bottom_row to $top_row"
