# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5, which are also the slice's supply pins for the top's via stacks
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macros
# the straps of the core grid cross the macros' M4 supply pins and join them there
define_pdn_grid -name macro -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 0.54 1.0 0.54} -default
add_pdn_connect -grid macro -layers {M4 M5}

# channel-edge straps
# the rows stop at each macro's halo, and where the nearest strap pair stands over the halo the rails at that
# channel edge are fed from one end only, over up to 4.8 um. a pair just inside each edge that faces a macro
# feeds every rail end there, unless a pair of the regular straps already stands over the rail ends
set block [ord::get_db_block]
set core_x [[$block getCoreArea] xMin]
set strap_width [ord::microns_to_dbu 0.12]
set strap_spacing [ord::microns_to_dbu 0.072]
set strap_pitch [ord::microns_to_dbu 5.4]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set inset [ord::microns_to_dbu 0.1]
set reach [ord::microns_to_dbu 0.6]
set row_reach [ord::microns_to_dbu 2.0]

# the offset of add_pdn_stripe places the first strap's centre
set first_pair [expr {$core_x + [ord::microns_to_dbu 0.3] - $strap_width / 2}]
proc regular_pair {x} {
  upvar first_pair first_pair strap_pitch strap_pitch
  return [expr {$first_pair + int(floor(double($x - $first_pair) / $strap_pitch)) * $strap_pitch}]
}

# rail ends, with the direction in which the rails run from them
set rail_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] - $row_reach || [$row_box yMin] >= [$box yMax] + $row_reach} {
      continue
    }
    if {[$row_box xMin] > [$box xMax] && [$row_box xMin] - [$box xMax] <= $row_reach} {
      dict set rail_ends [$row_box xMin] 1
    } elseif {[$row_box xMax] < [$box xMin] && [$box xMin] - [$row_box xMax] <= $row_reach} {
      dict set rail_ends [$row_box xMax] -1
    }
  }
}

# a strap at the very end of a rail gets no via, so the straps keep the inset from the rail ends. a new pair that
# meets a regular pair steps past it. pdngen silently dropped a new strap 0.072 or 0.144 um from a regular one of the
# other net, and kept it at 0.148 um
set step [ord::microns_to_dbu 0.15]
dict for {rail_end direction} $rail_ends {
  if {$direction > 0} {
    set x [expr {$rail_end + $inset}]
    set fed [expr {[regular_pair [expr {$x + $strap_pitch - 1}]] + $pair_width - $strap_width / 2 - $rail_end}]
  } else {
    set x [expr {$rail_end - $inset - $pair_width}]
    set fed [expr {$rail_end - [regular_pair $x] - $strap_width / 2}]
  }
  if {$fed <= $reach} {
    continue
  }
  set pair [regular_pair $x]
  foreach blocking [list $pair [expr {$pair + $strap_pitch}]] {
    if {$x < $blocking + $pair_width + $step && $x + $pair_width + $step > $blocking} {
      set x [expr {$direction > 0 ? $blocking + $pair_width + $step : $blocking - $step - $pair_width}]
    }
  }
  set far [expr {$direction > 0 ? $x + $pair_width - $strap_width / 2 - $rail_end : $rail_end - $x - $strap_width / 2}]
  if {$far > $reach} {
    utl::error FLW 918 [format "power grid: no room for a strap pair within %.2f um of the rail ends at %.3f um" \
      [ord::dbu_to_microns $reach] [ord::dbu_to_microns $rail_end]]
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 -extend_to_boundary \
    -offset [ord::dbu_to_microns [expr {$x + $strap_width / 2 - $core_x}]]
  utl::info FLW 919 [format "power grid: strap pair at %.3f to %.3f um for the rails ending at %.3f um, fed from %.2f um before" \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$x + $pair_width}]] [ord::dbu_to_microns $rail_end] \
    [ord::dbu_to_microns $fed]]
}
