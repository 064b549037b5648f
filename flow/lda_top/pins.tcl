set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# south edge order
set south {}
set order_file [open $::env(TOP_PIN_ORDER)]
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend south $line
  }
}
close $order_file

set west {aclk rst_n aresetn}
set north {clk}
set listed [concat $south $west $north]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    utl::error FLW 910 "port [$bterm getName] is in neither the south pin order nor the west or north pins"
  }
}
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 911 "pin order names $name, which lda_top does not have"
  }
}

# south edge: evenly spread, west to east, alternating M5 and M7 on their own tracks
set south_start [expr {[$die xMin] / double($dbu) + 2.0}]
set south_end [expr {[$die xMax] / double($dbu) - 2.0}]
set pitch [expr {($south_end - $south_start) / [llength $south]}]
set index 0
foreach name $south {
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  lassign [[$block findTrackGrid $tech_layer] getGridPatternX 0] origin count step
  set wanted [expr {($south_start + $pitch * ($index + 0.5)) * $dbu}]
  set x [expr {($origin + round(($wanted - $origin) / double($step)) * $step) / double($dbu)}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width 0.4] -force_to_die_boundary
  incr index
}

# west edge: clocks and resets at the middle of the south band, where the register block and synchronizers sit
set slice_height [expr {[[[ord::get_db] findMaster lda_slice] getHeight] / double($dbu)}]
set band_top [expr {[$core yMax] / double($dbu) - 2 * $slice_height - $::env(TOP_SLICE_CHANNEL)}]
set y [expr {([$core yMin] / double($dbu) + $band_top) / 2 + 3.0}]
foreach name $west {
  place_pin -pin_name $name -layer M6 -location [list 0 $y] -pin_size {0.4 0.032} -force_to_die_boundary
  set y [expr {$y - 2.0}]
}

# north edge: clk enters at the spine's centre, between the upper slices, so that the slices' feeds down the spine
# are short and the register tree, whose sinks lie mostly in the south band, is the later branch, as the slices'
# own tree latency asks
set tech_layer [[ord::get_db_tech] findLayer M7]
set width [expr {[$tech_layer getWidth] / double($dbu)}]
lassign [[$block findTrackGrid $tech_layer] getGridPatternX 0] origin count step
set wanted [expr {([$die xMin] + [$die xMax]) / 2.0}]
set x [expr {($origin + round(($wanted - $origin) / double($step)) * $step) / double($dbu)}]
place_pin -pin_name clk -layer M7 -location [list $x [expr {[$die yMax] / double($dbu)}]] -pin_size [list $width 0.4] \
  -force_to_die_boundary
