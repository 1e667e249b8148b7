# B0 metal-only ECO on the routed A0 database of hdmb
# STEP=edit applies the changes to A0's final database, and held_route.tcl then routes the changed
# nets with every other wire held. STEP=timing reports the match-term paths.
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(B0_DIR)
file mkdir $out_dir
set changed_file $out_dir/b0_changed_nets.txt

# Netlist queries
# Buffers and inverters, hold buffers among them, are looked through wherever a tap is traced.
proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [master_of $inst]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "b0: no instance $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Net list of a buffer tree: {net polarity} pairs from the given net down through buffers and
# inverters, polarity 1 where the signal is inverted
proc net_tree {net} {
  set tree [list [list $net 0]]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    lassign [lindex $tree $index] current polarity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer $inst] && ![is_inverter $inst]} continue
      set next [output_net $inst]
      if {$next eq "NULL"} continue
      lappend tree [list $next [expr {$polarity ^ [is_inverter $inst]}]]
    }
  }
  return $tree
}

# Root of a net above its buffers and inverters, as {net polarity}
proc net_root {net} {
  set polarity 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![is_buffer $inst] && ![is_inverter $inst]} break
    set polarity [expr {$polarity ^ [is_inverter $inst]}]
    set net [[lindex [input_pins $inst] 0] getNet]
  }
  return [list $net $polarity]
}

# Load pins of a whole tree that are not buffers or inverters, as {iterm polarity}
proc tree_loads {tree} {
  set loads {}
  foreach entry $tree {
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_inverter $inst]} continue
      lappend loads [list $iterm $polarity]
    }
  }
  return $loads
}

proc tree_nets {tree} {
  return [lmap entry $tree { lindex $entry 0 }]
}

proc register_output {name} {
  set inst [find_inst $name]
  return [[$inst findITerm QN] getNet]
}

# Instances or pins without repeats, in name order. Sorting the handles themselves would follow their
# addresses, which change from run to run, and with them the load groups and the spares taken.
proc by_name {objects} {
  set keyed {}
  foreach object $objects {
    if {[string match *dbITerm* $object]} {
      set key "[[$object getInst] getName]/[[$object getMTerm] getName]"
    } else {
      set key [$object getName]
    }
    lappend keyed [list $key $object]
  }
  return [lmap entry [lsort -unique -index 0 $keyed] { lindex $entry 1 }]
}

# Centre of an instance in DBU
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Net of a tree in the wanted polarity whose nearest pin is closest to a point
proc nearest_tap {tree polarity point} {
  set best NULL
  set best_cost {}
  foreach entry $tree {
    lassign $entry net net_polarity
    if {$net_polarity != $polarity} continue
    foreach iterm [$net getITerms] {
      set cost [distance [centre [$iterm getInst]] $point]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
  }
  return $best
}

# Centre of the pin of a net nearest to a point
proc nearest_pin {net point} {
  set best {}
  set best_cost {}
  foreach iterm [$net getITerms] {
    set at [centre [$iterm getInst]]
    set cost [distance $at $point]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $at
      set best_cost $cost
    }
  }
  return $best
}

# Spare cells
# A spare is free while its inputs are on its group's tie net and its output is open. A taken spare
# leaves the tie net, so the group's tie net and the spare's new nets are rerouted.
set spare_pattern {^spare_([0-9]+)_([0-9]+)_([0-9]+)_(nand2|nor2|inv|aoi21|aoi22|flop)_[0-9]+$}
proc find_free_spares {} {
  global spare_pattern spares_free
  set spares_free [dict create nand2 {} nor2 {} inv {} aoi21 {} aoi22 {} flop {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $spare_pattern [$inst getName] -> column row group kind]} continue
    set low "spare_${column}_${row}_${group}_low"
    set free 1
    foreach iterm [input_pins $inst] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SE SI}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $low} {
        set free 0
      }
    }
    if {$kind ne "flop" && [output_net $inst] ne "NULL"} {
      set free 0
    }
    if {$free} {
      dict lappend spares_free $kind $inst
    }
  }
}

set changed_nets {}
proc mark_changed {net} {
  global changed_nets
  if {$net ne "NULL"} {
    dict set changed_nets [$net getName] 1
  }
}

proc reconnect {iterm net} {
  mark_changed [$iterm getNet]
  mark_changed $net
  $iterm disconnect
  $iterm connect $net
}

