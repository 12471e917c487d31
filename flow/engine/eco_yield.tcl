source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ENGINE_LIB_DIR)/scan.tcl
read_db $::env(ENGINE_YIELD_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PLATFORM_DIR)/fastroute.tcl
# Wires are estimated before the SDC is read: the port budgets take the register nearest the mean
# clock arrival as it stands then, and without wires that register was about 20 ps early.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

# NAMES
# The netlists give names as Verilog has them, and the database escapes their brackets.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc netlist_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}
proc register_name {name} {
  return [regsub {\$_[A-Z0-9_]+_$} $name {}]
}
proc cell_function {master} {
  if {[regexp {^(.*?)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> function]} {
    return $function
  }
  return $master
}

# Boundary cells end a cone: flops, latches, clock gates and macros. Tie cells are constants.
proc cell_kind {master_name} {
  if {[info exists ::kind($master_name)]} {
    return $::kind($master_name)
  }
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "netlist cell $master_name is not in the database's libraries"
  }
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master_name]} {
    set kind boundary
  } elseif {[string match TIEHI* $master_name]} {
    set kind one
  } elseif {[string match TIELO* $master_name]} {
    set kind zero
  } elseif {[cell_function $master_name] eq "BUF"} {
    set kind buffer
  } else {
    set kind gate
  }
  foreach mterm [$master getMTerms] {
    set ::direction($master_name,[$mterm getName]) [$mterm getIoType]
  }
  set ::kind($master_name) $kind
  return $kind
}

# NETLIST READER
# Reads a flat Yosys netlist into arrays named after prefix: master and pins of each instance,
# driver and loads of each net, and the ports.
proc read_netlist {file prefix} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_driver driver ${prefix}_loads loads \
    ${prefix}_inputs inputs ${prefix}_outputs outputs
  set inputs {}
  set outputs {}
  set channel [open $file]
  set inst ""
  while {[gets $channel line] >= 0} {
    if {$inst ne ""} {
      if {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin expression]} {
        set expression [string trim $expression]
        if {$expression eq ""} {
          continue
        }
        if {[string index $expression 0] eq "\{" || [regexp {^[^\\].*\[\d+:\d+\]$} $expression]} {
          set bits {}
          foreach bit [split [string trim $expression "{} "] ,] {
            set bit [string trimleft [string trim $bit] \\]
            if {[regexp {^(.*)\[(\d+):(\d+)\]$} $bit -> vector high low]} {
              for {set index $high} {$index >= $low} {incr index -1} {
                lappend bits "$vector\[$index\]"
              }
            } else {
              lappend bits $bit
            }
          }
          set width [llength $bits]
          for {set index 0} {$index < $width} {incr index} {
            dict set pins($inst) "$pin\[[expr {$width - 1 - $index}]\]" [lindex $bits $index]
          }
        } else {
          dict set pins($inst) $pin [string trimleft $expression \\]
        }
      } elseif {[regexp {^\s*\);} $line]} {
        set inst ""
      }
      continue
    }
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range high low port]} {
      if {$range eq ""} {
        lappend ${direction}s $port
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ${direction}s "$port\[$bit\]"
        }
      }
    } elseif {[regexp {^\s*assign\s} $line]} {
      utl::error FLW 971 "$file has assign statements, which the reader does not take"
    } elseif {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s+\($} $line -> cell name]} {
      if {$cell ni {module wire reg}} {
        set inst [string trimleft $name \\]
        if {[info exists ::instance_map($prefix)] && [dict exists $::instance_map($prefix) $inst]} {
          set inst [dict get $::instance_map($prefix) $inst]
        }
        set master($inst) $cell
        set pins($inst) {}
      }
    }
  }
  close $channel

  foreach inst [array names master] {
    set cell $master($inst)
    cell_kind $cell
    dict for {pin net} $pins($inst) {
      if {![info exists ::direction($cell,$pin)]} {
        utl::error FLW 972 "$cell has no pin $pin ($inst)"
      }
      if {$::direction($cell,$pin) eq "OUTPUT"} {
        set driver($net) [list $inst $pin]
      } else {
        lappend loads($net) [list $inst $pin]
      }
    }
  }
  foreach port $outputs {
    lappend loads($port) [list PORT $port]
  }
  utl::info FLW 973 "$file: [array size master] cells."
}

# Synthesis names the kit's clock gates and a few flops anew in each run. A gate is known by the
# first register that it clocks. Such a flop is known by the named registers that it reaches and,
# among flops that reach the same ones, by its place in the netlist, which both runs keep.
proc boundary_key {prefix inst} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_key key
  if {[info exists key($inst)]} {
    return $key($inst)
  }
  set key($inst) [register_name $inst]
  if {[regexp {^_[0-9]+_$} $inst] && ![dict exists $pins($inst) GCLK]} {
    if {[info exists ::unnamed($prefix,$inst)]} {
      set key($inst) "flop $::unnamed($prefix,$inst)"
    } else {
      set key($inst) "unmatched $inst"
    }
  }
  if {[regexp {^_[0-9]+_$} $inst] && [dict exists $pins($inst) GCLK]} {
    set registers {}
    foreach sink [net_sinks $prefix [dict get $pins($inst) GCLK]] {
      set sink_inst [lindex $sink 0]
      if {![regexp {^_[0-9]+_$} $sink_inst]} {
        lappend registers [register_name $sink_inst]
      }
    }
    if {[llength $registers]} {
      set key($inst) "clock_gate [lindex [lsort $registers] 0]"
    }
  }
  return $key($inst)
}

