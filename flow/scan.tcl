# Scan insertion
# This file runs twice. As its own stage it swaps the flops, and place.tcl sources it again once the
# cells have positions, to stitch the chains.
if {![info exists flow_dir]} {
  source [file join [file dirname [info script]] setup.tcl]
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

if {$::env(STEP) eq "swap"} {

  # Swap
  # Every DFFHQN becomes the SDFH of its drive and Vt. Both have only QN, so the function keeps its
  # polarity. The reset synchronizers are DFFASRHQN, which has no scan twin, and stay as they are.
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_unscanned"
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan: $swapped flops swapped"

  global_connect
  write_db $build_dir/3_1_scan.odb

} else {

  # Clock domain of each scan flop
  # Walk back from the clock pin through clock gates and buffers to the port.
  proc clock_port {net} {
    while {1} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "clock net [$net getName] has no driver"
      }
      set source_pin ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
          set source_pin $iterm
        }
      }
      set net [$source_pin getNet]
    }
  }

  # Gating group of each scan flop
  # The clock gate that drives its clock pin, or the port for a free-running flop.
  proc gating_group {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [[$iterm getInst] getName]
      }
    }
    return [[lindex [$net getBTerms] 0] getName]
  }

  set domain_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set port [clock_port $clock_net]
    set box [$inst getBBox]
    dict lappend domain_flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] [gating_group $clock_net]]
  }

  # Chain order
  # Chains 0 to 14 take the core_clk flops and chain 15 the cfg_clk flops, so no chain crosses clocks.
  # The core flops are cut into 15 bands of equal count by height. Each chain runs east along the
  # upper half of its band and back west along the lower half, so both of its ends are near the
  # west edge where the scan pins are.
  # Within each half, the flops behind one clock gate follow each other inside windows of 20 um
  # along x, each gate's run at its mean x in the window. On the first routed run 7,700 of the 13,800
  # links joined flops of different gates or a gate and the free tree, whose skew cost 7,700 hold
  # buffers. Whole-band runs joined even fewer gates but quadrupled the scan wire.
  proc group_runs {flops decreasing} {
    set window [expr {20 * [[ord::get_db_block] getDefUnits]}]
    set sums {}
    set counts {}
    foreach flop $flops {
      set key [list [expr {[lindex $flop 1] / $window}] [lindex $flop 3]]
      dict incr sums $key [lindex $flop 1]
      dict incr counts $key
    }
    set keyed {}
    foreach flop $flops {
      set key [list [expr {[lindex $flop 1] / $window}] [lindex $flop 3]]
      lappend keyed [list [lindex $key 0] [expr {[dict get $sums $key] / [dict get $counts $key]}] \
        [lindex $key 1] {*}$flop]
    }
    set order [expr {$decreasing ? "-decreasing" : "-increasing"}]
    set keyed [lsort -integer $order -index 4 $keyed]
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -integer $order -index 1 $keyed]
    set keyed [lsort -integer $order -index 0 $keyed]
    return [lmap item $keyed { lrange $item 3 end }]
  }

  proc order_band {flops} {
    set flops [lsort -integer -index 2 $flops]
    set half [expr {[llength $flops] / 2}]
    set west_to_east [group_runs [lrange $flops $half end] 0]
    set east_to_west [group_runs [lrange $flops 0 [expr {$half - 1}]] 1]
    return [concat $west_to_east $east_to_west]
  }

  set chains {}
  set core_flops [lsort -integer -decreasing -index 2 [dict get $domain_flops core_clk]]
  set core_count [llength $core_flops]
  set first 0
  for {set chain 0} {$chain < 15} {incr chain} {
    set next [expr {($chain + 1) * $core_count / 15}]
    lappend chains [order_band [lrange $core_flops $first [expr {$next - 1}]]]
    set first $next
  }
  lappend chains [order_band [dict get $domain_flops cfg_clk]]
  if {[dict size $domain_flops] != 2} {
    error "scan flops on clocks other than core_clk and cfg_clk: [dict keys $domain_flops]"
  }

  # Stitch
  # SDFH passes its scan input to QN inverted, so a chain of odd length gets an inverter in front of
  # its scan output. Every chain then shifts without inversion from scan_in to scan_out. The constant
  # driver that stood in for each scan output in the netlist is removed.
  # The chain list names the flops as the Verilog netlist does, without the database's escapes.
  set chain_file [open $build_dir/hdmb_scan_chains.txt w]
  set chain 0
  foreach flops $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set names {}
    foreach flop $flops {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
      lappend names [string map {\\ {}} [$inst getName]]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    set iterms [$old_net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      error "scan_out\[$chain\] is not driven by a cell of its own"
    }
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    $scan_out disconnect
    odb::dbNet_destroy $old_net

    set length [llength $flops]
    if {$length % 2} {
      set tail [lindex $flops end]
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] "scan_out_inverter_$chain"]
      $inverter setLocation [lindex $tail 1] [lindex $tail 2]
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_out\[$chain\]"]
      [$inverter findITerm Y] connect $net
    }
    $scan_out connect $net

    set clock [expr {$chain < 15 ? "core_clk" : "cfg_clk"}]
    puts $chain_file "chain $chain clock $clock length $length scan_in\[$chain\] scan_out\[$chain\] inverter [expr {$length % 2}]"
    foreach name $names {
      puts $chain_file "  $name"
    }
    puts "scan: chain $chain on $clock, $length flops"
    incr chain
  }
  close $chain_file
  global_connect
}