set spare_count {}
set spare_log {}
proc take_spare {change kind point} {
  global spares_free spare_count spare_log
  set best {}
  set best_cost {}
  foreach inst [dict get $spares_free $kind] {
    set cost [distance [centre $inst] $point]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "b0: no free spare $kind"
  }
  dict set spares_free $kind [lsearch -all -inline -not -exact [dict get $spares_free $kind] $best]
  dict incr spare_count $change
  lappend spare_log "$change [$best getName] [master_of $best] [format %.1f [expr {$best_cost / 1000.0}]]"
  $best setDoNotTouch 0
  return $best
}

# New gate from a free spare: inputs as {pin net ...}, output on a new net
set gate_index 0
proc spare_gate {change kind point inputs} {
  global gate_index
  set inst [take_spare $change $kind $point]
  dict for {pin net} $inputs {
    reconnect [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create [ord::get_db_block] "b0_${change}_[incr gate_index]"]
  [$inst findITerm Y] connect $net
  mark_changed $net
  $inst setDoNotTouch 1
  return $net
}

# A NOR2 also comes from an AOI21 or AOI22 with its pins paired, whichever free spare is nearest.
proc spare_nor {change point a b} {
  global spares_free
  set best {}
  set best_cost {}
  foreach kind {nor2 aoi21 aoi22} {
    foreach inst [dict get $spares_free $kind] {
      set cost [distance [centre $inst] $point]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $kind
        set best_cost $cost
      }
    }
  }
  switch $best {
    nor2 { set inputs [dict create A $a B $b] }
    aoi21 { set inputs [dict create A1 $a A2 $a B $b] }
    aoi22 { set inputs [dict create A1 $a A2 $a B1 $b B2 $b] }
    default { error "b0: no free spare for a NOR2" }
  }
  return [spare_gate $change $best $point $inputs]
}

# Tap of a tree in the wanted polarity for a load at a point. Where no net of that polarity has a pin
# within 20 um, a spare inverter by the nearest pin of the other polarity drives the long wire, so
# that the A0 driver and its other loads do not carry it.
set tap_reach 20000
proc has_local_tap {tree polarity point {reach {}}} {
  global tap_reach
  if {$reach eq ""} {
    set reach $tap_reach
  }
  set net [nearest_tap $tree $polarity $point]
  return [expr {$net ne "NULL" && [distance [nearest_pin $net $point] $point] <= $reach}]
}
proc local_tap {change tree polarity point {reach {}}} {
  if {[has_local_tap $tree $polarity $point $reach]} {
    return [nearest_tap $tree $polarity $point]
  }
  set source [nearest_tap $tree [expr {1 - $polarity}] $point]
  if {$source eq "NULL"} {
    return [nearest_tap $tree $polarity $point]
  }
  return [spare_gate $change inv [nearest_pin $source $point] [list A $source]]
}

# Logic function of a cell output, from Liberty, for checks on the traced taps
proc cell_function {inst pin} {
  set cell [get_lib_cells */[master_of $inst]]
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port name] eq $pin} {
      return [$port function]
    }
  }
  error "b0: no function for [master_of $inst]/$pin"
}

# Value of a net for 0/1 values of some nets, through the gates above it; "" if a net without a value
# is reached
proc net_value {net values {depth 6}} {
  if {[dict exists $values [$net getName]]} {
    return [dict get $values [$net getName]]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || $depth == 0} {
    return ""
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return ""
  }
  set expression [cell_function $inst [[$driver getMTerm] getName]]
  foreach iterm [input_pins $inst] {
    set value [net_value [$iterm getNet] $values [expr {$depth - 1}]]
    if {$value eq ""} {
      return ""
    }
    set expression [regsub -all "\\m[[$iterm getMTerm] getName]\\M" $expression $value]
  }
  set expression [string map {* && + || ! !} $expression]
  return [expr "($expression) ? 1 : 0"]
}

# Truth table of a net over a list of nets, as a string of 0/1 from all zeros upwards
proc truth_table {net inputs} {
  set table ""
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    set values {}
    set bit 0
    foreach input $inputs {
      dict set values [$input getName] [expr {($row >> $bit) & 1}]
      incr bit
    }
    set value [net_value $net $values]
    if {$value eq ""} {
      return ""
    }
    append table $value
  }
  return $table
}