# SIMULATION
# Every net gets its values under 1024 random patterns, from the same values at registers, ports
# and macro pins in both netlists. Equal values only propose: which endpoints change, which nets are
# reused and whether the edited database is right are decided by proof (eco_formal.tcl).
set width 1024
set mask [expr {(1 << $width) - 1}]
expr {srand(7)}
# The words of 32 patterns are biased in turn: uniform, then a 1 with odds of 1 in 8, 7 in 8, 1 in 32
# and 31 in 32 at every leaf, so that counters at their ends and flags that need many bits at 1 or 0
# (a last word, a full count) are 1 in some patterns. With uniform patterns alone the first patch
# search left 107 of 181 changed endpoints looking unchanged.
proc random_word {} {
  return [expr {int(rand() * 4294967296.0)}]
}
proc leaf_value {key} {
  if {![info exists ::leaf($key)]} {
    set value 0
    for {set word 0} {$word < $::width / 32} {incr word} {
      switch [expr {$word % 5}] {
        0 {set bits [random_word]}
        1 {set bits [expr {[random_word] & [random_word] & [random_word]}]}
        2 {set bits [expr {[random_word] | [random_word] | [random_word]}]}
        3 {set bits [expr {[random_word] & [random_word] & [random_word] & [random_word] & [random_word]}]}
        4 {set bits [expr {[random_word] | [random_word] | [random_word] | [random_word] | [random_word]}]}
      }
      set value [expr {($value << 32) | $bits}]
    }
    set ::leaf($key) $value
  }
  return $::leaf($key)
}

# A procedure for each cell output, from its Liberty function
proc cell_evaluator {cell pin} {
  set name "::evaluate_${cell}_$pin"
  if {[info commands $name] ne ""} {
    return [list $name $::evaluator_inputs($name)]
  }
  set port [lindex [get_lib_pins */$cell/$pin] 0]
  set function [$port function]
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  set body [string map {! ~ * & + |} [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$\1}]]
  proc $name $inputs "expr {($body) & \$::mask}"
  set ::evaluator_inputs($name) $inputs
  return [list $name $inputs]
}

proc net_key {prefix net} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_driver driver
  if {[regexp {^1'[hb]([01])$} $net -> value]} {
    return [list constant $value]
  }
  if {![info exists driver($net)]} {
    upvar #0 ${prefix}_port_net port_net
    if {[info exists port_net($net)]} {
      return [list port $port_net($net)]
    }
    return [list port $net]
  }
  lassign $driver($net) inst pin
  set cell $master($inst)
  switch $::kind($cell) {
    boundary {return [list register [boundary_key $prefix $inst] $pin]}
    one {return [list constant 1]}
    zero {return [list constant 0]}
    buffer {return [list same [dict get $pins($inst) A]]}
  }
  return [list gate $inst $pin]
}

# Values and logic levels of every net
proc simulate {prefix} {
  upvar #0 ${prefix}_driver driver ${prefix}_loads loads ${prefix}_pins pins ${prefix}_master master \
    ${prefix}_value value ${prefix}_level level
  set nets [lsort -unique [concat [array names driver] [array names loads]]]
  foreach start $nets {
    if {[info exists value($start)]} {
      continue
    }
    set stack [list $start]
    while {[llength $stack]} {
      set net [lindex $stack end]
      if {[info exists value($net)]} {
        set stack [lrange $stack 0 end-1]
        continue
      }
      set key [net_key $prefix $net]
      switch [lindex $key 0] {
        constant {
          set value($net) [expr {[lindex $key 1] ? $::mask : 0}]
          set level($net) 0
        }
        port - register {
          set value($net) [leaf_value $key]
          set level($net) 0
        }
        same {
          set input [lindex $key 1]
          if {![info exists value($input)]} {
            lappend stack $input
            continue
          }
          set value($net) $value($input)
          set level($net) [expr {$level($input) + 1}]
        }
        gate {
          lassign $key - inst pin
          lassign [cell_evaluator $master($inst) $pin] evaluator inputs
          set missing 0
          set arguments {}
          set deepest 0
          foreach input $inputs {
            set input_net [dict get $pins($inst) $input]
            if {[info exists value($input_net)]} {
              lappend arguments $value($input_net)
              set deepest [expr {max($deepest, $level($input_net))}]
            } else {
              lappend stack $input_net
              incr missing
            }
          }
          if {$missing} {
            continue
          }
          set value($net) [$evaluator {*}$arguments]
          set level($net) [expr {$deepest + 1}]
        }
      }
      set stack [lrange $stack 0 end-1]
    }
  }
}

proc popcount {value} {
  return [string length [string map {0 "" 1 . 2 . 4 . 8 . 3 .. 5 .. 6 .. 9 .. a .. c .. 7 ... b ... d ... e ... f ....} \
    [format %llx $value]]]
}

# Inputs of every boundary cell and every output port, by register name and pin
proc endpoints {prefix} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_outputs outputs
  set result {}
  foreach inst [array names master] {
    set cell $master($inst)
    if {$::kind($cell) ne "boundary"} {
      continue
    }
    dict for {pin net} $pins($inst) {
      if {$::direction($cell,$pin) ne "OUTPUT"} {
        dict set result [list [boundary_key $prefix $inst] $pin] [list $inst $pin $net]
      }
    }
  }
  upvar #0 ${prefix}_port_net port_net
  foreach port $outputs {
    set net [expr {[info exists port_net(out,$port)] ? $port_net(out,$port) : $port}]
    dict set result [list PORT $port] [list PORT $port $net]
  }
  return $result
}

