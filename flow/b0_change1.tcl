# B0 change 1: marked host writes bypass the conflict queue, and a cancelled flip owed a GO raises no drain hold
# With bypass = s2_request.write & marked, the S2 terms become (~hit & ~bias) | bypass wherever
# (~hit & ~bias) decides a host request, which gives the patched pass and enqueue.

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
foreach register [cone_registers [[[find_inst u_lookup.decided_write_reg] findITerm D] getNet] 8] {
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

# Product and early term
# prev_enqueued records ~rst & s2_may_enqueue & (hit | bias_bit). Its D gate is a NOR2 of the product
# P = ~hit & ~bias_bit and of the early term ~(s2_may_enqueue & ~rst), which is the input that carries
# s2_may_enqueue.
set record_root [lindex [net_root [[[find_inst u_lookup.prev_enqueued_reg] findITerm D] getNet]] 0]
set record_gate [[driver_of $record_root] getInst]
if {![regexp {^NOR2x} [master_of $record_gate]]} {
  error "b0: the D gate of prev_enqueued is no NOR2"
}
set product {}
set early_n {}
set may_enqueue_positive [net_tree $may_enqueue]
foreach iterm [input_pins $record_gate] {
  lassign [net_root [$iterm getNet]] root polarity
  set driver [[driver_of $root] getInst]
  if {[llength [pins_on $driver $may_enqueue_positive]] && !$polarity} {
    set early_n $root
  } elseif {!$polarity} {
    set product $root
  }
}
if {$product eq "" || $early_n eq ""} {
  error "b0: product or early term not found at [$record_gate getName]"
}
set early_tree [net_tree $early_n]
puts "b0: product [$product getName] by [[[driver_of $product] getInst] getName], early term [$early_n getName]"

# Value of a cell's output for pin values, from its Liberty function
proc gate_value {inst values} {
  set expression [cell_function $inst [[[driver_of [output_net $inst]] getMTerm] getName]]
  dict for {pin value} $values {
    set expression [regsub -all "\\m$pin\\M" $expression $value]
  }
  return [expr "([string map {* && + || ! !} $expression]) ? 1 : 0"]
}

# Values of some pins for one row of their truth table, the first pin in bit 0
proc row_values {names row} {
  set values {}
  set bit 0
  foreach name $names {
    dict set values $name [expr {($row >> $bit) & 1}]
    incr bit
  }
  return $values
}

# Pins of a gate that form an OR with a given pin: the output sees only their OR
proc or_partners {inst pin} {
  set names [lmap iterm [input_pins $inst] { [$iterm getMTerm] getName }]
  set partners {}
  foreach partner $names {
    if {$partner eq $pin} continue
    set others [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $names $pin] $partner]
    set joined 1
    for {set row 0} {$row < (1 << [llength $others]) && $joined} {incr row} {
      set values [row_values $others $row]
      set one [gate_value $inst [dict merge $values [dict create $pin 1 $partner 0]]]
      set other_one [gate_value $inst [dict merge $values [dict create $pin 0 $partner 1]]]
      set both [gate_value $inst [dict merge $values [dict create $pin 1 $partner 1]]]
      set joined [expr {$one == $other_one && $one == $both}]
    }
    if {$joined} {
      lappend partners $partner
    }
  }
  return $partners
}

# Whether a pin at 1 sets a gate's output to 1 whatever its other pins are, so that the output is
# that pin ORed with the rest
proc forces_one {inst pin} {
  set others [lsearch -all -inline -not -exact [lmap iterm [input_pins $inst] { [$iterm getMTerm] getName }] $pin]
  for {set row 0} {$row < (1 << [llength $others])} {incr row} {
    set values [dict merge [row_values $others $row] [dict create $pin 1]]
    if {![gate_value $inst $values]} {
      return 0
    }
  }
  return 1
}

# Loads of the product
# Every load sees P through an OR with another pin, and (P | bypass) | X equals P | (X | bypass).
# So the bypass joins that partner pin, which is early, and the path from the bias bank gains no
# level. The partner is chosen in this order: ~s2_may_enqueue, the early term, ~s2_in_window for
# pass, ~s2_request.write, an OR gate that drives only this pin and ORs ~s2_may_enqueue into its
# output, and else any partner. The bypass implies hit, so a load that is no host decision sees no
# change.
set kinds [dict create enqueue [list $may_enqueue_tree 0] early [list $early_tree 0] window [list $window_tree 0] \
  write [list $write_tree 0]]

