# one driver for each slice on the test controls
# the two ports are the only nets into several slices, so each slice gets a buffer of its own at its pin and the
# top's tree of the net ends at four buffer inputs
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set slice [$iterm getInst]
    if {[[$slice getMaster] getName] ne "lda_slice"} {
      continue
    }
    set name [string map {[ _ ] _} slicein_[$slice getName]_$port]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] $name]
    set slice_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $slice_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $slice_net
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x + ([$slice getOrient] eq "R0" ? 2 : -3) * $dbu}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 930 "place: $name drives [$slice getName]/$port"
  }
}

# the timing-driven placer's buffering stops on the scan enable's 6,000 loads (RSZ-2008 "wire step options
# empty"), so the net is held out of it and buffered by repair_design after global placement
set_dont_touch [get_nets scan_en]