# Loads of a net past any buffers
proc net_sinks {prefix net} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_loads loads
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![info exists loads($net)]} {
      continue
    }
    foreach load $loads($net) {
      lassign $load inst pin
      if {$inst ne "PORT" && $::kind($master($inst)) eq "buffer"} {
        lappend queue [dict get $pins($inst) Y]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

source $::env(ENGINE_FLOW_DIR)/eco_formal.tcl

# REGISTER ARRAYS OF ANOTHER SHAPE
# Synthesis can shape one array of words differently in the two netlists. The repaired RTL's six
# 9-bit live credit counters come out of the base's synthesis as three 18-bit rows
# (u_credits.live[0..2][0..17]) and out of the revision's as six 9-bit rows (live[0..5][0..8]):
# Yosys joins neighbouring words into one row, word 2r in bits 0 to 8 of row r and word 2r+1 in bits
# 9 to 17, so every bit keeps its place in the array's flat order. Where an array of registers is in
# both netlists with the same number of bits in another shape, the revision's names are given the
# base's shape in that order.
# The ECO's result does not rest on the map: its last check proves the edited database equal to the
# revision at every endpoint under these names, so a wrong map would cost changed cones, not a wrong
# design. The map is still checked where the revision allows a proof (FLW-0903). The revision
# changes the pick's consume signals, so the counters that they decrement change next state
# (words 0, 1 and 5 of live); the others (words 2, 3 and 4) do not. Each word of the revision must
# therefore prove equal to, or differ from, its base twin in all of its bits, and at least one mapped
# word must prove equal. A map that splits a word over the base's rows in another order fails that.
# ENGINE_YIELD_MAP_FAULT=1 maps in column order, to see the check fail.
proc register_arrays {file} {
  set arrays {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*[A-Za-z]\w*\s+\\(\S+)\[(\d+)\]\[(\d+)\](\$_[A-Z0-9_]+_)\s+\($} $line -> array row bit suffix]} {
      dict lappend arrays $array [list $row $bit $suffix]
    }
  }
  close $channel
  return $arrays
}
proc array_shape {entries} {
  set rows [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]]
  set bits [lsort -integer -unique [lmap entry $entries {lindex $entry 1}]]
  # Only whole rectangles from zero are mapped
  if {[lindex $rows 0] != 0 || [lindex $bits 0] != 0 || [lindex $rows end] != [llength $rows] - 1
      || [lindex $bits end] != [llength $bits] - 1 || [llength $entries] != [llength $rows] * [llength $bits]} {
    return {}
  }
  return [list [llength $rows] [llength $bits]]
}
set base_arrays [register_arrays $::env(ENGINE_YIELD_BASE_NETLIST)]
set yield_arrays [register_arrays $::env(ENGINE_YIELD_NETLIST)]
set instance_map(yield) {}
set mapped_registers {}
set mapped_words {}
set map_fault [expr {[info exists ::env(ENGINE_YIELD_MAP_FAULT)] && $::env(ENGINE_YIELD_MAP_FAULT) eq "1"}]
dict for {array entries} $yield_arrays {
  if {![dict exists $base_arrays $array]} {
    continue
  }
  set base_shape [array_shape [dict get $base_arrays $array]]
  set yield_shape [array_shape $entries]
  if {$base_shape eq $yield_shape} {
    continue
  }
  if {$base_shape eq "" || $yield_shape eq ""
      || [lindex $base_shape 0] * [lindex $base_shape 1] != [lindex $yield_shape 0] * [lindex $yield_shape 1]} {
    utl::error FLW 902 "register array $array has shape [join $base_shape x] in the base and\
      [join $yield_shape x] in the revision, which no map joins"
  }
  lassign $base_shape base_rows base_width
  lassign $yield_shape yield_rows yield_width
  foreach entry $entries {
    lassign $entry row bit suffix
    if {$map_fault} {
      set flat [expr {$bit * $yield_rows + $row}]
      set to_row [expr {$flat % $base_rows}]
      set to_bit [expr {$flat / $base_rows}]
    } else {
      set flat [expr {$row * $yield_width + $bit}]
      set to_row [expr {$flat / $base_width}]
      set to_bit [expr {$flat % $base_width}]
    }
    dict set instance_map(yield) "$array\[$row\]\[$bit\]$suffix" "$array\[$to_row\]\[$to_bit\]$suffix"
    lappend mapped_registers "$array\[$to_row\]\[$to_bit\]"
    dict lappend mapped_words "$array\[$row\]" "$array\[$to_row\]\[$to_bit\]"
  }
  utl::info FLW 902 "register array $array: the revision's [join $yield_shape x] names mapped to the\
    base's [join $base_shape x] in flat order[expr {$map_fault ? { (fault: column order)} : {}}]"
}

# READ BOTH NETLISTS
read_netlist $::env(ENGINE_YIELD_BASE_NETLIST) base
read_netlist $::env(ENGINE_YIELD_NETLIST) yield
proc reached_registers {prefix net} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_loads loads
  set queue [list $net]
  set registers {}
  for {set index 0} {$index < [llength $queue] && $index < 4000} {incr index} {
    set current [lindex $queue $index]
    if {![info exists loads($current)]} {
      continue
    }
    foreach load $loads($current) {
      set inst [lindex $load 0]
      if {$inst eq "PORT"} {
        continue
      }
      if {$::kind($master($inst)) in {gate buffer}} {
        dict for {pin output} $pins($inst) {
          if {$::direction($master($inst),$pin) eq "OUTPUT" && ![info exists seen($output)]} {
            set seen($output) 1
            lappend queue $output
          }
        }
      } elseif {![regexp {^_[0-9]+_$} $inst]} {
        dict set registers [register_name $inst] 1
      }
    }
  }
  return [lsort [dict keys $registers]]
}
foreach prefix {base yield} {
  set groups {}
  foreach inst [array names ${prefix}_master] {
    if {[regexp {^_([0-9]+)_$} $inst -> number] && $kind([set ${prefix}_master($inst)]) eq "boundary"
        && [dict exists [set ${prefix}_pins($inst)] QN]} {
      dict lappend groups [reached_registers $prefix [dict get [set ${prefix}_pins($inst)] QN]] $number
    }
  }
  dict for {reached numbers} $groups {
    set rank 0
    foreach number [lsort -integer $numbers] {
      set unnamed($prefix,_${number}_) [list [incr rank] {*}$reached]
    }
  }
}
simulate base
simulate yield
set base_endpoints [endpoints base]
set yield_endpoints [endpoints yield]

