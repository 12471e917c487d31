# FORMAL COMPARISON OF CONES, FOR THE YIELD ECO
# Sourced by eco_yield.tcl, after its netlist reader. Random patterns cannot tell apart nets that are
# 1 only on rare states, such as a last-word flag, so the ECO decides by proof which endpoints change
# function, which base nets it may reuse, and whether its edited database has the revision's
# function. Each question is a list of pairs of nets, one from each of two netlists read by
# read_netlist or read_database. Both cones are cut at boundary cells (flops, latches, clock gates,
# macros) and ports, written as BLIF with the same inputs, and given to ABC's combinational
# equivalence check, one SAT problem per output (&cec -n). A pair that ABC leaves undecided ends
# the run: an undecided proof is never taken as equal or as different.

set formal_dir [file join $::env(RESULTS_DIR) formal]
file mkdir $formal_dir
set formal_count 0
set formal_override {}
set formal_conflicts 200000
array set formal_leaf_id {}

# Truth table of a cell output as BLIF rows, from its Liberty function
proc formal_rows {cell pin} {
  if {[info exists ::formal_rows_cache($cell,$pin)]} {
    return $::formal_rows_cache($cell,$pin)
  }
  lassign [cell_evaluator $cell $pin] evaluator inputs
  set count [llength $inputs]
  if {$count > 10} {
    utl::error FLW 940 "$cell/$pin has $count inputs; truth tables stop at 10"
  }
  set size [expr {1 << $count}]
  set arguments {}
  for {set index 0} {$index < $count} {incr index} {
    set value 0
    for {set row 0} {$row < $size} {incr row} {
      if {($row >> $index) & 1} {
        set value [expr {$value | (1 << $row)}]
      }
    }
    # the evaluators work on ::width bits; repeat the pattern over them
    set pattern 0
    for {set offset 0} {$offset < $::width} {incr offset $size} {
      set pattern [expr {$pattern | ($value << $offset)}]
    }
    lappend arguments $pattern
  }
  set result [$evaluator {*}$arguments]
  set on {}
  set off {}
  for {set row 0} {$row < $size} {incr row} {
    set text ""
    for {set index 0} {$index < $count} {incr index} {
      append text [expr {($row >> $index) & 1}]
    }
    if {($result >> $row) & 1} {
      lappend on "$text 1"
    } else {
      lappend off "$text 0"
    }
  }
  # the smaller cover; an empty ON cover is the constant 0
  if {[llength $on] == 0} {
    set rows {}
  } elseif {[llength $off] == 0} {
    set rows [list [expr {$count ? "[string repeat - $count] 1" : "1"}]]
  } elseif {[llength $off] < [llength $on]} {
    set rows $off
  } else {
    set rows $on
  }
  set ::formal_rows_cache($cell,$pin) [list $inputs $rows]
  return $::formal_rows_cache($cell,$pin)
}

proc formal_leaf {key} {
  if {![info exists ::formal_leaf_id($key)]} {
    set ::formal_leaf_id($key) "l[array size ::formal_leaf_id]"
  }
  return $::formal_leaf_id($key)
}