# Partners of one kind or another, as {kind pin} in the order above
proc kind_options {partners} {
  global kinds
  set options {}
  foreach kind {enqueue early window write} {
    set tree [lindex [dict get $kinds $kind] 0]
    foreach partner $partners {
      set position [lsearch -exact -index 0 $tree [$partner getNet]]
      if {$position >= 0 && [lindex $tree $position 1] == 0} {
        lappend options [list $kind $partner]
        break
      }
    }
  }
  return $options
}

set items {}
foreach load [tree_loads [net_tree $product]] {
  lassign $load iterm polarity
  set inst [$iterm getInst]
  if {$polarity} {
    error "b0: [$inst getName] sees the product inverted"
  }
  set partners [lmap name [or_partners $inst [[$iterm getMTerm] getName]] { $inst findITerm $name }]
  set options [kind_options $partners]
  if {![llength $options]} {
    foreach partner $partners {
      set driver [driver_of [$partner getNet]]
      if {$driver eq "NULL" || [llength [[$partner getNet] getITerms]] != 2} continue
      set through [lindex [pins_on [$driver getInst] $may_enqueue_tree] 0]
      if {$through ne "" && [forces_one [$driver getInst] [[$through getMTerm] getName]]} {
        lappend options [list enqueue $through]
        break
      }
    }
  }
  if {![llength $options] && [llength $partners]} {
    lassign [net_root [[lindex $partners 0] getNet]] root polarity
    dict set kinds [$root getName] [list [net_tree $root] $polarity]
    lappend options [list [$root getName] [lindex $partners 0]]
  }
  if {![llength $options]} {
    error "b0: no partner of the product at [$inst getName]"
  }
  lappend items [list $options [centre $inst]]
}

# Products inside gates
# A0 also has ~bias_bit as a net of its own, the OR of the product gate's inputs other than ~hit.
# A gate that ANDs it with another pin and ORs that product with a partner of one of the kinds above
# forms P inside itself, for the tail bits and the waiting FIFO, and the partner takes the bypass as
# for a load of P. Gates whose product has no such partner decide device requests and allocations,
# which the bypass leaves alone.
proc product_partners {inst first second} {
  set names [lmap iterm [input_pins $inst] { [$iterm getMTerm] getName }]
  set partners {}
  foreach partner $names {
    if {$partner in [list $first $second]} continue
    set others [lsearch -all -inline -not -regexp $names "^($first|$second|$partner)\$"]
    set joined 1
    set seen 0
    for {set row 0} {$row < (1 << [llength $others]) && $joined} {incr row} {
      set values [row_values $others $row]
      set outputs {}
      foreach {a b c} {0 0 0 0 1 0 1 0 0 1 1 0 0 0 1 0 1 1 1 0 1 1 1 1} {
        dict set outputs "$a$b$c" [gate_value $inst [dict merge $values [dict create $first $a $second $b $partner $c]]]
      }
      set low [lsort -unique [lmap key {000 010 100} { dict get $outputs $key }]]
      set high [lsort -unique [lmap key {110 001 011 101 111} { dict get $outputs $key }]]
      set joined [expr {[llength $low] == 1 && [llength $high] == 1}]
      set seen [expr {$seen || $low ne $high}]
    }
    if {$joined && $seen} {
      lappend partners $partner
    }
  }
  return $partners
}

set product_gate [[driver_of $product] getInst]
set product_inputs [lsort [lmap iterm [input_pins $product_gate] { $iterm getNet }]]
set bias_n {}
foreach net $product_inputs {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $product_gate} continue
    set inputs [lsort [lmap pin [input_pins $inst] { $pin getNet }]]
    if {[llength $inputs] != [llength $product_inputs] - 1} continue
    set subset 1
    foreach input $inputs {
      if {[lsearch -exact $product_inputs $input] < 0} {
        set subset 0
      }
    }
    set ors 1
    foreach pin [input_pins $inst] {
      if {![forces_one $inst [[$pin getMTerm] getName]]} {
        set ors 0
      }
    }
    if {$subset && $ors} {
      set bias_n [output_net $inst]
    }
  }
}
if {$bias_n eq ""} {
  error "b0: no ~bias_bit net beside the product gate [$product_gate getName]"
}
set sites 0
foreach load [tree_loads [net_tree $bias_n]] {
  lassign $load iterm polarity
  if {$polarity} continue
  set inst [$iterm getInst]
  set first [[$iterm getMTerm] getName]
  foreach pin [input_pins $inst] {
    set second [[$pin getMTerm] getName]
    if {$second eq $first} continue
    set options [kind_options [lmap name [product_partners $inst $first $second] { $inst findITerm $name }]]
    if {[llength $options]} {
      lappend items [list $options [centre $inst]]
      incr sites
      break
    }
  }
}
puts "b0: ~bias_bit [$bias_n getName], $sites gates with P inside"

