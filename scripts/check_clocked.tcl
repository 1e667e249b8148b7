# Registers of hdmb that get no clock in one mode

if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) ss
}
source [file join [file dirname [info script]] .. flow setup.tcl]

# Constraints as written
# setup.tcl frees scan_en for the flow's repairs, so the SDC is read again on top and every case
# analysis in it stands as written.
read_sdc $::env(SDC_FILE)

set mode [lindex [split [regsub {^hdmb_} [file rootname [file tail $::env(SDC_FILE)]] ""] _] 0]
set source [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : $::env(NETLIST)}]
puts "clocked: mode $mode, corner $::env(CORNERS), [file tail $source], constraints $::env(SDC_FILE)"

# Registers
# Every cell that the timer takes for a register, and the SRAM macros whatever their Liberty says
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [sta::find_instance [$inst getName]]
    dict set registers [get_full_name $cell] $cell
  }
}
if {![dict size $registers]} {
  puts "clocked FAIL $mode: no registers found in [file tail $source]"
  exit 1
}

# Timed checks at each register
# A register counts as clocked when one of its non-clock inputs that is not constant in this mode has a
# finite slack, because a setup or hold check is timed there only against a clock that reaches the
# register. One whose non-clock inputs are all constant (a tied-off spare flop, for example) cannot
# show this, so it is counted apart and not judged.
proc finite {value} {
  return [regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value]
}

sta::worst_slack_cmd max
set unclocked {}
set constant {}
set clocked 0
dict for {name cell} $registers {
  set live 0
  set timed 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} continue
    if {[sta::pin_sim_logic_value $pin] ne "X"} continue
    incr live
    if {[finite [get_property $pin slack_max]] || [finite [get_property $pin slack_min]]} {
      set timed 1
      break
    }
  }
  if {$timed} {
    incr clocked
  } elseif {$live} {
    lappend unclocked "$name ([get_property $cell ref_name])"
  } else {
    lappend constant $name
  }
}

# Result
# The examples are spread over the sorted names, so that they come from several units.
proc examples {names} {
  set names [lsort -dictionary $names]
  set step [expr {max(1, [llength $names] / 5)}]
  set picked {}
  for {set index 0} {$index < [llength $names] && [llength $picked] < 5} {incr index $step} {
    lappend picked [lindex $names $index]
  }
  return [join $picked ", "]
}

set total [dict size $registers]
if {[llength $constant]} {
  puts "clocked $mode: [llength $constant] registers with constant inputs only, not judged, e.g. [examples $constant]"
}
if {[llength $unclocked]} {
  puts "clocked FAIL $mode: [llength $unclocked] of $total registers without a clock, e.g. [examples $unclocked]"
  set listing [file join $::env(BUILD_DIR) clocked_$mode.txt]
  set file [open $listing w]
  puts $file [join [lsort -dictionary $unclocked] \n]
  close $file
  puts "clocked $mode: every register without a clock is listed in $listing"
  exit 1
}
puts "clocked PASS $mode: $clocked of $total registers clocked, [llength $constant] with constant inputs only"
