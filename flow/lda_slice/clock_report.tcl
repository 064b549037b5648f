source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
load_design $stage.odb $stage.sdc
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
  set parasitics "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# arrivals are kept only once the timer has searched
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# rising clock edge at a register's clock pin, earliest and latest, in ps
proc clock_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName /]]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set time [sta::time_sta_ui [[$paths next] arrival]]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
        set found $time
      }
    }
    $paths finish
    if {$found eq ""} {
      utl::error FLW 970 "clock report: no clock arrives at [$iterm getName /]"
    }
    lappend times $found
  }
  return $times
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]}]
}

# registers reached from an input port, or reaching an output port, through logic alone
proc port_registers {bterm} {
  set found {}
  set seen [dict create]
  set queue [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# every register
set arrivals [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set arrivals [$inst getName] [clock_arrival [$inst findITerm CLK]]
  }
}
set lates {}
set earlies {}
dict for {name times} $arrivals {
  lappend earlies [lindex $times 0]
  lappend lates [lindex $times 1]
}
set count [llength $lates]
set mean [expr {[tcl::mathop::+ {*}$lates] / $count}]

set out [file normalize $::env(WORK_HOME)/reports]
set report [open $out/clock_$::env(VIEW).txt w]
puts $report "clock clk at the $::env(VIEW) corner, $stage, parasitics $parasitics, rising edge in ps"
puts $report ""
puts $report [format "registers %d, insertion delay earliest %.1f, latest %.1f, mean of latest %.1f, skew %.1f" \
  $count [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] $mean \
  [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]

# macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {wclk rclk} {
      lassign [clock_arrival [$inst findITerm $pin]] early late
      puts $report [format "macro %s/%s at %.1f, %+.1f from the mean" [$inst getName] $pin $late [expr {$late - $mean}]]
    }
  }
}

# port registers
# ports that every mode holds by case analysis have no timed path and are left out
puts $report ""
puts $report [format "%-12s %9s %9s %9s %12s" "ports" "registers" "earliest" "latest" "from mean"]
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk scan_en test_mode bist_en}} {
    continue
  }
  regsub {\[.*} $name {} group
  foreach register [port_registers $bterm] {
    dict set groups $group $register 1
  }
}
set port_lates {}
dict for {group registers} $groups {
  set times {}
  foreach register [dict keys $registers] {
    lappend times [lindex [dict get $arrivals $register] 1]
  }
  lappend port_lates {*}$times
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%-12s %9d %9.1f %9.1f %+6.1f %+5.1f" $group [llength $times] $low $high \
    [expr {$low - $mean}] [expr {$high - $mean}]]
}
set low [tcl::mathfunc::min {*}$port_lates]
set high [tcl::mathfunc::max {*}$port_lates]
puts $report [format "%-12s %9d %9.1f %9.1f %+6.1f %+5.1f" "all ports" [llength $port_lates] $low $high \
  [expr {$low - $mean}] [expr {$high - $mean}]]
close $report

report_clock_skew -setup -digits 1 >> $out/clock_$::env(VIEW).txt
report_clock_skew -hold -digits 1 >> $out/clock_$::env(VIEW).txt