# Bypass from the write bit and marked
# marked has no net of its own in A0. The D gate of the MARKED_COUNT event flag is an AOI21 with
# ~(s2_may_enqueue & ~rst) on B and the two halves of ~marked on A1 and A2, so bypass is an AOI21 of
# those halves, each taken above its hold buffers, and of ~s2_request.write. Each group of nearby
# loads has its own copy by the event gate, so that every long wire is driven by a spare of its own
# and no A0 net carries one.
set event_root [lindex [net_root [[[find_inst u_lookup.marked_event_reg] findITerm D] getNet]] 0]
set event_gate [[driver_of $event_root] getInst]
if {![regexp {^AOI21x} [master_of $event_gate]]} {
  error "b0: the marked event gate [$event_gate getName] is no AOI21"
}
set marked_halves {}
foreach pin {A1 A2} {
  lassign [net_root [[$event_gate findITerm $pin] getNet]] root polarity
  set matches [lsearch -all -glob [lmap inst [cone_registers $root 6] { $inst getName }] u_lookup.s2_flip_match_q*]
  if {$polarity || ![llength $matches]} {
    error "b0: pin $pin of the marked event gate carries no half of ~marked"
  }
  lappend marked_halves $root
}

# Load groups, each load joining the group whose mean point is nearest to it, where that is within
# 40 um
set group_reach 40000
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

# Partner kinds of a group, fewest first: the kind that most of its open loads can take, in the
# order of the options on a tie
proc group_pins {group} {
  set chosen [dict create]
  while {[llength $group]} {
    set counts [dict create]
    foreach item $group {
      foreach option [lindex $item 0] {
        dict incr counts [lindex $option 0]
      }
    }
    set best {}
    foreach item $group {
      foreach option [lindex $item 0] {
        set kind [lindex $option 0]
        if {$best eq "" || [dict get $counts $kind] > [dict get $counts $best]} {
          set best $kind
        }
      }
    }
    set open {}
    foreach item $group {
      set option [lsearch -inline -index 0 [lindex $item 0] $best]
      if {$option eq ""} {
        lappend open $item
      } else {
        dict lappend chosen $best [lindex $option 1]
      }
    }
    set group $open
  }
  return $chosen
}

# Partner | bypass, for the pins of each kind: NOR2 and inverter of the partner and bypass, or where
# the inverted partner has a tap by the pins, NAND2 of it and ~bypass. The inverter of bypass that
# the second way takes pays off from two such kinds in a group.
proc pin_insts {pins} {
  return [lmap iterm $pins { $iterm getInst }]
}

# Spare inverters that local_tap takes for a polarity at a point
proc tap_cost {tree polarity point {reach {}}} {
  if {[has_local_tap $tree $polarity $point $reach] || [nearest_tap $tree [expr {1 - $polarity}] $point] eq "NULL"} {
    return 0
  }
  return 1
}
set index 0
foreach group $groups {
  set pins_by_kind [group_pins $group]
  puts "b0: load group [incr index]: [lmap {kind pins} $pins_by_kind { format {%s %d} $kind [llength $pins] }]"
  set write_n [local_tap $change $write_tree 0 [centre $event_gate]]
  set bypass [spare_gate $change aoi21 [centre $event_gate] [list A1 [lindex $marked_halves 0] \
    A2 [lindex $marked_halves 1] B $write_n]]
  set tapped {}
  dict for {kind pins} $pins_by_kind {
    lassign [dict get $kinds $kind] tree polarity
    if {![tap_cost $tree [expr {1 - $polarity}] [mean_point [pin_insts $pins]]]} {
      lappend tapped $kind
    }
  }
  if {[llength $tapped] < 2} {
    set tapped {}
  } else {
    set bypass_n [spare_gate $change inv [mean_point [pin_insts [concat {*}[dict values $pins_by_kind]]]] [list A $bypass]]
  }
  dict for {kind pins} $pins_by_kind {
    lassign [dict get $kinds $kind] tree polarity
    set point [mean_point [pin_insts $pins]]
    if {[lsearch $tapped $kind] >= 0} {
      set partner_n [local_tap $change $tree [expr {1 - $polarity}] $point]
      set joined [spare_gate $change nand2 $point [list A $partner_n B $bypass_n]]
    } else {
      set partner [local_tap $change $tree $polarity $point]
      set joined [spare_gate $change inv $point [list A [spare_nor $change $point $partner $bypass]]]
    }
    foreach iterm $pins {
      reconnect $iterm $joined
    }
  }
}
puts "b0: bypass uses [dict get $spare_count $change] spare gates"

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