# CHANGED ENDPOINTS
set added {}
dict for {endpoint entry} $yield_endpoints {
  if {![dict exists $base_endpoints $endpoint]} {
    lappend added $endpoint
  }
}
dict for {endpoint entry} $base_endpoints {
  if {![dict exists $yield_endpoints $endpoint]} {
    utl::error FLW 974 "[join $endpoint /] is not in the revision's netlist"
  }
}
set new_registers [lsort -unique [lmap endpoint $added {lindex [dict get $yield_endpoints $endpoint] 0}]]
proc endpoint_right {endpoint} {
  return [expr {$::base_value([lindex [dict get $::base_endpoints $endpoint] 2])
    == $::yield_value([lindex [dict get $::yield_endpoints $endpoint] 2])}]
}
# Decided by proof, endpoint by endpoint. The simulation's count is given beside it: an endpoint
# whose function changes only on rare states looks unchanged under random patterns.
set compared [dict keys $base_endpoints]
set pairs [lmap endpoint $compared {
  list [lindex [dict get $base_endpoints $endpoint] 2] [lindex [dict get $yield_endpoints $endpoint] 2]
}]
set wrong {}
foreach index [formal_compare base yield $pairs endpoints] {
  dict set wrong [lindex $compared $index] 1
}
dict for {endpoint entry} $base_endpoints {
  if {![endpoint_right $endpoint] && ![dict exists $wrong $endpoint]} {
    utl::error FLW 939 "[join $endpoint /] differs under the random patterns but was proved unchanged"
  }
}
# The map of register arrays: whole words prove equal or differ, and at least one proves equal
set changed_registers {}
foreach endpoint [dict keys $wrong] {
  dict set changed_registers [lindex $endpoint 0] 1
}
set split_words {}
set equal_words 0
set changed_words 0
dict for {word registers} $mapped_words {
  set changed [llength [lmap register $registers {
    expr {[dict exists $changed_registers $register] ? 1 : [continue]}
  }]]
  if {$changed == 0} {
    incr equal_words
  } elseif {$changed == [llength $registers]} {
    incr changed_words
  } else {
    lappend split_words "$word ($changed of [llength $registers] bits change)"
  }
}
if {[dict size $mapped_words] && ([llength $split_words] || $equal_words == 0)} {
  utl::error FLW 903 "the map of register arrays is wrong: [llength $split_words] words split between equal and\
    changed bits, $equal_words words equal: [join [lrange $split_words 0 9] {, }]"
}
if {[dict size $mapped_words]} {
  utl::info FLW 903 "mapped register words: $equal_words prove equal to their base twins, $changed_words change\
    in every bit with the revision's logic, none split"
}
set simulated 0
foreach endpoint [dict keys $wrong] {
  utl::info FLW 975 "changed cone: [join $endpoint /]"
  if {![endpoint_right $endpoint]} {
    incr simulated
  }
}
utl::info FLW 976 "[dict size $wrong] endpoints change function ($simulated of them under the random patterns),\
  new registers: [join $new_registers {, }]"

# Database loads of a net past buffers and hold cells, with clock gate clones under their own names
proc database_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks [list [regsub {_clone[0-9]+$} [netlist_name [$inst getName]] {}] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list PORT [$bterm getName]]
    }
  }
  return [lsort -unique $sinks]
}

# A base net can take a new driver when the database has it with the same loads.
proc replaceable {base_net} {
  if {![info exists ::replaceable_cache($base_net)]} {
    set net [$::block findNet [db_name $base_net]]
    set ::replaceable_cache($base_net) [expr {$net ne "NULL"
      && [database_sinks $net] eq [lsort -unique [net_sinks base $base_net]]}]
  }
  return $::replaceable_cache($base_net)
}

# Base nets past a net, by level, down to the endpoints
proc fanout_cone {net} {
  set cone [list $net]
  set seen($net) 1
  for {set index 0} {$index < [llength $cone]} {incr index} {
    set current [lindex $cone $index]
    if {![info exists ::base_loads($current)]} {
      continue
    }
    foreach load $::base_loads($current) {
      lassign $load inst pin
      if {$inst eq "PORT" || $::kind($::base_master($inst)) eq "boundary"} {
        continue
      }
      dict for {output output_net} $::base_pins($inst) {
        if {$::direction($::base_master($inst),$output) eq "OUTPUT" && ![info exists seen($output_net)]} {
          set seen($output_net) 1
          lappend cone $output_net
        }
      }
    }
  }
  return [lsort -command {apply {{a b} {expr {$::base_level($a) - $::base_level($b)}}}} $cone]
}

# Base values with one net forced, down its fanout. Returns the old values, and leaves the
# endpoints of the fanout in ::reached.
proc force_value {net value} {
  set saved {}
  set cone [fanout_cone $net]
  set ::reached {}
  foreach current $cone {
    if {![info exists ::base_loads($current)]} {
      continue
    }
    foreach load $::base_loads($current) {
      lassign $load inst pin
      if {$inst eq "PORT"} {
        dict set ::reached [list PORT $pin] $current
      } elseif {$::kind($::base_master($inst)) eq "boundary"} {
        dict set ::reached [list [boundary_key base $inst] $pin] $current
      }
    }
  }
  dict set saved $net $::base_value($net)
  set ::base_value($net) $value
  foreach current [lrange $cone 1 end] {
    lassign $::base_driver($current) inst pin
    dict set saved $current $::base_value($current)
    if {$::kind($::base_master($inst)) eq "buffer"} {
      set ::base_value($current) $::base_value([dict get $::base_pins($inst) A])
      continue
    }
    lassign [cell_evaluator $::base_master($inst) $pin] evaluator inputs
    set ::base_value($current) [$evaluator {*}[lmap input $inputs {set ::base_value([dict get $::base_pins($inst) $input])}]]
  }
  return $saved
}

