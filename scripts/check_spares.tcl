# Spare-cell density by 20 um square and the spare flops' scan connections

read_db $::env(SPARES_DB)
if {[info exists ::env(SPARES_EDIT)] && $::env(SPARES_EDIT) ne ""} {
  source $::env(SPARES_EDIT)
}
set map_file $::env(SPARES_MAP)

# Spares that a respin has taken, from its spare report (changeN NAME CELL DISTANCE), count as
# ordinary cells. Tie cells count as no spare anyway, and every other line must be a count or a
# comment.
set taken [dict create]
if {[info exists ::env(SPARES_TAKEN)] && $::env(SPARES_TAKEN) ne ""} {
  set channel [open $::env(SPARES_TAKEN)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^change\d+ (spare_\S+) \S+ \S+$} $line -> name]} {
      dict set taken $name 1
    } elseif {![regexp {^(#.*|change\d+ (gates|ties) \d+|change\d+ tie spare_\S+|\s*)$} $line]} {
      error "spares: cannot read '$line' in $::env(SPARES_TAKEN)"
    }
  }
  close $channel
  if {![dict size $taken]} {
    error "spares: $::env(SPARES_TAKEN) lists no taken spare"
  }
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set square [expr {20 * $dbu}]
set core [$block getCoreArea]
set failures 0

# Cell and spare area by square
# A cell counts in the square that holds its centre. Spares count in the cell area too, while
# taps and fillers count nowhere.
set squares {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $square}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $square}]
  set key [list $column $row]
  if {![dict exists $squares $key]} {
    dict set squares $key {0 0 0 0}
  }
  lassign [dict get $squares $key] area spare_area gates flops
  set area [expr {$area + [$master getArea]}]
  if {[regexp {^spare_[0-9]+_[0-9]+_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] &&
      ![dict exists $taken [$inst getName]]} {
    set spare_area [expr {$spare_area + [$master getArea]}]
    if {$kind eq "flop"} {
      incr flops
      lappend spare_flops $inst
    } else {
      incr gates
    }
  }
  dict set squares $key [list $area $spare_area $gates $flops]
}

foreach name [dict keys $taken] {
  if {[$block findInst $name] eq "NULL"} {
    error "spares: taken spare $name is not in the layout"
  }
}

# Map and density
set map [open $map_file w]
puts $map [format "%6s %4s %15s %15s %10s %10s %8s %6s %6s" column row "x (um)" "y (um)" "cells um2" "spares um2" share gates flops]
set lowest 100.0
set lowest_key {}
set total_gates 0
set total_flops 0
foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $squares]]] {
  lassign $key column row
  lassign [dict get $squares $key] area spare_area gates flops
  set share [expr {100.0 * $spare_area / $area}]
  set x [expr {([$core xMin] + $column * $square) / double($dbu)}]
  set y [expr {([$core yMin] + $row * $square) / double($dbu)}]
  set place [format "%.1f-%.1f x %.1f-%.1f um" $x [expr {$x + 20}] $y [expr {$y + 20}]]
  puts $map [format "%6d %4d %15s %15s %10.2f %10.2f %7.2f%% %6d %6d" $column $row \
    [format "%.1f-%.1f" $x [expr {$x + 20}]] [format "%.1f-%.1f" $y [expr {$y + 20}]] \
    [expr {$area / double($dbu * $dbu)}] [expr {$spare_area / double($dbu * $dbu)}] $share $gates $flops]
  if {$share < 1.5} {
    puts [format "FAIL square %d,%d (%s): spares %.2f um2, %.3f%% of %.2f um2 of cells" $column $row $place \
      [expr {$spare_area / double($dbu * $dbu)}] $share [expr {$area / double($dbu * $dbu)}]]
    incr failures
  }
  if {$share < $lowest} {
    set lowest $share
    set lowest_key "$column,$row ($place)"
  }
  incr total_gates $gates
  incr total_flops $flops
}
close $map
puts [format "spares: %d gates and %d flops in %d squares, lowest share %.3f%% in square %s, map in %s" \
  $total_gates $total_flops [dict size $squares] $lowest $lowest_key $map_file]
if {[dict size $taken]} {
  puts "spares: [dict size $taken] taken spares counted as ordinary cells"
}

# Spare flops
# Each must be a scan flop whose clock and scan enable go back to core_clk and scan_en through
# buffers and clock gates, with its scan input driven by a scan flop or scan_in port and its output feeding a scan input or,
# through the chain's end inverter, a scan_out port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc port_behind {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match *dbInst* $driver]} {
      return $driver
    }
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set input [$driver findITerm $pin]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Hold repair puts buffers and delay cells on the scan links, so both walks pass through them.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]]
}

proc feeds_scan {net} {
  foreach iterm [$net getITerms] {
    set name [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$name eq "SI"} {
      return 1
    }
    if {$name eq "A" && [is_repeater $inst] && [feeds_scan [[$inst findITerm Y] getNet]]} {
      return 1
    }
    if {$name eq "A" && [string match scan_out_inverter_* [$inst getName]]} {
      return [feeds_scan [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

set loose {}
foreach flop $spare_flops {
  set name [$flop getName]
  if {[[$flop getMaster] findMTerm SI] eq "NULL"} {
    lappend loose "$name is no scan flop"
    continue
  }
  set clock [port_behind [[$flop findITerm CLK] getNet]]
  if {$clock ne "core_clk"} {
    lappend loose "$name clocked from [expr {$clock eq "" ? "nothing" : $clock}]"
  }
  set scan_in [[$flop findITerm SI] getNet]
  set source [expr {$scan_in eq "NULL" ? "" : [driver_of $scan_in]}]
  while {[string match *dbInst* $source] && [is_repeater $source]} {
    set source [driver_of [[$source findITerm A] getNet]]
  }
  if {!([string match scan_in* $source] ||
        ([string match *dbInst* $source] && [[$source getMaster] findMTerm SI] ne "NULL"))} {
    lappend loose "$name has no scan input from the chain"
  }
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL" || ![feeds_scan $output]} {
    lappend loose "$name feeds no scan input"
  }
  if {[port_behind [[$flop findITerm SE] getNet]] ne "scan_en"} {
    lappend loose "$name not on scan_en"
  }
}
foreach problem $loose {
  puts "FAIL spare flop $problem"
}
incr failures [llength $loose]
puts "spare flops: [llength $spare_flops] checked, [llength $loose] problems"

if {$failures} {
  puts "$failures spare-cell checks failed"
  exit 1
}
puts "spare-cell checks passed"
