# B0 change 1: marked host writes bypass the conflict queue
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

# Whether a pin at 1 sets a gate's output to OUTPUT whatever its other pins are, so that the output
# is that pin ORed with the rest, or for 0 the inverse of that OR
proc forces {inst pin output} {
  set others [lsearch -all -inline -not -exact [lmap iterm [input_pins $inst] { [$iterm getMTerm] getName }] $pin]
  for {set row 0} {$row < (1 << [llength $others])} {incr row} {
    set values [dict merge [row_values $others $row] [dict create $pin 1]]
    if {[gate_value $inst $values] != $output} {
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
      if {$through ne "" && [forces [$driver getInst] [[$through getMTerm] getName] 1]} {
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
# A0 also has ~bias_bit as a net of its own, the OR of the product gate's inputs other than ~hit, or
# bias_bit as their NOR.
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

# Inputs are compared above their buffers, since the placement's repair may feed the product gate
# and the ~bias_bit gate from different copies of one signal (on the layout of a139e40, a BUFx6f).
proc signal_of {net} {
  lassign [net_root $net] root polarity
  return "[$root getName] $polarity"
}
set product_inputs [lsort [lmap iterm [input_pins $product_gate] { signal_of [$iterm getNet] }]]
set bias_n {}
foreach iterm [input_pins $product_gate] {
  foreach load [tree_loads [net_tree [lindex [net_root [$iterm getNet]] 0]]] {
    set inst [[lindex $load 0] getInst]
    if {$inst eq $product_gate} continue
    set inputs [lsort [lmap pin [input_pins $inst] { signal_of [$pin getNet] }]]
    if {[llength $inputs] != [llength $product_inputs] - 1} continue
    set subset 1
    foreach input $inputs {
      if {[lsearch -exact $product_inputs $input] < 0} {
        set subset 0
      }
    }
    # An OR gives ~bias_bit, and a NOR gives bias_bit, whose loads see ~bias_bit behind an inverter.
    foreach output {1 0} {
      set joined 1
      foreach pin [input_pins $inst] {
        if {![forces $inst [[$pin getMTerm] getName] $output]} {
          set joined 0
        }
      }
      if {$subset && $joined} {
        set bias_n [output_net $inst]
        set bias_polarity [expr {1 - $output}]
      }
    }
  }
}
if {$bias_n eq ""} {
  error "b0: no ~bias_bit net beside the product gate [$product_gate getName]"
}
set sites 0
foreach load [tree_loads [net_tree $bias_n]] {
  lassign $load iterm polarity
  if {$polarity != $bias_polarity} continue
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
puts "b0: ~bias_bit [$bias_n getName] (inverted: $bias_polarity), $sites gates with P inside"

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