# BLIF lines of the cones of nets in a netlist; returns the node of each net, and leaves the lines
# in ::formal_lines and the inputs that the cones read in ::formal_used
proc formal_cones {prefix nets side} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_driver driver
  array unset node
  set nodes {}
  foreach start $nets {
    set stack [list $start]
    while {[llength $stack]} {
      set net [lindex $stack end]
      if {[info exists node($net)]} {
        set stack [lrange $stack 0 end-1]
        continue
      }
      if {[dict exists $::formal_override $prefix,$net]} {
        # a patched net: the cone of its revision net, in the other netlist
        lassign [dict get $::formal_override $prefix,$net] other_prefix other_net
        set node($net) [lindex [formal_cones $other_prefix [list $other_net] ${side}p] 0]
        set stack [lrange $stack 0 end-1]
        continue
      }
      set key [net_key $prefix $net]
      switch [lindex $key 0] {
        constant {
          set node($net) "c[lindex $key 1]"
        }
        port - register {
          set node($net) [formal_leaf $key]
          dict set ::formal_used $node($net) 1
        }
        same {
          set input [lindex $key 1]
          if {![info exists node($input)]} {
            lappend stack $input
            continue
          }
          set node($net) $node($input)
        }
        gate {
          lassign $key - inst pin
          lassign [formal_rows $master($inst) $pin] inputs rows
          set missing 0
          set arguments {}
          foreach input $inputs {
            if {![dict exists $pins($inst) $input]} {
              utl::error FLW 941 "$inst ($master($inst)) has no net on $input"
            }
            set input_net [dict get $pins($inst) $input]
            if {[info exists node($input_net)]} {
              lappend arguments $node($input_net)
            } else {
              lappend stack $input_net
              incr missing
            }
          }
          if {$missing} {
            continue
          }
          set name "${side}[incr ::formal_node_count]"
          lappend ::formal_lines ".names [join $arguments] $name" {*}$rows
          set node($net) $name
        }
      }
      set stack [lrange $stack 0 end-1]
    }
    lappend nodes $node($start)
  }
  return $nodes
}

proc formal_write {file inputs nodes} {
  set channel [open $file w]
  puts $channel ".model cone"
  puts $channel ".inputs [join $inputs]"
  set outputs {}
  for {set index 0} {$index < [llength $nodes]} {incr index} {
    lappend outputs "o$index"
  }
  puts $channel ".outputs [join $outputs]"
  puts $channel ".names c0"
  puts $channel ".names c1\n1"
  puts $channel [join $::formal_lines \n]
  # Each output is its net XOR (z0 AND z1), on inputs that both files share. ABC stops at the first
  # output that is trivially different (an input against a constant) and then reports no other;
  # with the gate in front no output is an input or a constant, and the pairs keep their relation.
  puts $channel ".names z0 z1 zz\n11 1"
  for {set index 0} {$index < [llength $nodes]} {incr index} {
    puts $channel ".names [lindex $nodes $index] zz o$index\n10 1\n01 1"
  }
  puts $channel ".end"
  close $channel
}

# Pairs: list of {net_a net_b}. Returns the indexes of the pairs whose functions differ. ABC stops
# at the first pair that is trivially different (one net the other's complement, or an input
# against a constant) and reports no other, so such a pair is taken as different and the rest are
# given to ABC again.
proc formal_compare {prefix_a prefix_b pairs label {keep 1}} {
  set indexes {}
  for {set index 0} {$index < [llength $pairs]} {incr index} {
    lappend indexes $index
  }
  set differ {}
  while {[llength $indexes]} {
    set result [formal_compare_once $prefix_a $prefix_b [lmap index $indexes {lindex $pairs $index}] $label $keep]
    lassign $result found trivial
    foreach position $found {
      lappend differ [lindex $indexes $position]
    }
    if {$trivial eq ""} {
      break
    }
    lappend differ [lindex $indexes $trivial]
    set indexes [lreplace $indexes $trivial $trivial]
  }
  return [lsort -integer -unique $differ]
}