# PATCH POINTS
# Base nets whose function the revision no longer has are stale. Starting from the shallowest, a
# stale net is given the revision net closest to it in value, and the change is kept when fewer
# endpoints are wrong and no right one turns wrong.
foreach net [array names yield_value] {
  set yield_has($yield_value($net)) $net
}
# Gate outputs in the revision's cones of a set of endpoints
proc revision_cone {endpoints} {
  set cone {}
  set queue [lmap endpoint $endpoints {lindex [dict get $::yield_endpoints $endpoint] 2}]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[info exists seen($net)] || ![info exists ::yield_driver($net)]} {
      continue
    }
    set seen($net) 1
    set inst [lindex $::yield_driver($net) 0]
    set kind $::kind($::yield_master($inst))
    if {$kind ni {gate buffer}} {
      continue
    }
    if {$kind eq "gate"} {
      lappend cone $net
    }
    dict for {pin input} $::yield_pins($inst) {
      if {$::direction($::yield_master($inst),$pin) ne "OUTPUT"} {
        lappend queue $input
      }
    }
  }
  return $cone
}
# A patch is chosen by the patterns: it must make some endpoint right under them and none wrong.
# It is then proved not to break anything: with it and every patch before it, each endpoint that
# it reaches and that was right stays right. A wrong endpoint may need several patches, so one that
# stays wrong does not refuse it. Returns the endpoints that are now right, or "refused".
proc formal_patch {net candidate endpoints} {
  set ::formal_override {}
  foreach patch [concat $::patches [list [list $net $candidate]]] {
    dict set ::formal_override base,[lindex $patch 0] [list yield [lindex $patch 1]]
  }
  set pairs [lmap endpoint $endpoints {
    list [lindex [dict get $::base_endpoints $endpoint] 2] [lindex [dict get $::yield_endpoints $endpoint] 2]
  }]
  set differ [formal_compare base yield $pairs patch 0]
  set ::formal_override {}
  set fixed {}
  set index 0
  foreach endpoint $endpoints {
    set right [expr {[lsearch -exact -integer $differ $index] < 0}]
    if {$right && [dict exists $::wrong $endpoint]} {
      lappend fixed $endpoint
    } elseif {!$right && ![dict exists $::wrong $endpoint]} {
      utl::info FLW 930 "patch refused: base $net as revision $candidate makes [join $endpoint /] wrong"
      return refused
    }
    incr index
  }
  return $fixed
}
array set failed {}
set patches {}
set sim_wrong {}
foreach endpoint [dict keys $wrong] {
  if {![endpoint_right $endpoint]} {
    dict set sim_wrong $endpoint 1
  }
}
for {set round 0} {$round < 200 && [dict size $sim_wrong]} {incr round} {
  array unset base_has
  foreach net [array names base_value] {
    set base_has($base_value($net)) 1
  }
  set candidates [lmap net [revision_cone [dict keys $wrong]] {
    expr {[info exists base_has($yield_value($net))] ? [continue] : $net}
  }]

  # Stale nets in the cones of wrong endpoints, the shallowest first
  set stale {}
  set queue [lmap endpoint [dict keys $wrong] {lindex [dict get $base_endpoints $endpoint] 2}]
  array unset seen
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[info exists seen($net)] || ![info exists base_driver($net)]} {
      continue
    }
    set seen($net) 1
    set inst [lindex $base_driver($net) 0]
    if {$kind($base_master($inst)) ni {gate buffer}} {
      continue
    }
    if {$kind($base_master($inst)) eq "gate" && ![info exists yield_has($base_value($net))]} {
      lappend stale $net
    }
    dict for {pin input} $base_pins($inst) {
      if {$direction($base_master($inst),$pin) ne "OUTPUT"} {
        lappend queue $input
      }
    }
  }
  set stale [lsort -command {apply {{a b} {expr {$::base_level($a) - $::base_level($b)}}}} $stale]

  set accepted 0
  foreach net $stale {
    if {[info exists failed($net)] && $failed($net) == $base_value($net) || ![replaceable $net]} {
      continue
    }
    set ranked {}
    foreach candidate $candidates {
      lappend ranked [list [popcount [expr {$base_value($net) ^ $yield_value($candidate)}]] $candidate]
    }
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 2] {
      set candidate [lindex $entry 1]
      set saved [force_value $net $yield_value($candidate)]
      set worse 0
      set fixed {}
      foreach endpoint [dict keys $reached] {
        if {[endpoint_right $endpoint]} {
          if {[dict exists $sim_wrong $endpoint]} {
            lappend fixed $endpoint
          }
        } elseif {![dict exists $sim_wrong $endpoint]} {
          set worse 1
        }
      }
      if {!$worse && [llength $fixed]} {
        set proved [formal_patch $net $candidate [dict keys $reached]]
        if {$proved eq "refused"} {
          set worse 1
        }
      }
      if {!$worse && [llength $fixed]} {
        lappend patches [list $net $candidate]
        foreach endpoint $fixed {
          dict unset sim_wrong $endpoint
        }
        foreach endpoint $proved {
          dict unset wrong $endpoint
        }
        utl::info FLW 977 "patch: base $net takes revision $candidate, [dict size $wrong] endpoints left wrong\
          ([dict size $sim_wrong] under the patterns)"
        set accepted 1
        break
      }
      dict for {restored value} $saved {
        set base_value($restored) $value
      }
    }
    if {$accepted} {
      break
    }
    set failed($net) $base_value($net)
  }
  if {!$accepted} {
    break
  }
}
# Endpoints that the patches leave wrong, or that change only on states the patterns miss, get
# their revision cones at the endpoint itself (ENDPOINT FIXES below).
set endpoint_fixes [dict keys $wrong]
foreach endpoint $endpoint_fixes {
  utl::info FLW 929 "left wrong by the patches: [join $endpoint /]"
}
utl::info FLW 979 "[llength $patches] patch points; [llength $endpoint_fixes] endpoints left to fix at the endpoint."

# Nets whose values feed a patch may not be taken from its own fanout, or the patch would loop.
array set forbidden {}
foreach patch $patches {
  foreach net [fanout_cone [lindex $patch 0]] {
    set forbidden($net) 1
  }
}

# REUSE BY PROOF
# A revision net may take a base net whose values under the patterns equal its own only once the
# two are proved equal. Base nets in the fanout of a patch change function, so none of them is
# reused; other base nets keep their function in the database.
array unset reuse_candidates
foreach net [array names base_value] {
  if {![info exists base_driver($net)] || $kind($base_master([lindex $base_driver($net) 0])) ne "gate"} {
    continue
  }
  if {$base_value($net) == 0 || $base_value($net) == $mask || [info exists forbidden($net)]} {
    continue
  }
  lappend reuse_candidates($base_value($net)) $net
}
array set proven {}
array set reuse_asked {}
proc prove_reuse {roots label} {
  set pairs {}
  set queue $roots
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[info exists ::reuse_asked($net)] || ![info exists ::yield_driver($net)]} {
      continue
    }
    set ::reuse_asked($net) 1
    set inst [lindex $::yield_driver($net) 0]
    set kind $::kind($::yield_master($inst))
    if {$kind ni {gate buffer}} {
      continue
    }
    if {$kind eq "gate" && [info exists ::reuse_candidates($::yield_value($net))]} {
      foreach candidate [lrange $::reuse_candidates($::yield_value($net)) 0 3] {
        lappend pairs [list $candidate $net]
      }
    }
    dict for {pin input} $::yield_pins($inst) {
      if {$::direction($::yield_master($inst),$pin) ne "OUTPUT"} {
        lappend queue $input
      }
    }
  }
  set differ [formal_compare base yield $pairs $label]
  set index 0
  set refused 0
  foreach pair $pairs {
    lassign $pair base_net yield_net
    if {[lsearch -exact -integer $differ $index] >= 0} {
      incr refused
    } elseif {![info exists ::proven($yield_net)]} {
      set ::proven($yield_net) $base_net
    }
    incr index
  }
  utl::info FLW 938 "Reuse ($label): [llength $pairs] pairs equal under the patterns, $refused of them not equal."
}