# Core reset tree, active high at polarity 0
# The last synchronizer stage drives the test-mode bypass, whose output is the reset with test_mode low.
proc core_reset_tree {} {
  set stage [register_output u_core_reset_sync.u_sync.sync_stage\[0\]_reg]
  set loads [$stage getITerms]
  set bypass {}
  foreach iterm $loads {
    if {[$iterm isInputSignal]} {
      set bypass [$iterm getInst]
    }
  }
  set root [output_net $bypass]
  set test_mode [[[ord::get_db_block] findBTerm test_mode] getNet]
  set port_reset [[[ord::get_db_block] findBTerm core_rst_n] getNet]
  foreach qn {0 1} {
    foreach port {0 1} {
      set values [dict create [$stage getName] $qn [$test_mode getName] 0 [$port_reset getName] $port]
      if {[net_value $root $values] ne $qn} {
        error "b0: [$bypass getName] is not the reset bypass of [$stage getName]"
      }
    }
  }
  return [net_tree $root]
}

source [file join $flow_dir lists.tcl]

if {$::env(STEP) eq "edit"} {

  source [file join $flow_dir setup.tcl]
  set block [ord::get_db_block]
  find_free_spares

  # Changes
  # Each change script leaves its spare count in spare_count.
  foreach change {change2 change1} {
    source [file join $flow_dir b0_$change.tcl]
    puts "b0: $change uses [dict get $spare_count $change] spare gates"
  }
  write_list $out_dir/b0_spares.rpt [concat \
    [lmap change {change1 change2} { format "%s gates %d" $change [dict get $spare_count $change] }] $spare_log]

  # Changed nets keep their wires here, since the route step keeps their V1 landings.
  set names [lsort [dict keys $changed_nets]]
  write_list $changed_file $names
  set taken {}
  foreach line $spare_log {
    if {[regexp {^change[0-9]+ (spare_\S+)} $line -> name]} {
      lappend taken $name
    }
  }
  write_list $out_dir/b0_release_cells.txt [lsort -unique $taken]
  puts "b0: [llength $names] nets to route"
  write_db $out_dir/b0_edit.odb
  write_def $out_dir/b0_edit.def
  write_verilog $out_dir/b0_edit.v

} elseif {$::env(STEP) eq "timing"} {

  # Slack of the match-term paths and of the whole block, on extracted wires at SS and FF
  source [file join $flow_dir setup.tcl]
  source [file join $flow_dir modes.tcl]
  read_flow_constraints
  # The extracted wires reach the timer only through a SPEF, as in the ECO stage of the A0 flow.
  if {![info exists ::env(SPEF)]} {
    set ::env(SPEF) $out_dir/[file rootname [file tail $::env(INPUT_DB)]]_[string range [exec sha1sum $::env(INPUT_DB)] 0 7].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
  }
  read_spef $::env(SPEF)
  set channel [open $out_dir/b0_match_gates.txt]
  set gates [split [string trim [read $channel]] "\n"]
  close $channel
  foreach gate $gates {
    set pin [get_pins -of_objects [get_cells $gate] -filter "direction == output"]
    set path [find_timing_paths -through $pin -path_delay max -corner ss]
    puts [format "timing: %s %s setup %.1f ps at ss" $gate [get_property [get_cells $gate] ref_name] \
      [get_property $path slack]]
  }

  # Paths through the taken spares. In A0 only the spare flops, on their scan chains, have any.
  set channel [open $out_dir/b0_release_cells.txt]
  set spares [split [string trim [read $channel]] "\n"]
  close $channel
  set worst [dict create max {} min {}]
  foreach name $spares {
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {![llength [get_nets -quiet -of_objects $pin]]} continue
    foreach {kind corner} {max ss min ff} {
      set path [find_timing_paths -through $pin -path_delay $kind -corner $corner]
      if {![llength $path]} continue
      set slack [get_property $path slack]
      if {[dict get $worst $kind] eq "" || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $name]
      }
    }
  }
  if {[dict get $worst max] ne "" && [dict get $worst min] ne ""} {
    puts [format "timing: spares worst setup %.1f ps at ss (%s), worst hold %.1f ps at ff (%s)" \
      {*}[dict get $worst max] {*}[dict get $worst min]]
  }
  puts [format "timing: worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay max -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -format end -group_path_count 3 -digits 1
  report_check_types -max_slew -max_capacitance -violators -corner ss
}
