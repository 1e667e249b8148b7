# Clock arrivals and port registers, for the ECO stage and the own clock check

# Registers that capture from or launch to a port through combinational logic only. Resets, scan_en
# and test_mode reach every flop in shift mode, so they stay out of the west group.
proc port_registers {patterns} {
  set registers {}
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set ends {}
  if {[llength $inputs]} {
    set ends [get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach pin $ends {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  return $registers
}

# Latest arrival of the rising clock edge at a pin in ps, or "" where the clock does not reach it
proc clock_arrival {pin clock corner} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> scene name edge]} continue
    if {$scene ne $corner || $name ne $clock} continue
    set source [[sta::find_clock $name] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    set time [expr {([$path arrival] - $source) * 1e12}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}
