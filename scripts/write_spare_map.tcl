# Spare-cell map of a final hdmb database: every spare, where it stands and whether a change has used it

read_db $::env(SPARES_DB)
if {[info exists ::env(SPARES_EDIT)] && $::env(SPARES_EDIT) ne ""} {
  source $::env(SPARES_EDIT)
}
set map_file $::env(SPARE_MAP)
set expected_used $::env(SPARES_USED)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set square [expr {20 * $dbu}]
set core [$block getCoreArea]

# Groups
# Each group is a tie cell, spare_<column>_<row>_tie_<group>, and its cells,
# spare_<column>_<row>_<group>_<kind>_<index>, whose spare inputs hang on the tie's net.
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_[0-9]+_[0-9]+)_tie_([0-9]+)$} $name -> prefix group]} {
    dict lappend groups "${prefix}_$group" $inst
  } elseif {[regexp {^(spare_[0-9]+_[0-9]+_[0-9]+)_[a-z0-9]+_[0-9]+$} $name -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  puts "FAIL no spare cells in the database"
  exit 1
}

proc loads_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [concat $loads [$net getBTerms]]
}

# Scan links
# A spare flop stays on the chains, so its output may reach scan inputs and scan_out ports, through
# the hold buffers on the links and the chain's end inverter. Any other load means it is in use.
proc off_chain_loads {net} {
  set found {}
  foreach load [loads_of $net] {
    if {[string match *dbBTerm* $load]} {
      if {![string match scan_out* [$load getName]]} {
        lappend found [$load getName]
      }
      continue
    }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {$pin eq "SI"} continue
    if {$pin eq "A" && ([regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]] ||
                        [string match scan_out_inverter_* [$inst getName]])} {
      set found [concat $found [off_chain_loads [[$inst findITerm Y] getNet]]]
      continue
    }
    lappend found "[$inst getName]/$pin"
  }
  return $found
}

# Use of each cell
# A gate is used once an input leaves the tie net or its output has a load. A flop keeps its clock,
# scan enable and scan input, so only its data input and off-chain loads count. A tie cell is used
# once its net reaches outside the group.
set rows {}
set used 0
dict for {group cells} $groups {
  set tie_net NULL
  foreach cell $cells {
    if {[[$cell getMaster] getName] eq "TIELOx1_ASAP7_75t_L"} {
      set tie_net [[$cell findITerm L] getNet]
    }
  }
  foreach cell $cells {
    set name [$cell getName]
    set master [[$cell getMaster] getName]
    set flop [expr {[[$cell getMaster] findMTerm SI] ne "NULL"}]
    set uses {}
    foreach iterm [$cell getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$flop && $pin in {CLK SE SI}} continue
        if {$tie_net eq "NULL" || $net ne $tie_net} {
          lappend uses "$pin on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$net eq $tie_net && $net ne "NULL"} {
          foreach load [loads_of $net] {
            if {[string match *dbBTerm* $load] || ![string match "${group}_*" [[$load getInst] getName]]} {
              lappend uses "$pin drives [expr {[string match *dbBTerm* $load] ? [$load getName] : [[$load getInst] getName]}]"
            }
          }
        } elseif {$flop} {
          foreach load [off_chain_loads $net] {
            lappend uses "$pin drives $load"
          }
        } elseif {[llength [loads_of $net]]} {
          lappend uses "$pin drives [llength [loads_of $net]] loads on [$net getName]"
        }
      }
    }

    set box [$cell getBBox]
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $square}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $square}]
    set state [expr {[llength $uses] ? "used" : "free"}]
    if {[llength $uses]} {
      incr used
    }
    regexp {^spare_([0-9]+)_([0-9]+)_(?:tie_)?([0-9]+)(?:_[a-z0-9]+_([0-9]+))?$} $name -> name_column name_row number index
    set order [format "%04d %04d %04d %02d" $name_column $name_row $number [expr {$index eq "" ? 0 : $index + 1}]]
    lappend rows [list $name $master [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      "$column,$row" $state [join $uses "; "] $order]
  }
}

set map [open $map_file w]
puts $map [format "%-28s %-22s %10s %10s %7s %5s  %s" "# spare" cell x_um y_um square state use]
foreach row [lsort -index 7 $rows] {
  lassign $row name master x y place state uses
  puts $map [string trimright [format "%-28s %-22s %10.3f %10.3f %7s %5s  %s" $name $master $x $y $place $state $uses]]
}
close $map

puts "spares: [llength $rows] cells in [dict size $groups] groups, $used used, map in $map_file"
foreach row $rows {
  if {[lindex $row 5] eq "used"} {
    puts "used [lindex $row 0]: [lindex $row 6]"
  }
}
if {$used != $expected_used} {
  puts "FAIL $used spare cells used, $expected_used expected"
  exit 1
}
