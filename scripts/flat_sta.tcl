set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $out
set result [open $out/result.txt w]
proc record {key value} {
  puts $::result "$key $value"
  flush $::result
}

# libraries of the corner
# the kit's own Liberty warns about timing groups on output pins (1212), and black boxes (198) are counted below
suppress_msg 1212 198
set process [dict get {slow SS fast FF} $corner]
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# the releases that the platform reads
foreach flavor {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $library/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_$release
  }
}
# the macro has only a typical view, which both corners read with the SDC's 10% derate
read_liberty $library/fakeregfile_128x64.lib

# netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design lda_top

# every cell with a timing view, except taps, fillers and decaps
set unlinked {}
set leaves 0
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set inst [$instances next]
  incr leaves
  set name [get_name [$inst cell]]
  if {[$inst liberty_cell] eq "NULL" && ![string match {TAPCELL*} $name] && ![string match {FILLER*} $name]
      && ![string match {DECAP*} $name]} {
    lappend unlinked "[get_full_name $inst] ($name)"
  }
}
$instances finish
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {[llength $cell] != 1 || [get_property $cell is_hierarchical] ne "1"} {
    lappend unlinked "$slice is not a linked lda_slice"
  }
}
record leaf_instances $leaves
record unlinked [llength $unlinked]
if {[llength $unlinked]} {
  puts "flat_sta: cells without a timing view: [lrange $unlinked 0 9]"
  record unlinked_names [list [lrange $unlinked 0 9]]
}

# parasitics, the top's and each slice's under its instance
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
  record parasitics $::env(FLAT_PARASITICS)
} else {
  record parasitics none
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set channel [open $out/annotation.txt]
set annotation [read $channel]
close $channel
# a driver without loads, such as an unread input port, needs no parasitics
set unannotated 0
set partial 0
regexp {Found \d+ unannotated drivers.\n(.*?)Found (\d+) partially} $annotation -> listed partial
foreach name [regexp -all -inline -line {^ \S+$} $listed] {
  set name [string trim $name]
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $name]]]
  }
  # the tree's dummy loads drive no net
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  if {[llength $net]} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        incr loads
      }
    }
  }
  if {$loads || ![llength $net]} {
    incr unannotated
  }
}
record unannotated_drivers $unannotated
record partially_annotated_drivers $partial

# the gates are open in shift, since test_mode holds their SE pins high. OpenSTA passes no clock through an ICG whose
# SE is held at 1, nor through one whose ENA is held at 0, which would leave every register behind a gate untimed.
# each gate that test_mode reaches therefore loses its ENA and SE connections before the SDC is read, so that it
# passes the clock. made after the SDC is read, the same edit left most gates without a clock edge.
if {$mode eq "shift"} {
  set reached {}
  foreach cell [get_fanout -from [get_ports test_mode] -flat -only_cells] {
    dict set reached [get_full_name $cell] 1
  }
  set opened 0
  set closed 0
  foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    if {![dict exists $reached [get_full_name $gate]]} {
      incr closed
      continue
    }
    foreach name {ENA SE} {
      set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
      disconnect_pin [get_nets -of_objects $pin] $pin
      set loose([get_full_name $pin]) 1
    }
    incr opened
  }
  record gates_opened $opened
  record gates_closed $closed
}

# constraints
# the flow's SDC leaves clocks ideal, and the layout after the tree is timed with propagated clocks
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
source constraints/lda_top/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the slices' own modes must follow from the top's case analysis
set expected [dict get {func {scan_en 0 test_mode 0 bist_en 0} bist {scan_en 0 test_mode 0 bist_en 1}
  shift {scan_en 1 bist_en 0}} $mode]
set wrong {}
foreach slice $slices {
  dict for {port value} $expected {
    set loads 0
    foreach pin [get_pins -of_objects [get_nets $slice/$port]] {
      if {![get_property $pin is_hierarchical]} {
        incr loads
        set found [sta::pin_sim_logic_value $pin]
        if {$found ne $value} {
          lappend wrong "[get_full_name $pin]=$found"
        }
      }
    }
    if {!$loads} {
      lappend wrong "$slice/$port has no load"
    }
  }
}
record slice_modes [expr {[llength $wrong] ? [join $wrong ,] : "ok"}]

record clocks $::env(FLAT_CLOCKS)
foreach {key pin} [array get ::clock_arrival::chosen] {
  record reference_pin "[lindex [split $key ,] 0] [get_full_name $pin]"
}

# every endpoint timed
# an asynchronous input bounded by set_max_delay counts as timed, as it does at sign-off
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt
set channel [open $out/unconstrained.txt]
set listed [regexp -all -inline -line {^\s+\S+$} [read $channel]]
close $channel
set unconstrained {}
foreach name $listed {
  set name [string trim $name]
  if {[info exists loose($name)]} {
    continue
  }
  set escaped [string map {[ \\[ ] \\]} $name]
  set endpoint [get_pins -quiet $escaped]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $name]
  }
  set bounded 0
  if {[llength $endpoint]} {
    foreach end [find_timing_paths -to $endpoint -path_delay max] {
      if {[$end is_path_delay] && ![$end is_unconstrained]} {
        set bounded 1
      }
    }
  }
  if {!$bounded} {
    lappend unconstrained $name
  }
}
# ports apart, since the locked budgets leave some outputs without a delay in some modes
set ports {}
set pins {}
foreach name $unconstrained {
  if {[string first / $name] < 0} {
    lappend ports $name
  } else {
    lappend pins $name
  }
}
record unconstrained_endpoints [llength $pins]
record unconstrained_ports [llength $ports]
if {[llength $pins]} {
  record unconstrained_names [list [lrange $pins 0 5]]
}
if {[llength $ports]} {
  record unconstrained_port_names [list [lrange [lsort -dictionary $ports] 0 5]]
}
check_setup -verbose -no_clock -loops -generated_clocks > $out/check_setup.txt
set channel [open $out/check_setup.txt]
set problems [regexp -all -line {^\s+\S+} [read $channel]]
close $channel
record setup_problems $problems

# slack
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  record ${name}_wns [format %.1f [sta::time_sta_ui $worst]]
  record ${name}_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  record ${name}_violations [llength $ends]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    record ${name}_worst_path "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
}

# worst paths
set report $out/timing.txt
sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
record done 1
close $result
