# B0 change 1: marked host writes bypass the conflict queue, and the early cancel takes any queued write
# With bypass = s2_request.write & marked, the S2 terms become (~hit & ~bias) | bypass wherever
# (~hit & ~bias) decides a host request, which gives the patched pass and enqueue. The bypass joins
# the early inputs of those gates (~s2_may_enqueue, ~s2_in_window), so the path from the bias bank
# gains no level, apart from the six queue-valid loads of (~hit & ~bias), which take a copy of it.

set change change1

# Cone registers of a net, up through combinational gates
proc cone_registers {net depth} {
  set registers {}
  set driver [driver_of $net]
  if {$driver eq "NULL" || $depth == 0} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  foreach iterm [input_pins $inst] {
    lappend registers {*}[cone_registers [$iterm getNet] [expr {$depth - 1}]]
  }
  return [by_name $registers]
}

# Input net of the plain buffer that drives a net, or the net itself. Hold buffers stay in place,
# since they give their paths the minimum delay.
proc ahead_of_buffer {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [master_of [$driver getInst]]]} {
    return $net
  }
  return [[lindex [input_pins [$driver getInst]] 0] getNet]
}

proc in_tree {net tree} {
  return [expr {[lsearch -exact [tree_nets $tree] $net] >= 0}]
}

