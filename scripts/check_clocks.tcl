# Clock trees of hdmb at each corner of one mode

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow clock_arrivals.tcl]

# Clocks as built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# A test case edits the database or the constraints in memory before the checks.
if {[info exists ::env(CLOCKS_EDIT)] && $::env(CLOCKS_EDIT) ne ""} {
  source $::env(CLOCKS_EDIT)
}

set mode [regsub {^hdmb_} [file rootname [file tail $::env(SDC_FILE)]] ""]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
if {![info exists corners]} {
  set corners {ss ff}
}
set failures 0
puts "clocks: mode $mode, database $::env(INPUT_DB)"

proc check {name passed detail} {
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return [sta::find_pin [pin_name $iterm]]
}

# Parasitics
# Extracted SPEF from the sign-off run when given, else the router's guides, else placement.
set unannotated {}
set spef {}
foreach corner $corners {
  set variable SPEF_[string toupper $corner]
  dict set spef $corner [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
}
set extracted [expr {[join [dict values $spef] ""] ne ""}]
if {$extracted} {
  dict for {corner file} $spef {
    if {$file eq "" || ![file readable $file]} {
      check parasitics 0 "no readable SPEF for corner $corner, given [join [dict values $spef] { and }]"
      exit 1
    }
    set header [open $file]
    set divider /
    while {[gets $header line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider] && ![regexp {^\*D_NET} $line]} {}
    close $header
    sta::set_path_divider $divider
    read_spef -corner $corner $file
    sta::set_path_divider /
  }
  puts "note: parasitics read from the SPEF files [join [dict values $spef] { and }]"
  sta::with_output_to_variable annotation "report_parasitic_annotation -report_unannotated"
  foreach line [split $annotation \n] {
    if {[string match "*partially*" $line]} break
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      dict set unannotated $name 1
    }
  }
  puts "note: [dict size $unannotated] drivers without parasitics in the SPEF"
} else {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      set guided 1
      break
    }
  }
  if {$guided} {
    estimate_parasitics -global_routing
    puts "note: parasitics estimated from the global-route guides, no SPEF given"
  } else {
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement, the database has no route guides and no SPEF was given"
  }
}
sta::worst_slack_cmd max

# Macro clock pins
set macro_masters {fakeram_256x128 fakeregfile_64x64}
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_pins $iterm
    }
  }
}

# Port registers
set port_groups [dict create \
  north [port_registers {m2s_* s2m_* d2h_* h2d_* dmem_*}] \
  west [port_registers {dev_* reg_* scan_in* scan_out*}]]

# Macro leaf buffers
# Each macro clock pin hangs alone on a buffer placed beside it, and that buffer does not hang on a
# net that clocks port registers.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc distance_um {inst iterm} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pin [$iterm getBBox]
  set dx [expr {$x < [$pin xMin] ? [$pin xMin] - $x : ($x > [$pin xMax] ? $x - [$pin xMax] : 0)}]
  set dy [expr {$y < [$pin yMin] ? [$pin yMin] - $y : ($y > [$pin yMax] ? $y - [$pin yMax] : 0)}]
  return [expr {($dx + $dy) / $::dbu}]
}

set leaf_limit 20.0
set shared {}
set distant {}
set port_leaves {}
set farthest 0.0
foreach iterm $macro_pins {
  set name [get_full_name [sta_pin $iterm]]
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  if {$driver eq ""} {
    lappend shared "$name has no driver"
    continue
  }
  set buffer [$driver getInst]
  set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  if {![string match BUF* [[$buffer getMaster] getName]] || $loads != 1} {
    lappend shared "$name on [[$buffer getMaster] getName] [$buffer getName] with $loads loads"
    continue
  }
  set distance [distance_um $buffer $iterm]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $leaf_limit} {
    lappend distant [format "%s has its leaf buffer %s %.1f um away" $name [$buffer getName] $distance]
  }
  set upper [[$buffer findITerm A] getNet]
  if {$upper eq "NULL"} continue
  set crowded 0
  foreach load [$upper getITerms] {
    set owner [string map {\\ ""} [[$load getInst] getName]]
    if {[dict exists $port_groups north $owner] || [dict exists $port_groups west $owner]} {
      incr crowded
    }
  }
  if {$crowded} {
    lappend port_leaves "leaf buffer [$buffer getName] of $name hangs on [$upper getName] with $crowded port registers"
  }
}
set count [llength $macro_pins]
check macro_leaf [expr {[llength $shared] == 0 && $count == 20}] \
  [expr {[llength $shared] ? "[llength $shared] of $count macro clock pins on no leaf of their own: [join [lrange $shared 0 3] {, }]" :
    "$count macro clock pins, 20 planned, each alone on its own leaf buffer"}]