# Literals of a conjunction that a truth table is, each the index of a variable held at its
# required value, or {} when the table is no conjunction of required values
proc conjunction_literals {table required} {
  set rows [string length $table]
  set variables [llength $required]
  set fixed [lrepeat $variables 1]
  set ones 0
  for {set row 0} {$row < $rows} {incr row} {
    if {[string index $table $row] ne "1"} continue
    incr ones
    for {set bit 0} {$bit < $variables} {incr bit} {
      if {(($row >> $bit) & 1) != [lindex $required $bit]} {
        lset fixed $bit 0
      }
    }
  }
  if {!$ones} {
    return {}
  }
  set literals [lsearch -all -exact $fixed 1]
  for {set row 0} {$row < $rows} {incr row} {
    set expected 1
    foreach bit $literals {
      if {(($row >> $bit) & 1) != [lindex $required $bit]} {
        set expected 0
      }
    }
    if {[string index $table $row] != $expected} {
      return {}
    }
  }
  return $literals
}

# AND of terms {net inverted} on spare gates, as {net inverted}: NOR2 joins two inverted terms, NAND2
# two plain ones
proc and_terms {change point terms} {
  while {[llength $terms] > 1} {
    set plain [lsearch -all -index 1 $terms 0]
    set inverted [lsearch -all -index 1 $terms 1]
    if {[llength $inverted] >= 2} {
      lassign $inverted first second
      set joined [list [spare_nor $change $point [lindex $terms $first 0] [lindex $terms $second 0]] 0]
    } elseif {[llength $plain] >= 2} {
      lassign $plain first second
      set joined [list [spare_gate $change nand2 $point [list A [lindex $terms $first 0] B [lindex $terms $second 0]]] 1]
    } else {
      set first [lindex $plain 0]
      set second [lindex $inverted 0]
      set term_n [spare_gate $change inv $point [list A [lindex $terms $first 0]]]
      set joined [list [spare_nor $change $point $term_n [lindex $terms $second 0]] 0]
    }
    set terms [lreplace [lreplace $terms [expr {max($first, $second)}] [expr {max($first, $second)}]] \
      [expr {min($first, $second)}] [expr {min($first, $second)}]]
    lappend terms $joined
  }
  return [lindex $terms 0]
}