proc pins_on {inst tree} {
  set pins {}
  foreach iterm [input_pins $inst] {
    if {[in_tree [$iterm getNet] $tree]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# S2 registers
set valid_n [register_output u_lookup.s2_valid_reg]
set device_n [register_output u_lookup.s2_dev_reg]
set window_n [register_output u_lookup.s2_in_window_reg]
set write_register {}
foreach register [cone_registers [[[find_inst u_lookup.decided_write_reg] findITerm D] getNet] 4] {
  if {[string match {u_lookup.s2_request*} [$register getName]]} {
    lappend write_register $register
  }
}
if {[llength $write_register] != 1} {
  error "b0: s2_request.write not found in the cone of decided_write"
}
set write_tree [net_tree [[$write_register findITerm QN] getNet]]
set window_tree [net_tree $window_n]

# s2_may_enqueue = s2_valid & ~s2_dev & s2_in_window in both polarities, found by its truth table
# over the three register outputs (QN, so bit order ~valid, ~dev, ~in_window)
set may_enqueue {}
set may_enqueue_n {}
foreach entry [concat $window_tree [net_tree $valid_n]] {
  foreach iterm [[lindex $entry 0] getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [output_net [$iterm getInst]]
    if {$net eq "NULL"} continue
    switch [truth_table $net [list $valid_n $device_n $window_n]] {
      00100000 { set may_enqueue $net }
      11011111 { set may_enqueue_n $net }
    }
  }
}
if {$may_enqueue_n eq ""} {
  error "b0: ~s2_may_enqueue not found"
}
set may_enqueue_tree [net_tree $may_enqueue_n]

# The enqueue gate feeds prev_enqueued and has ~s2_may_enqueue on one pin. Its other two pins carry
# ~hit and ~bias_bit.
set enqueue_gate {}
set record_gate [[driver_of [[[find_inst u_lookup.prev_enqueued_reg] findITerm D] getNet]] getInst]
foreach iterm [input_pins $record_gate] {
  set root [lindex [net_root [$iterm getNet]] 0]
  set driver [driver_of $root]
  if {$driver ne "NULL" && [llength [pins_on [$driver getInst] $may_enqueue_tree]] == 1} {
    set enqueue_gate [$driver getInst]
  }
}
if {$enqueue_gate eq "" || [llength [input_pins $enqueue_gate]] != 3} {
  error "b0: enqueue gate not found in the cone of prev_enqueued"
}
set match_trees {}
foreach iterm [input_pins $enqueue_gate] {
  if {[in_tree [$iterm getNet] $may_enqueue_tree]} continue
  lappend match_trees [net_tree [lindex [net_root [$iterm getNet]] 0]]
}
lassign $match_trees first_tree second_tree

# Match-term gates: every gate with ~hit and ~bias_bit on two of its pins
set match_gates {}
foreach load [tree_loads $first_tree] {
  set inst [[lindex $load 0] getInst]
  if {[llength [pins_on $inst $second_tree]]} {
    lappend match_gates $inst
  }
}
set match_gates [by_name $match_gates]
puts "b0: [llength $match_gates] match-term gates: [lmap inst $match_gates { $inst getName }]"

# Match terms
# A gate with ~s2_may_enqueue on a pin takes ~s2_may_enqueue | bypass there. Otherwise the term comes
# through an OR gate that feeds only match-term gates, and the OR's own ~s2_may_enqueue pin takes it
# instead, so that the hit and bias inputs of the OR gain no level. A gate with only the two match
# pins is (~hit & ~bias_bit) itself: its pass load takes ~s2_in_window | bypass on its ~s2_in_window
# pin, and its other loads move to a copy that includes the bypass.
set enqueue_pins {}
set pass_pins {}
set copy_loads {}
set product_gate {}
foreach gate $match_gates {
  if {[llength [input_pins $gate]] == 2} {
    set product_gate $gate
    foreach load [tree_loads [net_tree [output_net $gate]]] {
      set iterm [lindex $load 0]
      set window_pins [pins_on [$iterm getInst] $window_tree]
      if {[llength $window_pins] == 1} {
        lappend pass_pins [lindex $window_pins 0]
      } else {
        lappend copy_loads $iterm
      }
    }
    continue
  }
  set early [pins_on $gate $may_enqueue_tree]
  set through {}
  if {![llength $early]} {
    foreach iterm [input_pins $gate] {
      if {[in_tree [$iterm getNet] $first_tree] || [in_tree [$iterm getNet] $second_tree]} continue
      set driver [driver_of [lindex [net_root [$iterm getNet]] 0]]
      if {$driver eq "NULL" || ![regexp {^OR} [master_of [$driver getInst]]]} continue
      set term_gate [$driver getInst]
      set feeds_match 1
      foreach load [tree_loads [net_tree [output_net $term_gate]]] {
        if {[lsearch $match_gates [[lindex $load 0] getInst]] < 0} {
          set feeds_match 0
        }
      }
      set term_pins [pins_on $term_gate $may_enqueue_tree]
      if {$feeds_match && [llength $term_pins] == 1} {
        lappend through {*}$term_pins
      }
    }
  }
  set early [by_name [concat $early $through]]
  if {[llength $early] != 1} {
    error "b0: no single ~s2_may_enqueue term for match-term gate [$gate getName]"
  }
  lappend enqueue_pins {*}$early
}
set enqueue_pins [by_name $enqueue_pins]
if {$product_gate eq "" || [llength $pass_pins] != 1} {
  error "b0: (~hit & ~bias_bit) gate or its pass load not found"
}

# Bypass from the write bit and marked, the D input of the queue entries' marked flags
# The A0 marked gate drives the flags through hold buffers, and some of its own inputs come through
# hold buffers too. The bypass therefore takes a spare copy of that gate, with each input taken
# above its buffers, when the gate is a NAND2 (otherwise the root of the marked tree). Each group of
# nearby loads has a copy next to the marked gate and its own bypass gate, so that every long wire
# is driven by a spare of its own and no A0 net carries one.
proc pin_insts {pins} {
  return [lmap iterm $pins { $iterm getInst }]
}
set marked_root [lindex [net_root [[[find_inst u_conflict_queue.g_entry\[0\].entry_marked_reg] findITerm D] getNet]] 0]
set marked_gate [[driver_of $marked_root] getInst]
set marked_inputs {}
if {[regexp {^NAND2x} [master_of $marked_gate]]} {
  foreach iterm [input_pins $marked_gate] {
    lassign [net_root [$iterm getNet]] root polarity
    if {$polarity} {
      set marked_inputs {}
      break
    }
    lappend marked_inputs [[$iterm getMTerm] getName] $root
  }
}

# Load groups, each load {kind point pins} joining the group whose mean point is nearest to it, where
# that is within 20 um. Each group costs a marked copy and a bypass gate, and with the loads in name
# order, measuring from a group's first load gave four groups and 32 spares.
set group_reach 20000
set items {}
foreach iterm $enqueue_pins {
  lappend items [list enqueue [centre [$iterm getInst]] [list $iterm]]
}
lappend items [list pass [centre [[lindex $pass_pins 0] getInst]] $pass_pins]
if {[llength $copy_loads]} {
  lappend items [list copy [mean_point [pin_insts $copy_loads]] $copy_loads]
}
proc item_mean {group} {
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 1 0]
    incr y [lindex $item 1 1]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}
set groups {}
foreach item $items {
  set nearest {}
  set nearest_cost {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set cost [distance [item_mean [lindex $groups $index]] [lindex $item 1]]
    if {$cost <= $group_reach && ($nearest_cost eq "" || $cost < $nearest_cost)} {
      set nearest $index
      set nearest_cost $cost
    }
  }
  if {$nearest ne ""} {
    lset groups $nearest [concat [lindex $groups $nearest] [list $item]]
  } else {
    lappend groups [list $item]
  }
}

set index 0
foreach group $groups {
  puts "b0: load group [incr index]: [lmap item $group { format {%s %.1f %.1f} [lindex $item 0] \
    [expr {[lindex $item 1 0] / 1000.0}] [expr {[lindex $item 1 1] / 1000.0}] }]"
}
foreach group $groups {
  set point [mean_point [concat {*}[lmap item $group { pin_insts [lindex $item 2] }]]]
  if {[llength $marked_inputs]} {
    set marked [spare_gate $change nand2 [centre $marked_gate] $marked_inputs]
  } else {
    set marked $marked_root
  }
  set write_tap [nearest_tap $write_tree 1 $point]
  if {$write_tap eq "NULL"} {
    set write_tap [spare_gate $change inv $point [list A [lindex $write_tree 0 0]]]
  }
  set bypass_n [spare_gate $change nand2 $point [list A $write_tap B $marked]]

  # ~s2_may_enqueue | bypass
  set pins {}
  foreach item $group {
    if {[lindex $item 0] eq "enqueue"} {
      lappend pins {*}[lindex $item 2]
    }
  }
  if {[llength $pins]} {
    set point [mean_point [pin_insts $pins]]
    set enqueue_tap [nearest_tap [net_tree $may_enqueue_n] 1 $point]
    if {$enqueue_tap eq "NULL" && $may_enqueue ne ""} {
      set enqueue_tap $may_enqueue
    }
    if {$enqueue_tap eq "NULL"} {
      set enqueue_tap [spare_gate $change inv $point [list A $may_enqueue_n]]
    }
    set enqueue_early [spare_gate $change nand2 $point [list A $enqueue_tap B $bypass_n]]
    foreach iterm $pins {
      reconnect $iterm $enqueue_early
    }
  }

  foreach item $group {
    lassign $item kind point pins
    switch $kind {
      pass {
        # ~s2_in_window | bypass, for pass
        set window [nearest_tap $window_tree 1 $point]
        if {$window eq "NULL"} {
          set window [spare_gate $change inv $point [list A $window_n]]
        }
        reconnect [lindex $pins 0] [spare_gate $change nand2 $point [list A $window B $bypass_n]]
      }
      copy {
        # (~hit & ~bias_bit) | bypass, for the other loads of the product. The NAND of the two match
        # nets sits at the product gate, to keep their wires short. A match net behind a plain
        # buffer is taken ahead of it: the BUFx3 on ~hit (fanout 15, 67 ps at SS) made the copy
        # path the worst of B0 at -15.8 ps.
        set inputs [lmap iterm [input_pins $product_gate] { ahead_of_buffer [$iterm getNet] }]
        set product_n [spare_gate $change nand2 [centre $product_gate] [list A [lindex $inputs 0] B [lindex $inputs 1]]]
        set copy [spare_gate $change nand2 $point [list A $product_n B $bypass_n]]
        foreach iterm $pins {
          reconnect $iterm $copy
        }
      }
    }
  }
}
write_list $out_dir/b0_match_gates.txt [lmap inst $match_gates { $inst getName }]

# Early cancel
# The per-flip summary of marked queued writes turns into the summary of all queued writes when
# every marked flag reads as set. The flags' logic loads move to the nearest spare tie net (QN low,
# flag set); the scan path through each flag's QN stays as it is.
proc scan_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {![is_buffer $inst] && ![is_inverter $inst]} {
    return 0
  }
  foreach load [[output_net $inst] getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

set ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_conflict_queue.g_entry*entry_marked_reg} [$inst getName]]} continue
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {![$iterm isInputSignal] || [scan_only $iterm]} continue
    reconnect $iterm [nearest_low $iterm]
    incr ties
  }
}
puts "b0: $ties marked-flag loads tied"

