source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TOP_STAGE)
if {$stage eq "final"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  read_db $::env(RESULTS_DIR)/4_cts.odb
}
set ::clock_tree_built 1
source constraints/lda_top/func.sdc
if {$stage eq "final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set report [open [file join $::env(REPORTS_DIR) clock_$stage.txt] w]
proc line {text} {
  upvar #0 report channel
  puts $channel $text
  puts $text
}

# registers at the ports: those that capture a functional input or launch a functional output through logic
# alone, found on the netlist
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^(ig|eg|tod_ns|epoch_out|m_axis_|s_axil_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {!$input || [[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          }
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && ($input ? [$other isOutputSignal] : [$other isInputSignal])
              && [[$other getNet] getSigType] ni {POWER GROUND}} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}
set port_set [dict create]
foreach name [port_registers] {
  dict set port_set $name 1
}

set all [::clock_arrival::latencies [::clock_arrival::macros]]
set means [dict create]
line "clock arrival at the registers' clock pins, rising edge, midway between early and late (ps)"
line [format "%-6s %-5s %9s %8s %8s %8s %8s %10s %10s" clock corner registers min mean max skew port_regs port_dev]
foreach clock {clk aclk} {
  foreach corner $::env(CORNERS) {
    set times {}
    set port_times {}
    dict for {pin corners} [dict get $all $clock] {
      set time [sta::time_sta_ui [dict get $corners $corner]]
      lappend times $time
      if {[dict exists $port_set [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        lappend port_times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $corner $mean
    set deviation 0.0
    foreach time $port_times {
      set deviation [expr {max($deviation, abs($time - $mean))}]
    }
    line [format "%-6s %-5s %9d %8.1f %8.1f %8.1f %8.1f %10d %10.1f" $clock $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $port_times] $deviation]
  }
}
line ""
foreach corner $::env(CORNERS) {
  line [format "aclk mean minus clk mean, %s: %+.1f ps" $corner \
    [expr {[dict get $means aclk $corner] - [dict get $means clk $corner]}]]
}

# macro clock pins, with the latency inside a slice from its view of the same corner where its arcs include it
source flow/lda_top/slice_view.tcl
set view_latency [dict create]
foreach corner {slow fast} lib_file [list $::env(SLICE_LIB) $::env(SLICE_FAST_LIB)] {
  lassign [view_clock_pin $lib_file] latency included
  dict set view_latency $corner [expr {$included ? $latency : 0.0}]
}
line ""
set register_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ni [::clock_arrival::macros]} {
    set register_slew [expr {max($register_slew, [get_property $pin slew_max])}]
  }
}
line [format "worst clock pin slew of the registers, any corner: %.1f ps" $register_slew]
line ""
line "macro clock pins (ps): arrival, the latency that a slice view adds to its arcs, the sum against the registers'"
line "mean, and the pin's worst slew at any corner"
line [format "%-34s %-5s %9s %9s %9s %9s %9s" pin corner arrival latency registers offset slew]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set is_slice [expr {[[$inst getMaster] getName] eq "lda_slice"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach corner $::env(CORNERS) {
      set arrival [sta::time_sta_ui [dict get $arrivals clk $corner]]
      set latency [expr {$is_slice ? [dict get $view_latency $corner] : 0.0}]
      line [format "%-34s %-5s %9.1f %9.1f %9.1f %+9.1f %9.1f" $name $corner $arrival $latency \
        [expr {$arrival + $latency}] [expr {$arrival + $latency - [dict get $means clk $corner]}] \
        [get_property $pin slew_max]]
    }
  }
}

# tree size
set buffers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    dict incr buffers [[$inst getMaster] getName]
  }
}
line ""
line "clock buffers: [lsort -stride 2 $buffers]"
close $report