# The host_hold paths have most of a cycle to spare, so the drain-hold gates tap register outputs
# up to 60 um away.
set drain_reach 60000
set drain_gates 0
for {set entry 0} {[[ord::get_db_block] findInst "u_flip_engine.g_entry\\\[$entry\\\].drain_count\\\[6\\\]_reg"] ne "NULL"} {incr entry} {
  set entry_start [dict get $spare_count $change]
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
  set settled {}
  set settled_inverted 0
  foreach net [cone_candidates $variables] {
    set table [truth_table $net $variables]
    if {$table eq $settled_table} {
      set settled $net
      set settled_inverted 0
    } elseif {$settled eq "" && $table eq [string map {0 1 1 0} $settled_table]} {
      set settled $net
      set settled_inverted 1
    }
  }
  # Without that net, cancel_settled is the AND of A0 nets that are each a conjunction of some of its
  # literals, largest first, and of register outputs for the literals that none of them covers. These
  # gates sit by the state registers, whose outputs are slow already, and only their output runs to
  # the hold gate.
  if {$settled eq ""} {
    set required {0 0 1 1 1 1 1 1 1 1}
    set found {}
    foreach net [cone_candidates $variables] {
      set table [truth_table $net $variables]
      foreach polarity {0 1} {
        if {$polarity} {
          set table [string map {0 1 1 0} $table]
        }
        set literals [conjunction_literals $table $required]
        if {[llength $literals] > 1} {
          lappend found [list $net $polarity $literals]
        }
      }
    }
    # The drain-hold gate takes state[2] | cancel_settled, so the literal ~state[2] may be left out
    # or taken.
    set uncovered {0 1 3 4 5 6 7 8 9}
    set chosen_sets {}
    set terms {}
    while {[llength $uncovered]} {
      set best {}
      set best_count 1
      foreach candidate $found {
        set literals [lsearch -all -inline -not -exact [lindex $candidate 2] 2]
        set count 0
        foreach literal $literals {
          if {[lsearch $uncovered $literal] >= 0} {
            incr count
          }
        }
        if {[llength $literals] != $count} continue
        if {$count > $best_count} {
          set best $candidate
          set best_count $count
        }
      }
      if {$best eq ""} break
      lappend chosen_sets [lindex $best 2]
      foreach literal [lindex $best 2] {
        set uncovered [lsearch -all -inline -not -exact $uncovered $literal]
      }
    }

    # Polarities: two terms join best both inverted (one NOR2), three as two plain and one inverted
    # (NAND2, then NOR2), four all plain (two NAND2 and a NOR2)
    set count [expr {[llength $chosen_sets] + [llength $uncovered]}]
    set wanted [dict get {1 {0} 2 {1 1} 3 {0 0 1} 4 {0 0 0 0}} [expr {min($count, 4)}]]
    foreach literal $uncovered {
      set inverted [expr {1 - [lindex $required $literal]}]
      lappend terms [list [lindex $variables $literal] $inverted]
      set position [lsearch $wanted $inverted]
      if {$position >= 0} {
        set wanted [lreplace $wanted $position $position]
      }
    }
    foreach literals $chosen_sets {
      set options [lsearch -all -inline -exact -index 2 $found $literals]
      set pick [lsearch -inline -index 1 $options [lindex $wanted 0]]
      if {$pick eq ""} {
        set pick [lindex $options 0]
      }
      set position [lsearch $wanted [lindex $pick 1]]
      if {$position >= 0} {
        set wanted [lreplace $wanted $position $position]
      }
      lappend terms [lrange $pick 0 1]
    }
    puts "b0: cancel_settled of entry $entry from [lmap term $terms { format {%s%s} [expr {[lindex $term 1] ? "~" : ""}] [[lindex $term 0] getName] }]"
    set settled_point [mean_point [lmap term $terms { [driver_of [lindex $term 0]] getInst }]]
    lassign [and_terms $change $settled_point $terms] settled settled_inverted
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

  # The pin takes ~(drain_count[6] & (state[2] | cancel_settled)), from an AOI22 of the plain
  # terms or from an AOI21 of the register outputs and an inverter, whichever takes fewer spares
  set count_tree [net_tree $count_n]
  set state_tree [net_tree [lindex $state_n 2]]
  set settled_tree [net_tree $settled]
  set plain_cost [expr {1 + [tap_cost $count_tree 1 $point $drain_reach] + [tap_cost $state_tree 1 $point $drain_reach] \
    + [tap_cost $settled_tree $settled_inverted $point $drain_reach]}]
  set inverted_cost [expr {2 + [tap_cost $count_tree 0 $point $drain_reach] + [tap_cost $state_tree 0 $point $drain_reach] \
    + [tap_cost $settled_tree [expr {1 - $settled_inverted}] $point $drain_reach]}]
  if {$plain_cost <= $inverted_cost} {
    set count [local_tap $change $count_tree 1 $point $drain_reach]
    set drain_state [local_tap $change $state_tree 1 $point $drain_reach]
    set settled_plain [local_tap $change $settled_tree $settled_inverted $point $drain_reach]
    set qualified_n [spare_gate $change aoi22 $point [list A1 $count A2 $drain_state B1 $count B2 $settled_plain]]
  } else {
    set count_n_tap [local_tap $change $count_tree 0 $point $drain_reach]
    set drain_state_n [local_tap $change $state_tree 0 $point $drain_reach]
    set settled_n [local_tap $change $settled_tree [expr {1 - $settled_inverted}] $point $drain_reach]
    set qualified [spare_gate $change aoi21 $point [list A1 $drain_state_n A2 $settled_n B $count_n_tap]]
    set qualified_n [spare_gate $change inv $point [list A $qualified]]
  }
  reconnect [lindex $pins 0] $qualified_n
  incr drain_gates
  puts "b0: drain hold of entry $entry by [expr {$plain_cost <= $inverted_cost ? "AOI22" : "AOI21"}],\
    [expr {[dict get $spare_count $change] - $entry_start}] spare gates"
}
puts "b0: drain hold qualified on $drain_gates entries"