# EDITS
set created {}
set touched {}
set sweep {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    lappend ::sweep [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
set eco_count 0
proc new_net {} {
  return [odb::dbNet_create $::block "yield_net_[incr ::eco_count]"]
}

# The database net with a revision net's function: a base net proved equal to it, outside every
# patch's fanout, or else the revision's gates.
proc build {yield_net} {
  if {[info exists ::built($yield_net)]} {
    return $::built($yield_net)
  }
  set net ""
  if {[info exists ::proven($yield_net)]} {
    set net [$::block findNet [db_name $::proven($yield_net)]]
    if {$net eq "NULL"} {
      set net ""
    }
  }
  if {$net eq ""} {
    set key [net_key yield $yield_net]
    switch [lindex $key 0] {
      same {
        set net [build [lindex $key 1]]
      }
      register {
        lassign $key - register pin
        set inst [register_inst $register]
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
          set net [new_net]
          [$inst findITerm $pin] connect $net
        }
      }
      port {
        set net [port_net [lindex $key 1]]
      }
      constant {
        set master [expr {[lindex $key 1] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
        set inst [odb::dbInst_create $::block [$::db findMaster $master] "yield_cell_[incr ::eco_count]"]
        lappend ::created [$inst getName]
        set net [new_net]
        [$inst findITerm [expr {[lindex $key 1] ? "H" : "L"}]] connect $net
      }
      gate {
        lassign $::yield_driver($yield_net) yield_inst yield_pin
        set net [make_gate $yield_inst $yield_pin]
      }
    }
  }
  set ::built($yield_net) $net
  return $net
}
proc make_gate {yield_inst output_pin} {
  set master [$::db findMaster $::yield_master($yield_inst)]
  set inst [odb::dbInst_create $::block $master "yield_cell_[incr ::eco_count]"]
  lappend ::created [$inst getName]
  set net [new_net]
  [$inst findITerm $output_pin] connect $net
  dict for {pin input} $::yield_pins($yield_inst) {
    if {$pin ne $output_pin} {
      [$inst findITerm $pin] connect [build $input]
    }
  }
  touch $net
  return $net
}
proc register_inst {register} {
  if {[info exists ::register_cache($register)]} {
    return $::register_cache($register)
  }
  if {[regexp {^(clock_gate|flop) } $register]} {
    foreach inst [array names ::base_key] {
      if {$::base_key($inst) eq $register} {
        set ::register_cache($register) [$::block findInst [db_name $inst]]
        return $::register_cache($register)
      }
    }
  }
  foreach inst [$::block getInsts] {
    set ::register_cache([register_name [netlist_name [$inst getName]]]) $inst
  }
  if {![info exists ::register_cache($register)]} {
    utl::error FLW 980 "register $register is not in the database"
  }
  return $::register_cache($register)
}

# STATE BEFORE
remove_fillers
set before {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
global_route -start_incremental

# NEW FLAGS
# Each flag is placed on its counter's available flop, on that flop's clock net and scan enable,
# and enters the scan chain just ahead of it.
foreach register $new_registers {
  set name [register_name $register]
  set neighbour [register_inst [regsub {\.low\[} $name {.available[}]]
  set master [$db findMaster [scan_twin $yield_master($register)]]
  set flop [odb::dbInst_create $block $master [db_name $register]]
  lappend created [$flop getName]
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    touch [[$neighbour findITerm $pin] getNet]
  }
  set scan_in [$neighbour findITerm SI]
  [$flop findITerm SI] connect [$scan_in getNet]
  set output [new_net]
  [$flop findITerm QN] connect $output
  reconnect $scan_in $output
  $flop setOrient [$neighbour getOrient]
  $flop setLocation {*}[$neighbour getLocation]
  set register_cache($name) $flop
  utl::info FLW 981 "[$flop getName] beside [$neighbour getName] on [[[$flop findITerm CLK] getNet] getName]"
}

# PATCHES
# Each patched net keeps its buffers and loads and gets the revision's cone as its driver. The
# patches go in ahead of the new flags' data inputs, which may then share their gates.
set roots [lmap patch $patches {lindex $patch 1}]
foreach register $new_registers {
  dict for {pin net} $yield_pins($register) {
    if {$direction($yield_master($register),$pin) eq "INPUT" && $pin ne "CLK"} {
      lappend roots $net
    }
  }
}
foreach endpoint $endpoint_fixes {
  lappend roots [lindex [dict get $yield_endpoints $endpoint] 2]
}
prove_reuse $roots reuse
foreach patch $patches {
  lassign $patch base_net yield_net
  set net [$block findNet [db_name $base_net]]
  set new [make_gate {*}$yield_driver($yield_net)]
  foreach iterm [$new getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set dead [new_net]
      $iterm disconnect
      $iterm connect $dead
      lappend sweep [$dead getName]
    }
  }
  $driver disconnect
  $driver connect $net
  dict unset touched [$new getName]
  odb::dbNet_destroy $new
  set built($yield_net) $net
  touch $net
}
foreach register $new_registers {
  set flop [register_inst [register_name $register]]
  dict for {pin net} $yield_pins($register) {
    if {$direction($yield_master($register),$pin) eq "INPUT" && $pin ne "CLK"} {
      [$flop findITerm $pin] connect [build $net]
    }
  }
}

# ENDPOINT FIXES
# An endpoint left wrong takes its revision cone at the endpoint itself. The new net enters at the
# top of the buffers that serve that endpoint alone, so its hold buffers stay, and the old net loses
# that load.
proc chain_top {iterm} {
  set current $iterm
  while {1} {
    set net [$current getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set current [$inst findITerm A]
  }
  return $current
}
proc fix_endpoint {inst pin yield_net} {
  set top [chain_top [$inst findITerm $pin]]
  set net [build $yield_net]
  if {[$top getNet] ne $net} {
    reconnect $top $net
  }
}
foreach endpoint $endpoint_fixes {
  lassign $endpoint register pin
  if {$register eq "PORT"} {
    utl::error FLW 949 "output port $pin changes function; the ECO fixes registers and macro pins only"
  }
  fix_endpoint [register_inst $register] $pin [lindex [dict get $yield_endpoints $endpoint] 2]
}

# CHECK OF THE EDITED NETLIST
# The database, read back as a netlist, is compared with the revision at every endpoint that both
# have, clock pins aside. Endpoints still wrong take their revision cones at the endpoint, and the
# comparison runs again, three times at most. Scan pins and the timing ECO's clock-gate clones have
# no counterpart in the revision and are counted, not compared.
for {set check 1} {1} {incr check} {
  read_database eco
  array unset eco_key
  foreach name [array names unnamed base,*] {
    set unnamed(eco,[string range $name 5 end]) $unnamed($name)
  }
  set eco_endpoints [endpoints eco]
  set compared {}
  set pairs {}
  set skipped {}
  dict for {endpoint entry} $eco_endpoints {
    set pin [lindex $endpoint end]
    if {[regexp -nocase {^f?clk$} $pin]} {
      continue
    }
    # the scan chains' ends: tied low in the revision, the last flop of a chain in the database
    if {[lindex $endpoint 0] eq "PORT" && [string match scan_out* $pin]} {
      dict lappend skipped scan_out $pin
      continue
    }
    if {![dict exists $yield_endpoints $endpoint]} {
      dict lappend skipped $pin [lindex $endpoint 0]
      continue
    }
    lappend compared $endpoint
    lappend pairs [list [lindex $entry 2] [lindex [dict get $yield_endpoints $endpoint] 2]]
  }
  set absent {}
  dict for {endpoint entry} $yield_endpoints {
    if {![regexp -nocase {^f?clk$} [lindex $endpoint end]] && ![dict exists $eco_endpoints $endpoint]} {
      lappend absent $endpoint
    }
  }
  dict for {pin registers} $skipped {
    utl::info FLW 937 "Check $check: [llength $registers] $pin endpoints have no counterpart in the revision,\
      such as [lrange $registers 0 2]."
  }
  if {[llength $absent]} {
    utl::warn FLW 936 "Check $check: [llength $absent] endpoints of the revision are not in the database, such as\
      [join [lrange $absent 0 4] {, }]."
  }
  set differ [formal_compare eco yield $pairs check_$check]
  utl::info FLW 935 "Check $check: [llength $pairs] endpoints compared, [llength $differ] differ."
  if {[llength $differ] == 0} {
    break
  }
  if {$check == 3} {
    utl::error FLW 934 "the edited database still differs from the revision at [llength $differ] endpoints,\
      such as [join [lmap index [lrange $differ 0 4] {lindex $compared $index}] {, }]."
  }
  set roots {}
  foreach index $differ {
    set endpoint [lindex $compared $index]
    utl::info FLW 933 "Check $check: [join $endpoint /] is wrong; it takes its revision cone."
    lappend roots [lindex [dict get $yield_endpoints $endpoint] 2]
  }
  prove_reuse $roots reuse_$check
  foreach index $differ {
    set endpoint [lindex $compared $index]
    lassign [dict get $eco_endpoints $endpoint] inst_name pin
    if {$inst_name eq "PORT"} {
      utl::error FLW 949 "output port $pin changes function; the ECO fixes registers and macro pins only"
    }
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
      utl::error FLW 932 "endpoint cell $inst_name is not in the database"
    }
    fix_endpoint $inst $pin [lindex [dict get $yield_endpoints $endpoint] 2]
  }
}

# SWEEP
# Gates that drive nothing now are removed, up their cones. Flops, clock gates, the clock tree and
# macros stay.
set removed {}
while {[llength $sweep]} {
  set net [$block findNet [lindex $sweep end]]
  set sweep [lrange $sweep 0 end-1]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set busy 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[$driver isDoNotTouch] || [cell_kind $master] eq "boundary"} {
      continue
    }
    set outputs_busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set outputs_busy 1
      }
    }
    if {$outputs_busy} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        touch $input
        lappend sweep [$input getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
utl::info FLW 984 "[llength $created] cells added, [llength $removed] removed."

# PLACEMENT
# Each new cell starts at the centre of the drivers of its inputs and the loads of its outputs, and
# only new cells may move. The first routed revision took the centre of every pin on its nets; a
# reused base net's other loads then pulled the new gates away from their driver, and the resizer
# had to put up to five repeaters on a flag's path.
set created [lmap name $created {
  set inst [$block findInst $name]
  expr {$inst eq "NULL" ? [continue] : $inst}
}]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $created {
    if {[lsearch -exact $new_registers [netlist_name [$inst getName]]] >= 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
          continue
        }
        if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $created {
  $inst setPlacementStatus PLACED
}
detailed_placement

# REPAIR OF THE NEW CELLS
# The revision's gates come at synthesis sizes, on the wires that their placement gives them: on
# the first routed revision they left 64 pins over the slew limit and setup at -1,087 ps on the new
# flags. The resizer now sizes and buffers the ECO's nets on placement estimates, with scan_en held
# at 0 as in func. A net is free when a new cell has a pin on it, the flags' clock and scan-enable
# nets aside; every other net is held (dont_touch), and so is every base cell without a pin on a
# free net. Base cells on free nets may be resized, and legalization may move them; they count
# against the move limit. Legalization places the new buffers with every other base cell locked.
estimate_parasitics -placement
set free_nets {}
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set free_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach register $new_registers {
  set flop [register_inst [register_name $register]]
  foreach pin {CLK SE} {
    dict unset free_nets [[[$flop findITerm $pin] getNet] getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
set free_cells {}
foreach inst $locked {
  set free 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $free_nets [[$iterm getNet] getName]]} {
      set free 1
    }
  }
  if {$free} {
    lappend free_cells $inst
  } else {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
utl::info FLW 927 "Repair: [dict size $free_nets] free nets, [llength $free_cells] base cells on them,\
  [llength $held_nets] nets and [llength $held_cells] cells held."
report_worst_slack -max -digits 1
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin $::env(ENGINE_YIELD_SLEW_MARGIN) -cap_margin $::env(ENGINE_YIELD_SLEW_MARGIN)
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  -max_passes 200 -verbose
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 1
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
set created {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend created $inst
    $inst setPlacementStatus PLACED
  }
}
foreach inst $free_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
if {[info exists ::env(ENGINE_YIELD_STOP)] && $::env(ENGINE_YIELD_STOP) eq "placed"} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    -to [get_pins -quiet {u_credits.low*/D}]
  report_checks -path_delay max -format end -group_path_count 5 -digits 1
  report_worst_slack -max -digits 1
  orfs_write_db $::env(RESULTS_DIR)/eco_yield_placed.odb
  utl::info FLW 931 "ENGINE_YIELD_STOP=placed: the run ends before routing."
  exit
}

# WIRES TO REDO
# Nets of new and moved cells, and every net that gained or lost a pin
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[dict exists $before $name]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
    }
  }
}
set move_limit [expr {int([dict size $before] * $::env(ENGINE_YIELD_MOVE_LIMIT_PCT) / 100.0)}]
utl::info FLW 985 "ECO added [llength $created] cells, removed [llength $removed], moved $moved of\
  [dict size $before] placed base cells (limit $move_limit); [dict size $touched] nets are routed again."
if {$moved > $move_limit} {
  utl::error FLW 988 "ECO moved $moved base cells, over $::env(ENGINE_YIELD_MOVE_LIMIT_PCT)% of [dict size $before]."
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $touched
# Wires that end on a pin at a routing-cell line stop the router with DRT-1231 (pin_split.tcl).
source $::env(ENGINE_FLOW_DIR)/pin_split.tcl
set split [pin_split_nets $block]
destroy_wires $split
global_route -end_incremental

# MEMORY
# The whole-design router takes up to 25 GB, and the top's timing ECO needs as much. Detailed
# routing waits while free -m shows less than ENGINE_YIELD_ROUTE_MEMORY_MB available, and while a
# process runs with an argument in ENGINE_YIELD_ROUTE_WAIT_FOR. Memory alone is not enough: in
# our first run the check passed while the timing ECO was still reading its database, and both
# routers then grew to 40 GB together.
proc available_memory {} {
  if {[catch {exec free -m} text]} {
    utl::error FLW 989 "free -m failed: $text"
  }
  if {![regexp -line {^Mem:\s+\d+\s+\d+\s+\d+\s+\d+\s+\d+\s+(\d+)\s*$} $text -> available]} {
    utl::error FLW 990 "free -m gave no available memory: $text"
  }
  return $available
}
proc other_runs {arguments} {
  set found {}
  foreach path [glob -nocomplain /proc/\[0-9\]*/cmdline] {
    set process [file tail [file dirname $path]]
    if {$process == [pid] || [catch {open $path} channel]} {
      continue
    }
    set words [split [read $channel] "\0"]
    close $channel
    foreach argument $arguments {
      if {[lsearch -exact $words $argument] >= 0} {
        lappend found $process
      }
    }
  }
  return $found
}
set needed $::env(ENGINE_YIELD_ROUTE_MEMORY_MB)
set wait_for $::env(ENGINE_YIELD_ROUTE_WAIT_FOR)
while {1} {
  set available [available_memory]
  set others [other_runs $wait_for]
  if {$available >= $needed && [llength $others] == 0} {
    break
  }
  utl::info FLW 991 "Detailed routing waits: $available MB available of $needed MB,\
    [llength $others] processes with [join $wait_for {, }]; next look in 60 s."
  after 60000
}
utl::info FLW 992 "$available MB available and no process with [join $wait_for {, }]; detailed routing starts."

# DETAILED ROUTING
# The first pass routes the ECO's nets and those found by pin_split_nets. A stop on DRT-1231 (a pin
# without an access point) removes the wires of the nets of the pins that it names, and routing runs
# again; a third stop ends the run. In make signoff 1 a stop removed every signal wire instead, and
# that whole-design routing was killed for want of memory.
set drc $::env(REPORTS_DIR)/eco_yield_route_drc.rpt
set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
proc log_size {log_file} {
  if {![file exists $log_file]} {
    utl::error FLW 995 "no log file $log_file, where DRT-1231 stops are read"
  }
  return [file size $log_file]
}
set stopped {}
for {set attempt 1} {1} {incr attempt} {
  set offset [log_size $log_file]
  if {![catch {detailed_route -output_drc $drc -verbose 1} message]} {
    utl::info FLW 993 "Detailed routing ended on attempt $attempt."
    break
  }
  # the log line naming the pin comes out just before the error
  after 2000
  set again [pin_split_stopped_nets $block $log_file $offset]
  if {![string match *DRT-1231* $message] && [dict size $again] == 0} {
    utl::error FLW 994 "ECO routing stopped: $message"
  }
  if {[dict size $again] == 0} {
    utl::error FLW 996 "ECO routing stopped on DRT-1231, and no pin was read from the log: $message"
  }
  if {$attempt == 3} {
    utl::error FLW 986 "ECO routing stopped on DRT-1231 in each of 3 attempts: $message"
  }
  utl::warn FLW 987 "ECO routing stopped on DRT-1231 in attempt $attempt at nets\
    [join [dict keys $again] {, }]; their wires are removed and routing runs again."
  set stopped [dict merge $stopped $again]
  destroy_wires $again
}
utl::info FLW 997 "ECO routing: [dict size $touched] nets of the ECO, [dict size $split] for pin access ahead of\
  routing and [dict size $stopped] after DRT-1231 stops were routed again."
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