# Drain hold
# host_hold counts a long drain of entry x only while state[x][2] is set (DRAIN) or the entry sits in
# TD_CANCEL with no GO owed (cancel_settled). The hold gate ORs the entries' drain_count > 64 terms,
# each with ~drain_count[6] on one pin, and that pin takes ~(drain_count[6] & (state[x][2] |
# cancel_settled)) instead. cancel_settled is the A0 net of the re-arm term, found by its truth table
# over the entry's state and owed registers, and is built from spares where A0 has no such net.
set hold_cone {}
set hold_gate [[driver_of [[[find_inst u_flip_engine.host_hold_reg] findITerm D] getNet]] getInst]
set pending [list $hold_gate]
for {set level 0} {$level < 4} {incr level} {
  set next {}
  foreach inst $pending {
    lappend hold_cone $inst
    foreach iterm [input_pins $inst] {
      set driver [driver_of [lindex [net_root [$iterm getNet]] 0]]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
        lappend next [$driver getInst]
      }
    }
  }
  set pending [by_name $next]
}

proc register_bits {pattern} {
  set bits {}
  for {set bit 0} {1} {incr bit} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [format $pattern $bit]]]
    if {$inst eq "NULL"} {
      return $bits
    }
    lappend bits [[$inst findITerm QN] getNet]
  }
}

