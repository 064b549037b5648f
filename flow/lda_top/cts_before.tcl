# clock wires are estimated on M5, where the tree is routed, and not at the platform's average layer
set_wire_rc -clock -layer M5

# macro clock pins
# the tree builder would put the slices and the DMA buffer on a macro tree of their own, clocked apart from the
# registers, so their clock pins leave the clock nets here and join the register tree once it is built
set ::macro_clock_pins {}
set block [ord::get_db_block]
foreach port {clk aclk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $port]
      $iterm disconnect
    }
  }
}
foreach entry $::macro_clock_pins {
  utl::info FLW 960 "clock tree: [join $entry { }] leaves the clock net until the tree is built"
}