proc formal_compare_once {prefix_a prefix_b pairs label keep} {
  if {[llength $pairs] == 0} {
    return {{} {}}
  }
  set name [format "%02d_%s" [incr ::formal_count] $label]
  set ::formal_used {}
  set ::formal_lines {}
  set ::formal_node_count 0
  set nodes_a [formal_cones $prefix_a [lmap pair $pairs {lindex $pair 0}] a]
  set lines_a $::formal_lines
  set ::formal_lines {}
  set nodes_b [formal_cones $prefix_b [lmap pair $pairs {lindex $pair 1}] b]
  set lines_b $::formal_lines
  set inputs [concat z0 z1 [lsort -dictionary [dict keys $::formal_used]]]
  set file_a [file join $::formal_dir $name.a.blif]
  set file_b [file join $::formal_dir $name.b.blif]
  set ::formal_lines $lines_a
  formal_write $file_a $inputs $nodes_a
  set ::formal_lines $lines_b
  formal_write $file_b $inputs $nodes_b
  set ::formal_lines {}
  # the pairs and the inputs by name, for reading a result
  set map [open [file join $::formal_dir $name.map] w]
  set index 0
  foreach pair $pairs {
    puts $map "o$index [join $pair { }]"
    incr index
  }
  foreach {key id} [array get ::formal_leaf_id] {
    if {[dict exists $::formal_used $id]} {
      puts $map "$id $key"
    }
  }
  close $map
  set aig_a [file join $::formal_dir $name.a.aig]
  set aig_b [file join $::formal_dir $name.b.aig]
  set script "read_blif $file_a; strash; write_aiger $aig_a; read_blif $file_b; strash; write_aiger $aig_b;\
    &r $aig_a; &cec -n -C $::formal_conflicts $aig_b"
  if {[catch {exec yosys-abc -c $script 2>@1} text]} {
    utl::error FLW 942 "ABC failed on $name: [string range $text 0 2000]"
  }
  set log [open [file join $::formal_dir $name.log] w]
  puts $log $text
  close $log
  set differ [lsort -integer -unique [lmap {- index} [regexp -all -inline {Output (\d+) is SAT} $text] {set index}]]
  set total [llength $pairs]
  if {[regexp {Output (\d+) trivially differs} $text -> trivial]} {
    if {!$keep} {
      file delete $file_a $file_b $aig_a $aig_b
    }
    utl::info FLW 928 "Formal $name: pair $trivial of $total is trivially different; the others go again."
    return [list {} $trivial]
  } elseif {[regexp {UNSAT =\s*(\d+)\.\s*SAT =\s*(\d+)\.\s*UNDEC =\s*(\d+)\.} $text -> unsat sat undecided]} {
    if {$undecided > 0} {
      utl::error FLW 943 "$name: ABC left $undecided of $total pairs undecided at $::formal_conflicts conflicts"
    }
    if {$sat != [llength $differ] || $unsat + $sat != $total} {
      utl::error FLW 944 "$name: ABC's counts ($unsat equal, $sat different) do not match $total pairs and\
        [llength $differ] listed outputs"
    }
  } elseif {[regexp {Networks are equivalent} $text] && [llength $differ] == 0} {
    # every pair was proved equal without a per-output report
  } else {
    utl::error FLW 945 "$name: no result line from ABC: [string range $text 0 2000]"
  }
  if {!$keep} {
    file delete $file_a $file_b $aig_a $aig_b
  }
  utl::info FLW 946 "Formal $name: $total pairs, [llength $differ] differ ([llength $inputs] inputs)."
  return [list $differ {}]
}

# The edited database as a netlist, in the arrays of read_netlist
proc read_database {prefix} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_driver driver ${prefix}_loads loads \
    ${prefix}_inputs inputs ${prefix}_outputs outputs ${prefix}_port_net port_net
  foreach name {master pins driver loads port_net} {
    array unset $name
  }
  set inputs {}
  set outputs {}
  foreach inst [$::block getInsts] {
    set cell [[$inst getMaster] getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set connections [[$iterm getMTerm] getName] [netlist_name [$net getName]]
    }
    if {[dict size $connections] == 0} {
      continue
    }
    set name [netlist_name [$inst getName]]
    cell_kind $cell
    set master($name) $cell
    set pins($name) $connections
    dict for {pin net} $connections {
      if {$::direction($cell,$pin) eq "OUTPUT"} {
        set driver($net) [list $name $pin]
      } else {
        lappend loads($net) [list $name $pin]
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set port [netlist_name [$bterm getName]]
    set net_name [netlist_name [$net getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs $port
      set port_net($net_name) $port
    } else {
      lappend outputs $port
      set port_net(out,$port) $net_name
      lappend loads($net_name) [list PORT $port]
    }
  }
  utl::info FLW 947 "Database netlist: [array size master] cells."
}
