set block [ord::get_db_block]

# fences
# they steered global placement. the tree and the repairs from here on put buffers beside their loads, which the
# legalizer would otherwise have to carry out of every fence, so the fences end here
set fences 0
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    odb::dbGroup_destroy $group
    incr fences
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 950 "clock tree: $fences placement fences removed"

# clock wires are estimated on M5, where the tree is routed, and not at the platform's average layer
set_wire_rc -clock -layer M5

# macro clock pins
# the tree builder would put the eight macros on a tree of their own, clocked apart from the registers that
# drive their addresses and take their read data, so their clock pins leave the clock net until the tree is built
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getName] ne "clk"} {
      utl::error FLW 951 "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is clocked by [$net getName], not by clk"
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if {[llength $::macro_clock_pins] != 16} {
  utl::error FLW 952 "clock tree: expected 16 macro clock pins on clk, found [llength $::macro_clock_pins]"
}