check leaf_distance [expr {[llength $distant] == 0}] \
  [expr {[llength $distant] ? "[join [lrange $distant 0 3] {, }], limit $leaf_limit um" :
    [format "every leaf buffer within %.1f um of its macro pin, limit %.0f um" $farthest $leaf_limit]}]
check leaf_port_registers [expr {[llength $port_leaves] == 0}] \
  [expr {[llength $port_leaves] ? [join [lrange $port_leaves 0 3] ", "] : "no macro leaf buffer on a net that clocks port registers"}]

# Clock slew limits
# Read back from the constraints as loaded, so that a limit from a sourced file counts too.
set effective [file join $::env(BUILD_DIR) clocks_$mode.sdc]
write_sdc $effective
set slew_limits {}
set file [open $effective]
foreach line [split [read $file] \n] {
  if {[regexp {^set_max_transition\s.*-clock_path} $line] &&
      [regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)} $line -> value clocks]} {
    foreach clock [split [string trim $clocks]] {
      dict set slew_limits $clock $value
    }
  }
}
close $file

proc slew {pin corner} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge [sta::find_scene $corner] max 0 3]
      if {[string is double -strict $value] && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

proc worst_slew {pins corner} {
  set worst 0.0
  set where ""
  foreach pin $pins {
    set value [slew $pin $corner]
    if {$value > $worst} {
      set worst $value
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# Macro clock windows and the clock slew limit
# Arrivals of each macro's clock pins, in ps from the mean arrival at the registers, and the slew at
# every pin of a tree, at each corner (specification, Clock tree, scan and spare cells). A limit set
# in the SDC for a clock is used where it is tighter.
set macro_windows {fakeram_256x128 {-40.0 80.0} fakeregfile_64x64 {-200.0 20.0}}
set tree_slew_limit 60.0

# Figures by clock and corner
# Arrivals are the late ones of the rising edge, derates included, counted from the clock's source edge.
set figures {}
set reached_macros {}
foreach clock_object [all_clocks] {
  set clock [get_full_name $clock_object]
  set registers {}
  foreach pin [all_registers -clock $clock_object -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] ni $macro_masters} {
      lappend registers $pin
    }
  }
  set network {}
  foreach net [sta::find_clk_nets $clock_object] {
    foreach iterm [$net getITerms] {
      lappend network [sta_pin $iterm]
    }
  }
  puts "clock $clock in mode $mode: [llength $registers] registers, [llength $network] pins on the tree"
  if {$extracted} {
    set bare {}
    foreach pin $network {
      if {[dict exists $unannotated [get_full_name $pin]]} {
        lappend bare [get_full_name $pin]
      }
    }
    check parasitics [expr {[llength $bare] == 0}] \
      "$clock: [llength $bare] tree drivers without parasitics in the SPEF[expr {[llength $bare] ? ", [join [lrange $bare 0 2] {, }]" : ""}]"
  }

  foreach corner $corners {
    set tag "$clock $corner $mode:"
    set late {}
    set unclocked {}
    foreach pin $registers {
      set time [clock_arrival $pin $clock $corner]
      if {$time eq ""} {
        lappend unclocked [get_full_name $pin]
      } else {
        dict set late $pin $time
      }
    }
    check reach [expr {[llength $unclocked] == 0 && [dict size $late]}] \
      "$tag [dict size $late] of [llength $registers] registers get a rising clock edge[expr {[llength $unclocked] ? ", none at [join [lrange $unclocked 0 2] {, }]" : ""}]"
    if {![dict size $late]} continue

    # Insertion and spread at the registers
    lassign [spread [dict values $late]] earliest latest mean
    set first [get_full_name [lindex [dict keys [dict filter $late value $earliest]] 0]]
    set last [get_full_name [lindex [dict keys [dict filter $late value $latest]] 0]]
    set skew [expr {$latest - $earliest}]
    puts [format "%s insertion at registers %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (%s to %s)" \
      $tag $earliest $latest $mean $skew $first $last]
    dict set figures $clock $corner skew $skew

    # Skew between launch and capture of timed paths
    foreach side {setup hold} {
      sta::with_output_to_variable report "report_clock_skew -$side -scenes $corner -digits 1"
      if {[regexp "Clock $clock\\n(.*?)\\n\\s*(-?\[0-9.\]+) $side skew" $report -> body value]} {
        puts [format "%s report_clock_skew -%s %s ps" $tag $side $value]
      }
    }

    # Macros against the registers
    set macro_times {}
    set macro_sinks {}
    set macro_offsets {fakeram_256x128 {} fakeregfile_64x64 {}}
    set outside {}
    foreach iterm $macro_pins {
      set pin [sta_pin $iterm]
      set time [clock_arrival $pin $clock $corner]
      if {$time eq ""} continue
      lappend macro_times $time
      lappend macro_sinks $pin
      dict set reached_macros $corner [get_full_name $pin] 1
      set master [[[$iterm getInst] getMaster] getName]
      set offset [expr {$time - $mean}]
      dict lappend macro_offsets $master $offset
      puts [format "%s macro %s (%s) at %.1f ps, %+.1f ps from the register mean" $tag [get_full_name $pin] $master $time $offset]
      lassign [dict get $macro_windows $master] low high
      if {$offset < $low || $offset > $high} {
        lappend outside [format "%s %+.1f ps (window %+.0f to %+.0f)" [get_full_name $pin] $offset $low $high]
      }
    }
    if {[llength $macro_times]} {
      lassign [spread [concat [dict values $late] $macro_times]] low high
      puts [format "%s insertion with the macros %.1f to %.1f ps" $tag $low $high]
      set ranges {}
      dict for {master offsets} $macro_offsets {
        if {[llength $offsets]} {
          lassign [spread $offsets] low high
          lappend ranges [format "%d %s from %+.1f to %+.1f ps" [llength $offsets] $master $low $high]
        }
      }
      check macro_window [expr {[llength $outside] == 0}] \
        [expr {[llength $outside] ? "$tag [llength $outside] macro clock pins outside their window: [join [lrange $outside 0 3] {, }]" :
          "$tag [join $ranges {, }] of the register mean, all within their windows"}]
    }

    # Port registers against the mean of all registers
    foreach group {north west} {
      set times {}
      dict for {pin time} $late {
        if {[dict exists $port_groups $group [get_full_name [$pin instance]]]} {
          lappend times $time
        }
      }
      if {![llength $times]} continue
      lassign [spread $times] low high
      set offset [expr {max($high - $mean, $mean - $low)}]
      puts [format "%s %d %s port registers from %.1f to %.1f ps, spread %.1f ps, at most %.1f ps from the mean" \
        $tag [llength $times] $group $low $high [expr {$high - $low}] $offset]
      dict set figures $clock $corner $group $offset
    }

    # Slew
    lassign [worst_slew [concat [dict keys $late] $macro_sinks] $corner] worst where
    puts [format "%s worst clock-pin slew %.1f ps at %s" $tag $worst $where]
    dict set figures $clock $corner slew $worst
    lassign [worst_slew $network $corner] worst where
    puts [format "%s worst slew on the tree %.1f ps at %s" $tag $worst $where]
    set limit $tree_slew_limit
    if {[dict exists $slew_limits $clock]} {
      set limit [expr {min($limit, [dict get $slew_limits $clock] * 1.0)}]
    }
    set over {}
    foreach pin $network {
      set value [slew $pin $corner]
      if {$value > $limit} {
        lappend over [format "%s %.1f ps" [get_full_name $pin] $value]
      }
    }
    check clock_slew [expr {[llength $over] == 0}] \
      [expr {[llength $over] ? "$tag [llength $over] of [llength $network] tree pins over [format %.1f $limit] ps, [join [lrange $over 0 2] {, }]" :
        [format "%s worst %.1f ps on %d tree pins, limit %.1f ps" $tag $worst [llength $network] $limit]}]
  }
}

foreach corner $corners {
  set reached [expr {[dict exists $reached_macros $corner] ? [dict size [dict get $reached_macros $corner]] : 0}]
  check macro_reach [expr {$reached == [llength $macro_pins]}] \
    "$corner $mode: $reached of [llength $macro_pins] macro clock pins get a rising clock edge"
}

# Key figures at ss
set summary {}
dict for {clock corners_of} $figures {
  if {![dict exists $corners_of ss]} continue
  set line [format "%s skew %.1f ps" $clock [dict get $corners_of ss skew]]
  foreach group {north west} {
    if {[dict exists $corners_of ss $group]} {
      append line [format ", %s ports within %.1f ps of the mean" $group [dict get $corners_of ss $group]]
    }
  }
  lappend summary [format "%s, clock-pin slew %.1f ps" $line [dict get $corners_of ss slew]]
}
if {$failures} {
  puts "clocks $mode: FAIL, $failures failed; at ss [join $summary {; }]"
  exit 1
}
puts "clocks $mode: PASS at ss [join $summary {; }]"
