set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP_MODULE)
set slice_module $::env(FLAT_SLICE_MODULE)
set expected_slices $::env(FLAT_SLICES)
set reports $::env(FLAT_REPORTS)
set failures 0

proc fail {check message} {
  puts "flat FAIL $check: $message"
  incr ::failures
}

proc finish {} {
  puts "flat done $::failures"
  exit
}

# LIBRARIES
# Both levels share one set of kit libraries. The slice's abstract Liberty is not read, so that
# every slice instance links to its netlist.
sta::suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $::env(FLAT_SEQ_LIBRARIES)/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib

# NETLISTS
set started [clock seconds]
if {$expected_slices > 0} {
  read_verilog $::env(FLAT_SLICE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design -no_black_boxes $top} message] || ![sta::network_is_linked]} {
  fail link "$top does not link, see the warnings above"
  finish
}

# Every leaf instance needs a Liberty cell, and every slice instance its netlist
set slices {}
set leaves 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    if {[get_property $inst ref_name] eq $slice_module} {
      lappend slices [get_full_name $inst]
    }
    continue
  }
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    fail link "[get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
  }
}
foreach inst [get_cells * -filter "ref_name == $slice_module"] {
  if {![get_property $inst is_hierarchical]} {
    fail link "[get_full_name $inst] is not linked to the $slice_module netlist"
  }
}
set slices [lsort $slices]
puts "flat figure leaf_instances $leaves"
puts "flat figure slice_instances [llength $slices]"
if {[llength $slices] != $expected_slices} {
  fail link "[llength $slices] instances of $slice_module, not $expected_slices"
}

# PARASITICS
# The top's SPEF goes first. Each slice's SPEF then joins its port nets to the top's networks,
# which a later top SPEF would replace.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
puts "flat figure load_seconds [expr {[clock seconds] - $started}]"

# Drivers without a load, such as the clock tree's dummy loads, need no parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set floating 0
set counted 0
foreach line [split [string trim $annotation] "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    incr counted $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && [info exists section]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [get_ports $name]
    }
    set loads [get_fanout -from $pin -levels 1 -flat]
    if {$section eq "unannotated" && [llength $loads] <= 1} {
      incr floating
    } else {
      lappend missing "$section $name"
    }
  } else {
    fail parasitics "unparsed annotation line '$line'"
  }
}
puts "flat figure unannotated_drivers $counted"
puts "flat figure floating_drivers $floating"
if {[llength $missing]} {
  fail parasitics "[llength $missing] loaded drivers lack parasitics, first [lrange $missing 0 4]"
}

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAM has only a typical view, so its delays carry twice the margin, as in the slice's SDC.
# The top's SDC does not reach into the slices, so the derate is set again here.
if {[llength [get_lib_cells -quiet */fakeram_256x64]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}

# SLACK
set started [clock seconds]
puts "flat figure setup_wns_ps [worst_slack -max]"
puts "flat figure setup_tns_ps [total_negative_slack -max]"
puts "flat figure hold_wns_ps [worst_slack -min]"
puts "flat figure hold_tns_ps [total_negative_slack -min]"
puts "flat figure timing_seconds [expr {[clock seconds] - $started}]"

# WORST PATHS
proc level {pin} {
  set name [get_full_name $pin]
  foreach slice $::slices {
    if {[string first $slice/ $name] == 0} {
      return $slice
    }
  }
  return top
}

set stem $reports/${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${stem}_hold.rpt
foreach {check side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts "flat path $check [get_property $path slack] [get_full_name $start] [get_full_name $end] [level $start] [level $end]"
  }
}

# SLICE BOUNDARIES
# The worst path into and out of each slice, through its pins but the clock
set started [clock seconds]
foreach slice $slices {
  foreach {direction pin_direction} {in input out output} {
    set pins [get_pins $slice/* -filter "direction == $pin_direction && name != $::env(FLAT_SLICE_CLOCK)"]
    foreach {check side} {setup max hold min} {
      set path [lindex [find_timing_paths -through $pins -path_delay $side -sort_by_slack] 0]
      if {$path eq ""} {
        fail crossings "no timed $check path goes $direction of $slice"
        continue
      }
      puts "flat crossing $check $slice $direction [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
  }
}
puts "flat figure crossing_seconds [expr {[clock seconds] - $started}]"
if {[llength $slices]} {
  set pins [get_pins [lindex $slices 0]/* -filter "name != $::env(FLAT_SLICE_CLOCK)"]
  report_checks -path_delay max -through $pins -format full_clock_expanded > ${stem}_crossing_setup.rpt
  report_checks -path_delay min -through $pins -format full_clock_expanded > ${stem}_crossing_hold.rpt
}

# CLOCK ARRIVALS
# Late arrivals at the slow corner and early ones at the fast corner, derates included, from
# the top's clock port to every flop and SRAM clock pin of both levels. Clock gates are no sinks.
set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks $::env(FLAT_CLOCK)]] {
  set master [get_property [$pin instance] ref_name]
  if {$master eq "fakeram_256x64"} {
    set kind sram
  } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
    set kind flop
  } else {
    continue
  }
  dict lappend arrivals [level $pin] $kind [get_property $pin $property]
}
dict for {place times} $arrivals {
  foreach {kind time} $times {
    dict lappend groups $place,$kind $time
  }
}
if {![info exists groups]} {
  fail clocks "no flop or SRAM clock pin is reached by $::env(FLAT_CLOCK)"
  finish
}
set everything {}
dict for {group times} $groups {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts "flat clock $group [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]"
  lappend everything {*}$times
}
puts "flat clock all [llength $everything] [tcl::mathfunc::min {*}$everything] [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}] [tcl::mathfunc::max {*}$everything]"

finish