# Nets below a set of registers whose cone holds only those registers
proc cone_within {net allowed depth} {
  global cone_seen
  set key "[$net getName] $depth"
  if {[info exists cone_seen($key)]} {
    return $cone_seen($key)
  }
  set driver [driver_of $net]
  set result 0
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set result [expr {[lsearch -exact $allowed $net] >= 0}]
    } elseif {$depth > 0} {
      set result 1
      foreach iterm [input_pins $inst] {
        if {![cone_within [$iterm getNet] $allowed [expr {$depth - 1}]]} {
          set result 0
          break
        }
      }
    }
  }
  set cone_seen($key) $result
  return $result
}

proc cone_candidates {outputs} {
  global cone_seen
  array unset cone_seen
  set candidates {}
  set frontier {}
  foreach net $outputs {
    lappend frontier {*}[tree_nets [net_tree $net]]
  }
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        set out [output_net $inst]
        if {$out eq "NULL" || [lsearch -exact $candidates $out] >= 0} continue
        if {![cone_within $out $outputs 6]} continue
        lappend candidates $out
        lappend next $out
      }
    }
    set frontier $next
  }
  return $candidates
}

set drain_gates 0
for {set entry 0} {[[ord::get_db_block] findInst "u_flip_engine.g_entry\\\[$entry\\\].drain_count\\\[6\\\]_reg"] ne "NULL"} {incr entry} {
  set count_n [register_output u_flip_engine.g_entry\[$entry\].drain_count\[6\]_reg]
  set state_n [register_bits "u_flip_engine.state\[$entry\]\[%d\]_reg"]
  set owed_n [register_bits "u_flip_engine.g_entry\[$entry\].owed\[%d\]_reg"]
  set pins {}
  foreach inst $hold_cone {
    foreach iterm [input_pins $inst] {
      if {[net_root [$iterm getNet]] eq [list $count_n 0]} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] != 1} {
    error "b0: no single ~drain_count\[6\] pin of entry $entry in the host_hold cone"
  }
  set hold_point [centre [[lindex $pins 0] getInst]]

  # cancel_settled = state 3 & owed 0, with the QN outputs as inputs (bit 0 first)
  set variables [concat $state_n $owed_n]
  set settled_table ""
  for {set row 0} {$row < 1024} {incr row} {
    append settled_table [expr {($row & 7) == 4 && ($row >> 3) == 127}]
  }
  set zero_table "[string repeat 0 127]1"
  set settled {}
  set owed_zero {}
  set owed_zero_n {}
  foreach net [cone_candidates $variables] {
    set table [truth_table $net $variables]
    if {$table eq $settled_table} {
      set settled $net
    }
  }
  if {$settled eq ""} {
    foreach net [cone_candidates $owed_n] {
      set table [truth_table $net $owed_n]
      if {$table eq $zero_table} { set owed_zero $net }
      if {$table eq [string map {0 1 1 0} $zero_table]} { set owed_zero_n $net }
    }
    if {$owed_zero_n eq ""} {
      if {$owed_zero eq ""} {
        error "b0: no owed == 0 net for entry $entry"
      }
      set owed_zero_n [spare_gate $change inv [centre [[driver_of $owed_zero] getInst]] [list A $owed_zero]]
    }
    # These gates sit by the state registers, whose outputs are slow already, and only their output
    # runs to the hold gate.
    set sources [lmap net [concat $state_n $owed_zero_n] { [driver_of $net] getInst }]
    set settled_point [mean_point $sources]
    set low_bits [spare_nor $change $settled_point [lindex $state_n 0] [lindex $state_n 1]]
    set state_3_n [spare_gate $change nand2 $settled_point [list A $low_bits B [lindex $state_n 2]]]
    set settled [spare_nor $change $settled_point $state_3_n $owed_zero_n]
  }

  # The drain-hold gate sits halfway between the hold gate and the entry's state register and
  # cancel_settled, so that no wire into or out of it runs the whole way. At the hold gate, wires of
  # 90 to 145 um behind x1 drivers had 375 to 445 ps of slew at SS.
  set state_point [centre [[driver_of [lindex $state_n 2]] getInst]]
  set settled_pin [nearest_pin $settled $hold_point]
  set point [list [expr {[lindex $hold_point 0] / 2 + ([lindex $state_point 0] + [lindex $settled_pin 0]) / 4}] \
    [expr {[lindex $hold_point 1] / 2 + ([lindex $state_point 1] + [lindex $settled_pin 1]) / 4}]]
  puts "b0: drain hold of entry $entry at [lmap value $point { expr {$value / 1000.0} }] um, hold gate\
    [lmap value $hold_point { expr {$value / 1000.0} }] um"

  set count [nearest_tap [net_tree $count_n] 1 $point]
  if {$count eq "NULL"} {
    set count [spare_gate $change inv $point [list A $count_n]]
  }
  set drain_state [local_tap $change [net_tree [lindex $state_n 2]] 1 $point]
  set qualified_n [spare_gate $change aoi22 $point [list A1 $count A2 $drain_state B1 $count B2 $settled]]
  reconnect [lindex $pins 0] $qualified_n
  incr drain_gates
}
puts "b0: drain hold qualified on $drain_gates entries"
